# SLOW BUS HOPS
# Routed with every other wire in place, some node-fetch hop nets climb the
# band over the north row on M3 and run back down it (run 26:
# bus_repeated_2717862 took 250 um of M3 and 169 um of M4 for a hop of
# 169 um, 1.058 ns of slew at SS against 0.32), or run along the die's south
# edge. Each hop net whose slowest pin is over the threshold on the input's
# extraction loses its wire and is routed again on a direct guide, the
# edges of its pins' box on M4 to M6 with M2 and M3 only at its pins
# (scripts/corridor_guides.py), so that the detailed route finds the direct
# path that the global router's guide did not give it. Guides that filled
# the box on every layer took the detailed router's set-up past 27 GB. On
# run 26 the direct guides of 61 nets gave 35,410 violations at 90% of the
# first iteration, and the trial was stopped with no marker report; that the
# other hop nets' wires hold those rows is the likeliest cause, not
# confirmed. The stage is outside the chain.
source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
source [string map {_closure.tcl _eco.tcl} $::env(LEVEL_CLOSURE)]
set level_dir $::env(LEVEL_DIR)
set bus_input $::env(BUS_INPUT)
set bus_output $::env(BUS_OUTPUT)
set library_corners {slow SS fast FF}
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl

read_db $level_dir/$bus_input.odb
set block [ord::get_db_block]
clear_nondefault_rules $block
foreach scene [dict keys $library_corners] {
  read_spef -corner $scene $level_dir/$bus_input.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set bus_slew_threshold 280              ;# ps, against the Liberty limit of 320 ps
set bus_horizontal_layers {M4 M6}
set bus_vertical_layers {M5}
set bus_pin_layers {M2 M3}
set hop_pattern {^(bus_repeated|nf_west_data|nf_channel1_data|nf_channel3_data|nf_west_valid|nf_channel1_valid|nf_channel3_valid)}
set boxes_file $level_dir/${bus_output}_corridors.txt
set stream [open $boxes_file w]
set slow 0
set hops 0
foreach net [$block getNets] {
  if {![regexp $hop_pattern [$net getName]]} continue
  incr hops
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $bus_slew_threshold} continue
  # The guide joins two pins at opposite corners of their box, so a net with
  # more pins keeps its wire (nf_west_valid's guide stopped the router,
  # DRT-0218).
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    puts [format "Slow hop net %s: %.1f ps, %d pins, keeps its wire" [$net getName] $worst \
      [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  puts $stream [format "%s %d %d %d %d" [$net getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  puts [format "Slow hop net %s: %.1f ps" [$net getName] $worst]
  odb::dbWire_destroy [$net getWire]
  incr slow
}
close $stream
puts "Slow hop nets routed again: $slow of $hops"
if {$hops < 1024} {
  error "only $hops bus hop nets in $bus_input"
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
if {$slow} {
  puts [exec python3 scripts/corridor_guides.py --horizontal [join $bus_horizontal_layers ,] \
    --vertical [join $bus_vertical_layers ,] --pin-layers [join $bus_pin_layers ,] --keep M1 \
    $level_dir/${bus_output}_grt.guide $boxes_file $level_dir/${bus_output}_route.guide]
  read_guides $level_dir/${bus_output}_route.guide
}

# DETAILED ROUTE
detailed_route -output_drc $level_dir/reports/${bus_output}_drc.rpt -drc_report_iter_step 5 \
  -verbose 1 {*}$detail_route_args {*}$eco_detail_route_args
global_connect
if {![design_is_routed]} {
  write_db $level_dir/${bus_output}_unrouted.odb
  design_is_routed -verbose
  error "nets are left unrouted after the bus reroute"
}
write_db $level_dir/$bus_output.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/$bus_output.spef
