# SCAN INPUTS INTO THE PARTITIONS
# Flat timing of run 30 missed hold at FF by 0.2 and 0.1 ps on two top scan
# inputs that go through one top buffer straight into a partition's scan
# input (scan_in[152] into u_part3, scan_in[96] into u_part2), which the
# top's sign-off, on the partition's fast view, reads as met; in run 29
# they met by 0.4 and 1.3 ps, before the bus's planned route moved the
# clock's coupling. This stage puts one buffer ahead of the partition pin
# on each port of hold_ports, next to the pin, with every other cell
# locked where it stands, and routes the two nets that each insertion
# leaves with every other wire kept.
source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
source [string map {_closure.tcl _eco.tcl} $::env(LEVEL_CLOSURE)]
source flow/scripts/eco_procs.tcl
set level_dir $::env(LEVEL_DIR)
set hold_input $::env(HOLD_INPUT)
set hold_output $::env(HOLD_OUTPUT)
set library_corners {slow SS fast FF}
source flow/scripts/read_liberty.tcl

set hold_ports {scan_in[152] scan_in[96]}
set hold_buffer BUFx2_ASAP7_75t_R

read_db $level_dir/$hold_input.odb
set block [ord::get_db_block]
clear_nondefault_rules $block
remove_fillers

# The partition pin that each port reaches through top buffers.
proc partition_pin_of {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] eq "rbu_part"} { return [lindex $loads 0] }
    set output [$inst findITerm Y]
    if {$output ne "NULL"} { set next [$output getNet] }
    if {$next eq ""} break
    set net $next
  }
  error "port $port reaches no partition pin through single buffers"
}

set inserted {}
set destroyed 0
foreach port $hold_ports {
  set iterm [partition_pin_of $block $port]
  set net [$iterm getNet]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  # The driver's location, which is outside the partition and near its pin.
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq ""} { error "the net of $pin_name has no cell driver" }
  lassign [$driver getLocation] x y
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  set name "scan_hold_[llength $inserted]"
  set load [get_pins $pin_name]
  if {[llength $load] != 1} { error "pin $pin_name not found in the timing network" }
  insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $load] \
    -load_pins $load -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  set made {}
  foreach inst [[$iterm getNet] getITerms] {
    if {[$inst isOutputSignal]} { set made [[$inst getInst] getName] }
  }
  if {$made eq "" || [[[$block findInst $made] getMaster] getName] ne $hold_buffer} {
    error "no $hold_buffer drives $pin_name after the insertion"
  }
  set name $made
  lappend inserted $name
  puts "Port $port: $hold_buffer $name ahead of $pin_name, beside [$driver getName]"
}

# Every other cell keeps its place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $inserted && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach name $inserted {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts "$name placed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
global_connect

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations {*}$congestion_args -allow_congestion
detailed_route -output_drc $level_dir/reports/${hold_output}_drc.rpt -drc_report_iter_step 5 \
  -verbose 1 {*}$detail_route_args {*}$eco_detail_route_args
global_connect
if {![design_is_routed]} {
  write_db $level_dir/${hold_output}_unrouted.odb
  design_is_routed -verbose
  error "nets are left unrouted after the scan hold stage"
}
write_db $level_dir/$hold_output.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/$hold_output.spef
