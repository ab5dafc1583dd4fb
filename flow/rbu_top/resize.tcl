source flow/scripts/rbu_top_settings.tcl
set level_dir $::env(LEVEL_DIR)
set library_corner SS
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl
read_liberty $partition_views/rbu_part_slow.lib

# The stitched netlist is read afresh, because repair_design in the session
# that stitched the chains stopped on a stale pin (ORD-2018).
read_db $level_dir/3_1_global_place.odb
read_sdc_strict $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# NODE-FETCH REPEATERS
# From channel 1 to channel 3 the bus crosses two partitions. Each bit gets
# one repeater in the north half of channel 2, and both halves of its net are
# kept from repair_design, which would put its repeaters on the partitions.
lassign [dict get [partition_gaps] channel2] x_min x_max
set box [[$block findInst u_part6] getBBox]
repeat_bus_in_gap u_nf_channel1 u_nf_channel3 [expr {($x_min + $x_max) / 2}] [$box yMin] [$box yMax]

# REPAIR
# Nets from the north edge to the spine cross the north row on M6 and M7.
# Repair would put repeaters on the partitions there, which then have to be
# moved off, so wires are buffered for slew and load only.
estimate_parasitics -placement
repair_design -max_wire_length 1000
evict_cells_from_blocks $partition_halo
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
evict_cells_from_blocks $partition_halo
report_placed_timing "repair"

# DETAILED PLACEMENT
# Cells moved off a partition wait at its edge, so the legalizer may take
# them across a channel or the spine.
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_blocks
check_supplies VDD VSS
check_constrained

# REPORTS
report_placed_timing "detailed placement"
report_placed_design $level_dir/reports/3_place.rpt
write_db $level_dir/3_place.odb
save_image -resolution 0.15 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $level_dir/3_place.png
