source flow/scripts/rbu_part_settings.tcl
set level_dir $::env(LEVEL_DIR)
set library_corner SS
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl

# The stitched netlist is read afresh, because repair_design in the session
# that stitched the chains stopped on a stale pin (ORD-2018).
read_db $level_dir/3_1_global_place.odb
read_sdc_strict $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# REPAIR
estimate_parasitics -placement
repair_design
evict_cells_from_blocks $macro_halo
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
evict_cells_from_blocks $macro_halo
report_placed_timing "repair"

# DETAILED PLACEMENT
detailed_placement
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
save_image -resolution 0.1 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $level_dir/3_place.png
