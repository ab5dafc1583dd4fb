source flow/scripts/rbu_top_settings.tcl
set level_dir $::env(LEVEL_DIR)
set library_corner SS
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/pdn_procs.tcl
source flow/scripts/top_pdn_procs.tcl

read_db $level_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID FRAME
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set south_box [[$block findInst u_part0] getBBox]
set north_box [[$block findInst u_part4] getBBox]
set south_bottom [ord::dbu_to_microns [$south_box yMin]]
set north_bottom [ord::dbu_to_microns [$north_box yMin]]
set spine_centre [expr {([ord::dbu_to_microns [$south_box yMax]] + $north_bottom) / 2.0}]
lassign [strap_span rbu_part VDD] span_bottom span_top
set stack_pad 0.6                       ;# M6 pad of a via stack, under the deck's 0.64 um

# M8 STEP
# VDD straps stand whole steps from the spine's centre line and VSS straps
# halfway between, so the north row sees the mirror image of the south
# row's via stacks and every partition is fed at the same sites in its own
# frame. The step is fitted so that the middle of the partition straps lies
# halfway between a VDD and a VSS strap.
set middle_offset [expr {$spine_centre - $south_bottom - ($span_bottom + $span_top) / 2.0}]
set half_steps [expr {round(2.0 * $middle_offset / $m8_pitch + 0.5)}]
set m8_step [expr {2.0 * $middle_offset / ($half_steps - 0.5)}]
set half_step [expr {$m8_step / 2.0}]
puts [format "M8 step %.4f um for each net, partition strap middles %.3f um from the spine centre" \
  $m8_step $middle_offset]

# Over each row the straps take the half steps, counted outward from the
# spine, whose stacks land inside the partitions' M5 straps. Even half steps
# are VDD. Pairs are an odd half step and the next one.
set nearest [expr {int(ceil(($spine_centre - $south_bottom - $span_top + $stack_pad / 2.0) / $half_step))}]
set farthest [expr {int(floor(($spine_centre - $south_bottom - $span_bottom - $stack_pad / 2.0) / $half_step))}]
if {$nearest % 2 == 0} {
  incr nearest
}
if {$farthest % 2 == 1} {
  incr farthest -1
}
set m8_spacing [expr {$half_step - $m8_width}]

# MIDDLE STRAPS
# The drop analysis takes each partition strap's current in at the strap's
# middle. Four narrow straps, VDD and VSS in turn, stand across that middle
# in each row, so each net has a stack within 0.6 um on one side of it and
# 1.7 um on the other, and they replace the two pairs nearest to it.
set middle_width 0.64
set middle_spacing 0.5                  ;# the kit's spacing between M8 straps of 0.5 um and more
set middle_reach [expr {1.5 * ($middle_width + $middle_spacing) + $middle_width / 2.0 + 1.0}]

# BUS CORRIDOR
# The node-fetch bus crosses the north row on M6, and no stack may stand in
# its way. The pairs over the corridor are left out there, and the
# partition straps beneath it are fed from the stacks on either side.
lassign $bus_corridor corridor_bottom corridor_top
set corridor_bottom [expr {$north_bottom + $corridor_bottom}]
set corridor_top [expr {$north_bottom + $corridor_top}]

