source flow/scripts/rbu_part_settings.tcl
set level_dir $::env(LEVEL_DIR)
source flow/scripts/read_lef.tcl
source flow/scripts/floorplan_procs.tcl

read_verilog $level_dir/1_synth.v
link_design rbu_part
set block [ord::get_db_block]

foreach {role master pattern orientation edges} $memory_plan {
  set memory($role) [find_memory $master $pattern]
  set facing($role) $orientation
}

# OUTLINE
# The outline was sized at RTL freeze from the synthesized cells and memories
# at the target utilization and is kept since, so that the top's floorplan
# and the partition's pins stay where they are. The die adds a strip along
# the pin edge, so that the rows and the M5 straps end short of the pins,
# and one row height along the south edge, so that the lowest rail lies
# inside the die.
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set column_height [expr {2 * $stack_gap + max([memory_height $memory(origin)] + [memory_height $memory(staging0)], \
  [memory_height $memory(direction)] + [memory_height $memory(record)] + [memory_height $memory(staging1)])}]
set core_width $frozen_core_width
set core_height $frozen_core_height
if {$core_height < $column_height} {
  error [format "memory columns of %.3f um do not fit a core of %.3f um" $column_height $core_height]
}
set core_bottom 0.27
set core_top [expr {$core_bottom + $core_height}]
set die_height [expr {$core_top + $pin_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $core_bottom $core_width $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

suppress_message PPL 70
puts [format "Outline %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  $core_width $die_height $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "Cells %.1f um2, memories %.1f um2, utilization %.2f%%" $cell_area $memory_area \
  [expr {100.0 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]

# MEMORIES
# Both columns stand on the south edge, away from the pins. Ray lists and
# bundle table face each other across a channel at the centre that is wide
# enough for tapped rows.
set east_x [expr {$core_width - [memory_width $memory(direction)]}]
set centre [expr {$core_width / 2.0}]

# Stacked memories keep a gap, since a read data pin next to the lower edge
# left its M4 wire too close to the memory below (three spacing markers in
# run 10).
place_block $memory(origin) 0 $core_bottom $facing(origin) 0.048
place_block $memory(staging0) 0 [expr {[memory_top $memory(origin)] + $stack_gap}] $facing(staging0) 0.048
place_block $memory(direction) $east_x $core_bottom $facing(direction) 0.048
place_block $memory(record) $east_x [expr {[memory_top $memory(direction)] + $stack_gap}] $facing(record) 0.048
place_block $memory(staging1) $east_x [expr {[memory_top $memory(record)] + $stack_gap}] $facing(staging1) 0.048
place_block $memory(list) [expr {$centre - $centre_channel / 2.0 - [memory_width $memory(list)]}] \
  $core_bottom $facing(list) 0.048
# The bundle table is small and draws much current for its size. Lifted off
# the south edge, it is fed along the straps from both sides. Its supply
# current enters at the middle of its M4 bars, so its middle lies between
# the VSS and VDD straps of one pair, the first pair east of the channel:
# with the middle 1.5 um of bar away from the nearest strap, the bars
# carried most of the table's drop (run 14).
set pair_middle [expr {$strap_pitch / 2.0 + ($strap_width + $strap_spacing) / 2.0}]
set table_width [memory_width $memory(table)]
set table_middle [expr {$centre + $centre_channel / 2.0 + $table_width / 2.0}]
set table_middle [expr {$pair_middle + $strap_pitch * ceil(($table_middle - $pair_middle) / $strap_pitch)}]
place_block $memory(table) [expr {$table_middle - $table_width / 2.0}] [expr {$core_bottom + $table_lift}] \
  $facing(table) 0.048

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The pin placement is the top's, written by make partition-interface.
source flow/rbu_part/pins.tcl
check_all_pins_placed

write_db $level_dir/2_1_floorplan.odb
