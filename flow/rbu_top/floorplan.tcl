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
# on the east edge, APB and scan on the north edge.
# The node-fetch bus pins stand in the band of M6 that the grid leaves free
# over the north row, and the other side pins below it, around the spine.
set corner_keepout 2.0
set north_bottom [ord::dbu_to_microns [[[$block findInst u_part4] getBBox] yMin]]
lassign $bus_corridor corridor_bottom corridor_top
set band_bottom [expr {$north_bottom + $corridor_bottom}]
set band_top [expr {$north_bottom + $corridor_top}]
foreach {side pins x} [list west $west_pins 0 east $east_pins $die_width] {
  set bus {}
  set others {}
  foreach name [ordered_bterms $pins] {
    if {[string match nf_* $name]} { lappend bus $name } else { lappend others $name }
  }
  place_pin_run $bus $band_bottom $band_top $x $side_pin_layers $side
  place_pin_run $others $corner_keepout [expr {$band_bottom - 1.0}] $x $side_pin_layers $side
}

# NORTH PINS
# Each partition's scan pins stand above its column, in the order of the
# partition pins that they serve, so that their wires cross the north row
# straight. The top's own chains have their pins over the gaps, where the
# wires can be buffered on the way down to the spine.
set runs {}
for {set column 0} {$column < 4} {incr column} {
  set keyed {}
  foreach part [list $column [expr {$column + 4}]] {
    foreach iterm [[$block findInst u_part$part] getITerms] {
      if {![string match scan_in* [[$iterm getMTerm] getName]] \
          && ![string match scan_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend keyed [list $x $part [$bterm getName]]
      }
    }
  }
  set names {}
  set sum 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $entry 2]
    incr sum [lindex $entry 0]
  }
  set start [expr {[ord::dbu_to_microns [expr {$sum / [llength $names]}]] \
    - [llength $names] * $north_pin_pitch / 2.0}]
  lappend runs [list $start $names]
}

set partition_scan_pins {}
foreach run $runs {
  lappend partition_scan_pins {*}[lindex $run 1]
}
set top_scan_pins {}
foreach name [ordered_bterms {scan_in* scan_out*}] {
  if {[lsearch -exact $partition_scan_pins $name] < 0} {
    regexp {\[([0-9]+)\]} $name -> bit
    dict lappend top_scan_pins $bit $name
  }
}
set pair_count 0
foreach {gap pairs} $top_scan_pairs {
  incr pair_count $pairs
}
if {$pair_count != [dict size $top_scan_pins]} {
  error "top_scan_pairs places $pair_count chains, the top has [dict size $top_scan_pins]"
}

# Each gap's pairs are centred on it. Channel 2 also takes APB, the clocks,
# the resets and the test controls, with clk over the channel's centre and
# the pairs on both sides.
set bits [lsort -integer [dict keys $top_scan_pins]]
foreach {gap pairs} $top_scan_pairs {
  if {$gap eq "west_column"} {
    set centre [expr {$column_width / 2.0}]
  } elseif {$gap eq "east_column"} {
    set centre [expr {$die_width - $column_width / 2.0}]
  } else {
    regexp {[0-9]+$} $gap channel
    set centre [expr {$column_width + $channel * ($partition_width + $channel_width) - $channel_width / 2.0}]
  }
  set names {}
  foreach bit [lrange $bits 0 [expr {$pairs - 1}]] {
    lappend names {*}[lsort [dict get $top_scan_pins $bit]]
  }
  set bits [lrange $bits $pairs end]
  if {$gap eq "channel2"} {
    set split [expr {2 * (($pairs + 1) / 2)}]
    set names [concat [lrange $names 0 [expr {$split - 1}]] [ordered_bterms $channel2_pins] \
      [lrange $names $split end]]
    set start [expr {$centre - ([lsearch -exact $names clk] + 0.5) * $north_pin_pitch}]
  } else {
    set start [expr {$centre - [llength $names] * $north_pin_pitch / 2.0}]
  }
  lappend runs [list $start $names]
}

set previous_end $corner_keepout
foreach run [lsort -real -index 0 $runs] {
  lassign $run start names
  set end [expr {$start + [llength $names] * $north_pin_pitch}]
  if {$start < $previous_end || $end > $die_width - $corner_keepout} {
    error [format "north pins from %.3f to %.3f um overlap their neighbours" $start $end]
  }
  place_pin_run $names $start $end $die_height $north_pin_layers north
  set previous_end $end
}
check_all_pins_placed

write_db $level_dir/2_1_floorplan.odb
