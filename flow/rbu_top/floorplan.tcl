source flow/scripts/rbu_top_settings.tcl
set level_dir $::env(LEVEL_DIR)
source flow/scripts/read_lef.tcl
source flow/scripts/floorplan_procs.tcl
read_lef $partition_views/rbu_part.lef

read_verilog $level_dir/1_synth.v
link_design rbu_top
set block [ord::get_db_block]
suppress_message PPL 70

# OUTLINE
# Two rows of four partitions with the spine between them, a column at each
# end and a channel between neighbours. The die is sized from the
# partition's abstract.
set partition [[ord::get_db] findMaster rbu_part]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set die_width [snap_up [expr {2 * $column_width + 4 * $partition_width + 3 * $channel_width}] 0.432]
set south_row_y [snap_up $edge_margin 0.27]
set north_row_y [snap_up [expr {$south_row_y + $partition_height + $spine_height}] 0.27]
set die_height [snap_up [expr {$north_row_y + $partition_height + $edge_margin}] 0.54]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um (%.0f um2), partition %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width * $die_height}] $partition_width $partition_height]

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]

# PARTITIONS
# Column c holds partitions c (south, R0) and c + 4 (north, MX). Partition
# x positions are multiples of 0.144 um, so the pins stay on the top's M3 and
# M5 tracks.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$column_width + $column * ($partition_width + $channel_width)}]
  set south [$block findInst u_part$column]
  set north [$block findInst u_part[expr {$column + 4}]]
  place_block $south $x $south_row_y R0 0.27
  place_block $north $x $north_row_y MX 0.27
}

# Only M6 and M7 cross a partition. The strip along the pin edge stays open
# for the connections to the partition's pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rbu_part"} {
    continue
  }
  set box [$inst getBBox]
  set pin_strip [ord::microns_to_dbu 1.08]
  if {[$inst getOrient] eq "MX"} {
    set y_min [expr {[$box yMin] + $pin_strip}]
    set y_max [$box yMax]
  } else {
    set y_min [$box yMin]
    set y_max [expr {[$box yMax] - $pin_strip}]
  }
  foreach layer $partition_blocked_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] $y_min [$box xMax] $y_max
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# PINS
# L1 and the bus entry on the west edge, the traversal ports and the bus exit
# on the east edge, APB and scan on the north edge with clk at its centre.
set centre [expr {$die_width / 2.0}]
set corner_keepout 2.0
place_pin_run [ordered_bterms $west_pins] $corner_keepout [expr {$die_height - $corner_keepout}] \
  0 $side_pin_layers west
place_pin_run [ordered_bterms $east_pins] $corner_keepout [expr {$die_height - $corner_keepout}] \
  $die_width $side_pin_layers east

set split [lsearch -exact $north_pins clk]
set north_west [ordered_bterms [lrange $north_pins 0 [expr {$split - 1}]]]
set north_east [ordered_bterms [lrange $north_pins [expr {$split + 1}] end]]
set north_span [expr {([llength $north_west] + [llength $north_east]) * 0.4}]
place_pin -pin_name clk -layer [lindex $north_pin_layers 0] -location [list $centre $die_height] \
  -pin_size {0.032 0.5} -force_to_die_boundary
place_pin_run $north_west [expr {$centre - $north_span / 2.0}] [expr {$centre - 1.0}] \
  $die_height $north_pin_layers north
place_pin_run $north_east [expr {$centre + 1.0}] [expr {$centre + $north_span / 2.0}] \
  $die_height $north_pin_layers north
check_all_pins_placed

write_db $level_dir/2_1_floorplan.odb