# Runs of pairs for each row, as lists of their odd half steps
proc pair_runs {row} {
  global nearest farthest half_step m8_width middle_offset middle_reach spine_centre
  global corridor_bottom corridor_top
  set runs {}
  set run {}
  for {set index $nearest} {$index < $farthest} {incr index 2} {
    set low [expr {$index * $half_step - $m8_width / 2.0}]
    set high [expr {($index + 1) * $half_step + $m8_width / 2.0}]
    set skip [expr {$high > $middle_offset - $middle_reach && $low < $middle_offset + $middle_reach
      || $index == $farthest - 1}]
    if {$row eq "north" && $spine_centre + $high > $corridor_bottom && $spine_centre + $low < $corridor_top} {
      set skip 1
    }
    if {$skip} {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run {}
    } else {
      lappend run $index
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch \
  -offset [expr {$rail_strap_pitch / 2.0}]

# CHANNEL STRAPS
# The channels and edge columns take a second set of M5 pairs halfway
# between the first. Under the bus corridor their M5 is fed only from the
# stacks above and below it, 27 um apart, and channel 3, with a single
# pair, read 20 to 21 mV there (run 21). Over the spine the second set is
# taken out again after pdngen, since it would stand in front of the
# partitions' M5 pins.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0

# M8 STRAPS
# South of the spine a pair starts with its even half step, north of it
# with its odd one.
foreach run [pair_runs south] {
  set lowest [expr {$spine_centre - ([lindex $run end] + 1) * $half_step}]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_step \
    -offset [expr {$lowest - $core_bottom}] -number_of_straps [llength $run] -starts_with POWER
}
foreach run [pair_runs north] {
  set lowest [expr {$spine_centre + [lindex $run 0] * $half_step}]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_step \
    -offset [expr {$lowest - $core_bottom}] -number_of_straps [llength $run] -starts_with GROUND
}
set middle_pitch [expr {2.0 * ($middle_width + $middle_spacing)}]
foreach middle [list [expr {$spine_centre - $middle_offset}] [expr {$spine_centre + $middle_offset}]] \
  first {POWER GROUND} {
  add_pdn_stripe -grid core -layer M8 -width $middle_width -spacing $middle_spacing -pitch $middle_pitch \
    -offset [expr {$middle - 0.75 * $middle_pitch - $core_bottom}] -number_of_straps 2 -starts_with $first
}

# The outermost pair crosses the ends of the partition straps, so it is
# narrow enough for its stacks to land on them.
set edge_spacing [expr {$half_step - $middle_width}]
foreach lowest [list [expr {$spine_centre - $farthest * $half_step}] \
  [expr {$spine_centre + ($farthest - 1) * $half_step}]] first {POWER GROUND} {
  add_pdn_stripe -grid core -layer M8 -width $middle_width -spacing $edge_spacing -pitch $m8_step \
    -offset [expr {$lowest - $core_bottom}] -number_of_straps 1 -starts_with $first
}

# The spine's own rows take one pair at its centre.
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_step \
  -offset [expr {$spine_centre - $half_step / 2.0 - $core_bottom}] -number_of_straps 1 -starts_with POWER
puts [format "M8 half steps %d to %d in each row, bus corridor %.3f to %.3f um" \
  $nearest $farthest $corridor_bottom $corridor_top]

# M9 STRAPS
# Pairs of VSS and VDD straps, four to a bump pitch, with one pair centred
# under every bump column
set bumps [bump_grid]
set m9_pitch [expr {[dict get $bumps pitch] / $m9_pairs_per_bump}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [expr {fmod([dict get $bumps first_column], $m9_pitch) - ($m9_width + $m9_spacing) / 2.0}]
puts [format "Bumps every %.3f um, %d columns and %d rows, M9 pairs every %.3f um" [dict get $bumps pitch] \
  [dict get $bumps columns] [dict get $bumps rows] $m9_pitch]

# VIA STACKS
# The kit's deck allows M6 no taller than 0.64 um and wants 45 nm between
# V6 and V7 cuts, where pdngen's own stack draws pads as tall as the M8
# strap with 34 nm between cuts. Every stack is built of fixed arrays: nine
# rows of two V5 cuts, eight rows of two V6 cuts on a 78 nm pitch, and as
# many V7 rows as the M8 strap holds. Rows and columns are capped at one,
# because pdngen would otherwise tile a fixed array over the whole crossing.
set pad [list 0.12 $stack_pad]
set stack_vias [list [array_via rbu_stack_v5 M5 $pad V5 M6 $pad 2 9 {0.024 0.032} {0.058 0.066}] \
  [array_via rbu_stack_v6 M6 $pad V6 M7 $pad 2 8 {0.032 0.032} {0.078 0.078}]]
foreach name {rbu_wide_v7 rbu_narrow_v7} strap [list $m8_width $middle_width] rows {20 7} {
  set size [list 0.12 [expr {$strap - 0.064}]]
  lappend stack_vias [array_via $name M7 $size V7 M8 $size 2 $rows {0.032 0.032} {0.078 0.078}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1 -fixed_vias $stack_vias

# The kit's spacing rule between V8 cuts needs a wider cut pitch than the
# default array.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRIDS
# Each M8 strap drops a via stack onto every partition strap of its net
# that it crosses.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rbu_part \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -max_rows 1 -max_columns 1 -fixed_vias $stack_vias

pdngen
puts "Second-set straps taken out over the spine: [prune_spine_straps $rail_strap_pitch $partition_halo]"
puts "Supply vias copied into the block: [vias_to_block $stack_vias _array]"

# SUPPLY CHECKS
check_supplies VDD VSS
write_db $level_dir/2_2_pdn.odb
