# ROUTE CLEANUP
# Reads the markers that the previous stage's detailed route left, takes out
# the wires of every signal net named in them, and routes those nets again
# with every other wire kept. The second rounds of runs 23 and 24 kept 6 M3 spacing
# markers from their 30th iteration to their last, all at the west edge column
# between the rails' M3 landing pads under the column's M5 straps and the
# wires of five nets; the router's repair iterations work inside a tile
# around each marker with the other wires in place and did not clear them.
# Known weakness: on a test input (run 22's first round, five nets named)
# the router's first iteration here found 642 violations across the die, 596
# of them M1 and M2 spacing, with every other wire kept, and the second
# iteration stood at 620 when it was stopped (run 25); the rerouting branch
# has not yet cleared a marker. A detailed route of run 25's routed database
# with no wire taken out finds 531 such violations on unchanged wires, so
# they come from reading a routed database back, not from the nets routed;
# 521 of the 531 name a clock net, whose wires carry a non-default rule.
source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
source [string map {_closure.tcl _eco.tcl} $::env(LEVEL_CLOSURE)]
set level_dir $::env(LEVEL_DIR)
set cleanup_input $::env(CLEANUP_INPUT)
set cleanup_output $::env(CLEANUP_OUTPUT)

# A missing report is the wrong input, and the stage stops. An empty one (the
# router writes it so when it leaves no marker) gives the input's database
# and extraction unchanged; markers that name no signal net stop the stage.
set report $level_dir/reports/${cleanup_input}_drc.rpt
if {![file exists $report]} {
  error "no router report $report"
}
set stream [open $report]
set markers 0
set names [dict create]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS}} {
      dict set names $name 1
    }
  }
}
close $stream
puts "Markers in $report: $markers, signal nets named: [dict size $names]"
if {$markers == 0} {
  puts "No marker in $report: $cleanup_output is $cleanup_input unchanged"
  file copy -force $level_dir/$cleanup_input.odb $level_dir/$cleanup_output.odb
  file copy -force $level_dir/$cleanup_input.spef $level_dir/$cleanup_output.spef
  exit
}
if {[dict size $names] == 0} {
  error "the markers of $report name no signal net"
}
read_db $level_dir/$cleanup_input.odb
set block [ord::get_db_block]
clear_nondefault_rules $block

# The routed database keeps no guides, so every net is routed globally again
# with the global-route stage's settings; the detailed route then takes only
# the nets without wire and keeps every other wire.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists region_adjustments]} {
  foreach {box layer adjustment} $region_adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
remove_fillers
pin_access
global_route -congestion_iterations $congestion_iterations {*}$congestion_args
# The stage takes the guides of the round that it follows, so that a net
# that it routes again keeps to the same corridor: the file that the round
# wrote of the guides its detailed route took, or else the same merge.
if {[file exists $level_dir/${cleanup_input}_route.guide]} {
  puts "Every net takes the guides of $cleanup_input's detailed route"
  read_guides $level_dir/${cleanup_input}_route.guide
} elseif {[info exists eco_bus_3d_guides] && $cleanup_input in $eco_bus_3d_guides} {
  puts "Bus hops take the 3D router's guides, as in $cleanup_input"
  source flow/scripts/bus_guides.tcl
  use_3d_guides_for_bus $level_dir/${cleanup_output}
} else {
  puts "Every net takes the 2D router's guides, as in $cleanup_input"
}

set destroyed 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the report is not in $cleanup_input"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Nets to route again: $destroyed"
if {$destroyed == 0} {
  error "no net of the report has a wire to take out"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $level_dir/reports/${cleanup_output}_drc.rpt -drc_report_iter_step 5 \
  -verbose 1 {*}$detail_route_args
global_connect
if {![design_is_routed]} {
  write_db $level_dir/${cleanup_output}_unrouted.odb
  design_is_routed -verbose
  error "nets are left unrouted after the cleanup"
}
write_db $level_dir/$cleanup_output.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/$cleanup_output.spef
