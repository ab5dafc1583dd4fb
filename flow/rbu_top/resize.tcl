source flow/scripts/rbu_top_settings.tcl
source flow/scripts/rbu_top_closure.tcl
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
set block [ord::get_db_block]

# PLACEMENT GROUPS OF THE SPINE AND EDGE LOGIC
# The groups of the edge reset synchronizers, the east port clock gates and
# the L1 request stage hold those cells at their places through global
# placement, and are released before anything is legalized. The legalizer
# keeps every cell outside a group out of its region, and the east
# synchronizer's region is the whole east edge column below the north row,
# where the pins of the east inputs are, so with the groups kept the repair
# buffers and the tree stage's hold buffers on those inputs would be carried
# out of the column, past the spine, with the nets from the pins to them. The
# bus stages keep their groups.
foreach name {u_east_reset_sync east_port_gates u_l1_request_port} {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    error "no placement group $name"
  }
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "Placement group $name released: [llength $members] cells"
}

# NODE-FETCH HOPS
# Every hop leaves its stage through a strong inverter and crosses a
# partition on M6 in the grid's free band. From channel 1 to channel 3 it
# crosses two, with a repeater in channel 2 beside the band between them.
# Repair would put its repeaters on the partitions, so it is kept off every
# hop net.
lassign [dict get [partition_gaps] channel2] x_min x_max
set north_bottom [[[$block findInst u_part6] getBBox] yMin]
lassign $bus_corridor corridor_bottom corridor_top
drive_bus_hops u_nf_west u_nf_channel1
repeat_bus_in_gap u_nf_channel1 u_nf_channel3 [expr {($x_min + $x_max) / 2}] \
  [expr {$north_bottom + [ord::microns_to_dbu [expr {$corridor_bottom - $stage_margin}]]}] \
  [expr {$north_bottom + [ord::microns_to_dbu [expr {$corridor_top + $stage_margin}]]}]
drive_bus_hops u_nf_channel3 u_nf_east

# The hops that cross two partitions, from channel 1 to channel 3, take the
# largest driver and repeater of their type. At x8 and x12 they reached the
# repeaters with up to 638 ps of slew at SS (run 16). The west stage keeps its
# x8 drivers, since larger ones beside its port pins overflowed the column's
# global route at the bus band (run 18).
set hop_masters {INVx8_ASAP7_75t_R INVx13_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx24_ASAP7_75t_R \
  BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $hop_masters $master]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ![$output isDoNotTouch]} continue
  set group [$inst getGroup]
  if {![string match bus_repeater* [$inst getName]] && ($group eq "NULL" || [$group getName] ne "u_nf_channel1")} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $hop_masters $master]]
  incr upsized
}
puts "Hop drivers and repeaters upsized: $upsized"

# REPAIR
# Repair puts buffers on the straight line of a net, which may cross a
# partition. They are moved to the nearest row outside it, so the legalizer
# finds a site close by. The output ports have no slew limit, so a wire from
# the spine centre to an edge pin is only buffered for its length.
estimate_parasitics -placement
set start [clock seconds]
repair_design {*}$repair_design_args
evict_cells_to_rows $partition_halo
puts "Repair design: [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -skip_last_gasp -skip_buffer_removal
evict_cells_to_rows $partition_halo
puts "Repair timing: [expr {[clock seconds] - $start}] s"
report_placed_timing "repair"

# DETAILED PLACEMENT
set start [clock seconds]
detailed_placement -max_displacement {1000 200}
optimize_mirroring
puts "Detailed placement: [expr {[clock seconds] - $start}] s"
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
