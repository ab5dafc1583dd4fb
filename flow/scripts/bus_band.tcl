# NODE-FETCH BUS IN ITS BAND
# Routed among the other nets, about 70 of the 1,024 two-pin hop nets leave
# the M6 band over the north row: they climb a channel on M3 and run along
# the die's north edge on M4, or drop into the spine (run 29: 72 nets with
# more than 50 um of M2 to M5, and 41 pins over the Liberty slew, the worst
# bus_repeated_2717862 with 242 um of M3 and 167 um of M4 for a hop of
# 169 um). Of each hop's 257 nets only about 209 took the band's 351 M6
# tracks over the partitions, since the global router gives each net its
# own way and the band's rows fill unevenly. Rerouting the slow nets alone
# among the kept hop wires failed (run 27).
#
# This stage plans every two-pin hop net at once: it takes out all of their
# wires, keeps every other wire, and gives each hop's nets, in the order of
# their pins' height, one gcell row each of the band's rows on M6, evenly
# spread, with a column at each pin from the pin's row to the net's row
# (scripts/band_guides.py). The three-pin valid nets keep their wires. The
# detailed route then routes only the planned nets.
source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
source [string map {_closure.tcl _eco.tcl} $::env(LEVEL_CLOSURE)]
source flow/scripts/eco_procs.tcl
set level_dir $::env(LEVEL_DIR)
set bus_input $::env(BUS_INPUT)
set bus_output $::env(BUS_OUTPUT)

set hop_pattern {^(bus_repeated|nf_west_data|nf_channel1_data|nf_channel3_data|nf_west_valid|nf_channel1_valid|nf_channel3_valid)}

read_db $level_dir/$bus_input.odb
set block [ord::get_db_block]
clear_nondefault_rules $block

# The band's bounds, as the grid leaves them free above the north row's edge.
lassign $bus_corridor corridor_bottom corridor_top
set north_bottom [[[$block findInst u_part4] getBBox] yMin]
set band_bottom [expr {$north_bottom + [ord::microns_to_dbu $corridor_bottom]}]
set band_top [expr {$north_bottom + [ord::microns_to_dbu $corridor_top]}]

set nets_file $level_dir/${bus_output}_nets.txt
set stream [open $nets_file w]
set planned 0
set kept 0
foreach net [$block getNets] {
  if {![regexp $hop_pattern [$net getName]]} continue
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    incr kept
    continue
  }
  set line [$net getName]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    append line " [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  puts $stream $line
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr planned
}
close $stream
puts "Hop nets planned in the band: $planned, kept with their wires: $kept"
if {$planned != 1025} {
  error "$planned two-pin bus hop nets in $bus_input, where the bus has 4 x 256 data nets and the repeated valid"
}

# GUIDES
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
pin_access
global_route -congestion_iterations $congestion_iterations {*}$congestion_args -allow_congestion
write_guides $level_dir/${bus_output}_grt.guide
set spans {}
foreach name {u_part4 u_part5 u_part6 u_part7} {
  set box [[$block findInst $name] getBBox]
  lappend spans "[$box xMin]:[$box xMax]"
}
puts [exec python3 scripts/band_guides.py --band $band_bottom $band_top --partitions [join $spans ,] \
  $level_dir/${bus_output}_grt.guide $nets_file $level_dir/${bus_output}_route.guide]
# The planned guides replace the global route's for the planned nets only,
# in the database. Read from a file with read_guides, guides for every net
# went with a count of 42,836 violations at 10% of the first iteration (this
# stage's first start), against 48 in the fifth round that kept its wires
# on the global route's own guides (run 29): the file is kept for the
# cleanup stage, which reads it.
set tech [[ord::get_db] getTech]
set planned_set [dict create]
set stream [open $nets_file]
while {[gets $stream line] >= 0} { dict set planned_set [lindex [split $line] 0] 1 }
close $stream
set stream [open $level_dir/${bus_output}_route.guide]
set name ""
set boxes {}
set replaced 0
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "("} continue
  if {$line eq ")"} {
    if {[dict exists $planned_set $name]} {
      set net [$block findNet $name]
      $net clearGuides
      foreach box $boxes {
        lassign $box x0 y0 x1 y1 layer_name
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
      incr replaced
    }
    set name ""
    set boxes {}
    continue
  }
  if {$name eq ""} {
    set name $line
  } elseif {[dict exists $planned_set $name]} {
    lappend boxes $line
  }
}
close $stream
puts "Planned guides set on $replaced nets"
if {$replaced != $planned} {
  error "planned guides found for $replaced of $planned nets"
}

# DETAILED ROUTE
# The router computes access points only for the pins of the nets that it
# routes. Its first start here went 1,310, 90, 39 and 2 violations after
# iterations 0 to 3, and then stopped in the fourth (DRT-1231 on the scan
# enable pin of a bus stage flop, whose net kept its wire and had been
# ripped up in a repair tile). The route therefore ends after its third
# iteration, and the cleanup stage routes again, with access points, the
# nets that the markers left name.
set bus_route_end_iter 3
detailed_route -output_drc $level_dir/reports/${bus_output}_drc.rpt -drc_report_iter_step 1 \
  -verbose 1 {*}$detail_route_args -droute_end_iter $bus_route_end_iter
global_connect
if {![design_is_routed]} {
  write_db $level_dir/${bus_output}_unrouted.odb
  design_is_routed -verbose
  error "nets are left unrouted after the bus route"
}
write_db $level_dir/$bus_output.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/$bus_output.spef
