source flow/scripts/rbu_part_settings.tcl
set level_dir $::env(LEVEL_DIR)
set library_corner SS
source flow/scripts/read_views.tcl
source flow/scripts/floorplan_procs.tcl

read_verilog $level_dir/1_synth.v
link_design rbu_part
set block [ord::get_db_block]

# OUTLINE
# The core is sized from the synthesized cells and memories at the target
# utilization. The die adds a strip along the pin edge, so that the rows and
# the M5 straps end short of the pins, and one row height along the south
# edge, so that the lowest rail lies inside the die.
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
set core_area [expr {($cell_area + $memory_area) / $core_utilization}]
set core_width [snap_up [expr {sqrt($core_area * $aspect_ratio)}] 0.432]
set core_height [snap_up [expr {$core_area / $core_width}] 0.54]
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
# The west column is mirrored about the y axis, so that the pins on the
# memories' left edge face the datapath. Every memory is flush with the
# outline and the columns stand on the south edge, away from the pins.
set origin [find_memory fakeram_256x128 *origin*]
set staging0 [find_memory fakeram7_128x64 *staging*0*]
set direction [find_memory fakeram_256x64 *direction*]
set hit [find_memory fakeram_256x64 *hit*]
set staging1 [find_memory fakeram7_128x64 *staging*1*]
set list [find_memory fakeram7_256x32 *list*]
set table [find_memory fakeram7_64x28 *table*]

set east_x [expr {$core_width - [memory_width $direction]}]
place_memory $origin 0 $core_bottom MY
place_memory $staging0 0 [expr {$core_bottom + [memory_height $origin]}] MY
place_memory $direction $east_x $core_bottom R0
place_memory $hit $east_x [expr {$core_bottom + [memory_height $direction]}] R0
place_memory $staging1 $east_x [expr {$core_bottom + [memory_height $direction] + [memory_height $hit]}] R0

# Ray lists and bundle table face each other across a channel at the centre
# that is wide enough for tapped rows.
set channel 20.0
set centre [expr {$core_width / 2.0}]
place_memory $list [expr {$centre - $channel / 2.0 - [memory_width $list]}] $core_bottom MY
place_memory $table [expr {$centre + $channel / 2.0}] $core_bottom R0

set column_height [expr {[memory_height $origin] + [memory_height $staging0]}]
if {$column_height > $core_height} {
  error "memory column of $column_height um does not fit a core of $core_height um"
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every pin is on the spine edge, bus bits in order, alternating between the
# two vertical layers. Clock sits at the centre and splits the interfaces
# into a west and an east run.
set west {}
set east {}
set side west
set placed {}
foreach pattern $pin_order {
  if {$pattern eq "clk"} {
    set side east
    continue
  }
  foreach bterm [lsort -dictionary [bterm_names $pattern]] {
    if {[lsearch -exact $placed $bterm] < 0} {
      lappend $side $bterm
      lappend placed $bterm
    }
  }
}
foreach bterm [bterm_names *] {
  if {$bterm ne "clk" && [lsearch -exact $placed $bterm] < 0} {
    error "pin $bterm matches no interface of the pin order"
  }
}

set corner_keepout 2.0
set clock_gap 1.0
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.5} \
  -force_to_die_boundary
place_pin_run $west $corner_keepout [expr {$centre - $clock_gap}] $die_height $pin_layers
place_pin_run $east [expr {$centre + $clock_gap}] [expr {$core_width - $corner_keepout}] $die_height $pin_layers

write_db $level_dir/2_1_floorplan.odb
