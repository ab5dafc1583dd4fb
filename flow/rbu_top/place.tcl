source flow/scripts/rbu_top_settings.tcl
set level_dir $::env(LEVEL_DIR)
set library_corner SS
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl
source flow/scripts/top_place_procs.tcl

read_db $level_dir/2_2_pdn.odb
read_sdc_strict $::env(SDC_FILE)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# WIRE PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# SCAN SWAP
set scan_level rbu_top
set scan_output_dir $level_dir
source flow/scripts/scan_swap.tcl
foreach tie $tie_cells {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}

# NODE-FETCH BUS STAGES
# Each stage is held to its gap, around the band of M6 that the grid keeps
# free for the bus over the north row.
set die [$block getDieArea]
set north_bottom [[[$block findInst u_part4] getBBox] yMin]
lassign $bus_corridor corridor_bottom corridor_top
set stage_bottom [expr {$north_bottom + [ord::microns_to_dbu [expr {$corridor_bottom - $stage_margin}]]}]
set stage_top [expr {$north_bottom + [ord::microns_to_dbu [expr {$corridor_top + $stage_margin}]]}]
set gaps [partition_gaps]

foreach {stage gap} $bus_stages {
  lassign [dict get $gaps $gap] x_min x_max
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $stage_bottom $x_max $stage_top
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $stage.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "bus stage $stage has no cells"
  }

  # Each hop leaves the stage through the inverter that a stage flop drives,
  # which stays with the stage.
  set drivers 0
  foreach inst [$group getInsts] {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [$cell getGroup] eq "NULL" \
            && [regexp {^(INV|BUF)x} [[$cell getMaster] getName]]} {
          $group addInst $cell
          incr drivers
        }
      }
    }
  }
  puts "Bus stage $stage: $members cells and $drivers hop drivers in $gap"
}

# L1 REQUEST STAGE
# The stage's flops drive l1_req_data and take l1_req_ready, whose input
# delay leaves a few gates of time, so the stage is held at the spine's west
# end, where its pins are.
set spine_bottom [[[$block findInst u_part0] getBBox] yMax]
set region [odb::dbRegion_create $block u_l1_request_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$die xMin] $spine_bottom [expr {[$die xMin] + [ord::microns_to_dbu $l1_port_width]}] $north_bottom
set group [odb::dbGroup_create $region u_l1_request_port]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_l1_request_port.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "the L1 request stage has no cells"
}
puts "L1 request stage: $members cells at the spine's west end"

# EDGE RESET SYNCHRONIZERS
# Each edge synchronizer forces the ready and valid outputs of its edge low,
# so its flops and the test-mode bypass gate behind them stand at that edge.
# Left free, all three synchronizers went next to rst_n at the north edge's
# middle, beside the bypass gates that synthesis shares among them, and the
# west one's output took 350 um of wire to l1_req_valid: -130.6 ps against
# the output budget at SS (run 22). The west one joins the L1 request stage's
# group; the east one has the east edge column below the north row, since
# the column inside the bus band is the east bus stage's region. A first
# version whose east region also took the band stopped the legalizer at a
# hop driver of u_nf_east (DPL-0017).
set members [edge_synchronizer_cells $block u_west_reset_sync]
foreach inst $members { $group addInst $inst }
puts "Edge reset synchronizer u_west_reset_sync: [llength $members] cells with the L1 request stage"
set east_edge [[[$block findInst u_part3] getBBox] xMax]
set region [odb::dbRegion_create $block u_east_reset_sync]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $east_edge [$die yMin] [$die xMax] $north_bottom
set group [odb::dbGroup_create $region u_east_reset_sync]
set members [edge_synchronizer_cells $block u_east_reset_sync]
foreach inst $members { $group addInst $inst }
puts "Edge reset synchronizer u_east_reset_sync: [llength $members] cells in the east edge column"

# EAST PORT CLOCK GATES
# The clock gates of the ray buffer and of the leaf queue's entries take their enables from ray_valid
# and leaf_valid through two or three gates, and the tree clocks them about 390 ps ahead of the port
# registers that the input delays count from. Left with the buffer and the queue near the die's
# middle, 260 um from the pins, the ray buffer's gate read -165.6 ps after the tree and the leaf
# queue's -139.5 ps (run 33). Each gate stands at the spine's east end, by the pins, with its own
# copy of the gates between the port and its enable, while the originals keep their other loads.
set region [odb::dbRegion_create $block east_port_gates]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$east_edge - [ord::microns_to_dbu $east_gate_width]}] $spine_bottom $east_edge $north_bottom
set group [odb::dbGroup_create $region east_port_gates]
foreach gate_name $east_port_gates {
  $group addInst [$block findInst $gate_name]
  set copies [copy_enable_cone $gate_name 3]
  foreach inst $copies { $group addInst $inst }
  puts "East port gate $gate_name: [llength $copies] enable gates with it"
}

# GLOBAL PLACEMENT
# The placer's own timing repair is dropped at the end, because its
# repeaters on nets that cross a partition land on the partition. With the
# stock step bound (max_phi_coef 1.05), the top with a command queue for each
# partition stopped with GPL-0307 after its sixth routability iteration
# (cells inflated by 101%, wirelength up 8.6% in its last ten iterations);
# with 1.03 it converges after seven, at 50% inflation (run 32).
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0 -max_phi_coef 1.03
report_placed_timing "global placement"

# SCAN STITCH
source flow/scripts/scan_stitch.tcl
global_connect
write_db $level_dir/3_1_global_place.odb
