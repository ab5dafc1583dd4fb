source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
source [string map {_closure.tcl _eco.tcl} $::env(LEVEL_CLOSURE)]
set level_dir $::env(LEVEL_DIR)
set library_corners {slow SS fast FF}
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl

# PORT BUFFERS
# Every signal port meets a buffer first. Timing repair can take out the
# buffer at an input that hold repair later leaves bare (cmd_data[51] and two
# scan inputs in run 15), so the ECO puts one back next to the pin.
proc buffer_bare_ports {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set die [$block getDieArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set driver NULL
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lappend loads $iterm
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    } elseif {!$bare} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$die xMin] + 1000), [$die xMax] - 1000)}]
    set y [expr {min(max($y, [$die yMin] + 1000), [$die yMax] - 1000)}]
    set name "port_buffer_[incr added]"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "OUTPUT"} {
      # The driver and its other loads move to the new net, and the buffer drives the port.
      foreach iterm [concat [list $driver] $loads] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm A] connect $inner
      [$inst findITerm Y] connect $net
    } else {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    }
  }
  puts "Buffers put at bare ports: $added"
}

# SLOW NETS
# repair_design works from its own wire estimate, and in run 17 it left four
# nets over the slew bound that extraction showed (a scan flop's QN with four
# loads at 349 ps, buffers over 56 to 64 um). Every net whose slowest input
# pin reads more than the threshold on the extraction gets buffers: one beside
# the driver when a few loads lie close, or else one at the centre of each
# group of loads, cut along the longer side of their bounding box.
proc buffer_slow_nets {threshold master span group_size} {
  set worst [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} { dict set worst $name $slew }
  }
  set added 0
  dict for {name slew} $worst {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    # Clock nets have their own repair, and the top's bus hops keep the same
    # stages and repeaters for every bit.
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "Slow net $name ([format %.1f $slew] ps) has no single driver and is left to repair_design"
      continue
    }
    # A driver that this round's repair has just added has no extracted wire
    # yet, so its slew is no measure.
    if {![dict exists $::before [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]]} continue
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      lappend loads [list [get_full_name $pin] $x $y]
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
    set xs [lmap l $loads {lindex $l 1}]
    set ys [lmap l $loads {lindex $l 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $loads]
    if {$count < $group_size && ($wide + $tall) / 1000.0 <= $span} {
      # Few loads close together: the driver is weak, and a buffer beside it drives them.
      set groups [list $loads]
      set at_driver 1
    } else {
      # Many loads, or a long span: the loads are cut along the longer side into
      # groups of at most group_size, each with a buffer at its centre.
      set axis [expr {$wide >= $tall ? 1 : 2}]
      set sorted [lsort -real -index $axis $loads]
      set parts [expr {max(2, ($count + $group_size - 1) / $group_size)}]
      set groups {}
      for {set i 0} {$i < $parts} {incr i} {
        lappend groups [lrange $sorted [expr {$i * $count / $parts}] [expr {($i + 1) * $count / $parts - 1}]]
      }
      set at_driver 0
    }
    foreach group $groups {
      if {$at_driver} {
        set x $dx
        set y $dy
      } else {
        set x [expr {round([tcl::mathop::+ {*}[lmap l $group {lindex $l 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap l $group {lindex $l 2}]] / double([llength $group]))}]
      }
      incr added
      if {[catch {insert_buffer -buffer_cell $master -net $name -load_pins [lmap l $group {lindex $l 0}] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                    -buffer_name slow_net_buffer_$added -net_name slow_net_$added} message]} {
        error "slow net $name: no buffer inserted: $message"
      }
    }
    puts "Slow net $name: [format %.1f $slew] ps, driver [get_property [get_cells -of_objects $driver] ref_name], [llength $loads] loads, [llength $groups] buffers"
  }
  puts "Buffers on slow nets: $added"
}

# A round reads the database and the extraction of the stage before it.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
read_db $level_dir/$eco_input.odb
set block [ord::get_db_block]
# With ECO_KEEP_WIRES=1 a round keeps the wires of the nets that it leaves
# unchanged and routes only the others again (see ROUTE BELOW).
set keep_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)}]
if {$keep_wires} {
  clear_nondefault_rules $block
}

# EXTRACTED PARASITICS
# Read from the detailed route's own extraction. Extracting here would drop
# the router's patches from the session, which the first run of this stage
# then routed again as 1.7 million violations. The nets that a round's edits
# make have no extracted wire and no estimate: placement estimates made
# underneath the extraction read the same timing on run 22's route, but the
# estimator then stopped the round at the start of its edits, after the clock
# leaves' upsizing (EST-0104, inconsistent parasitics state), so the round
# holds hold repair to a wider margin instead.
foreach scene [dict keys $library_corners] {
  read_spef -corner $scene $level_dir/$eco_input.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# A level's ECO settings may adjust the timing model of a round
# (eco_timing_edits), for what its sign-off views leave out.
if {[info procs eco_timing_edits] ne ""} {
  eco_timing_edits $eco_output
}
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl
report_routed_timing "routing"

# PLACEMENT BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The pins of every signal net, for the rounds that give the nets they leave
# unchanged the guides of the round before (eco_reuse_guides).
proc net_pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins "port:[$bterm getName]" }
  return [lsort $pins]
}
set reuse_guides [expr {[info exists eco_reuse_guides] && $eco_output in $eco_reuse_guides}]
if {$reuse_guides || $keep_wires} {
  set net_pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set net_pins_before [$net getName] [net_pin_signature $net] }
  }
}

# CLOCK LEAVES
# A leaf whose sinks see more than the slew bound at SS takes the next
# larger buffer, because the typical-corner limit on clock pins is tighter
# than the Liberty limit that repair works to.
set worst_slew [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $worst_slew $cell] || $slew > [dict get $worst_slew $cell]} {
    dict set worst_slew $cell $slew
  }
}
# A level may keep the clock as it is in the rounds that eco_clock_rounds
# leaves out.
set clock_edits [expr {![info exists eco_clock_rounds] || $eco_output in $eco_clock_rounds}]
set strengthened 0
dict for {cell slew} $worst_slew {
  if {!$clock_edits || $slew <= $eco_clock_slew} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  set master [[$inst getMaster] getName]
  regexp {^([^_]+)(_.*)$} $master -> size suffix
  if {[dict exists $eco_clock_upsize $size]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $eco_clock_upsize $size]$suffix]
    incr strengthened
  }
}
puts "Clock leaf drivers strengthened: $strengthened"

# REPAIR
# A round on the database of an earlier round can find that round's guides
# off some moved pins: the top's second round stopped at the start of the
# incremental global route (GRT-0703, no segment at a pin position, run 21).
# With ECO_FULL_ROUTE=1 a round keeps no guides and routes every net
# globally again after its edits, with the global-route stage's settings.
set full_route [expr {$keep_wires || ([info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE))}]
remove_fillers
if {!$full_route} {
  global_route -start_incremental
}

# LEVEL EDITS
# A level's ECO settings may define edits of its own, made on the routed
# database ahead of the repair. They follow the start of the incremental
# global route, which otherwise gives their new nets no guide: run 19's third
# round left its new clock net unrouted. A full global route gives every net
# a guide.
if {[info procs eco_level_edits] ne ""} {
  eco_level_edits
}
buffer_bare_ports $port_buffer
repair_design {*}$repair_design_args
buffer_slow_nets $eco_slow_net_slew $eco_slow_net_buffer $eco_slow_net_span $eco_slow_net_group
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
# A level may hold its ECO to a wider hold margin than its tree stage, for
# what the detailed route after the edits then moves.
repair_hold [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}] $hold_buffer_percent $hold_delay_cells
{*}$evict_command

# Cells that repair left alone are locked through legalization, so that only
# new and resized cells move and their neighbours keep their wires. A held
# clock cell that took a larger size is freed for it, or it overlaps its
# neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unchanged [expr {[dict exists $before $name] &&
    [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
  if {[$inst getPlacementStatus] eq "PLACED" && $unchanged} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "FIRM" && !$unchanged} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement {*}$detail_place_args
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "Cells locked through legalization: [llength $locked]"
check_placement -verbose

# UNCHANGED NETS
# A net is unchanged when it joins the same pins as before the edits and
# every cell on it kept its size and place.
set unchanged_set [dict create]
if {$reuse_guides || $keep_wires} {
  set unchanged_nets $level_dir/${eco_output}_unchanged_nets.txt
  set stream [open $unchanged_nets w]
  set unchanged_count 0
  set signal_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_count
    set name [$net getName]
    if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [net_pin_signature $net]} continue
    set same 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $before $inst_name] ||
          [dict get $before $inst_name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set same 0
        break
      }
    }
    if {$same} {
      puts $stream $name
      dict set unchanged_set $name 1
      incr unchanged_count
    }
  }
  close $stream
  puts "Nets unchanged by the round: $unchanged_count of $signal_count"
}

# ROUTE
# Every signal wire is taken out, and the detailed route starts again from the
# guides. Routing only the changed nets stopped in run 17 on pins of unchanged
# flops that it found no access point for (DRT-1231), and retries around them
# left 1,649 violations that the router did not clear. A round with
# ECO_KEEP_WIRES=1 takes out only the wires of the nets that it changed,
# after taking the non-default rules off (clear_nondefault_rules), and its
# detailed route keeps every other wire.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" &&
      !($keep_wires && [dict exists $unchanged_set [$net getName]])} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Nets to route again: $destroyed"
if {$full_route} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[info exists region_adjustments]} {
    foreach {box layer adjustment} $region_adjustments {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
  }
  pin_access
  # A round that keeps the wires takes the global route only for the nets
  # that it routes again, so one overflowed gcell does not stop it: run 26's
  # fourth round stopped on one (capacity 0, usage 1 at the west edge column,
  # GRT-0116), which the detailed route then clears or reports.
  set congestion_allowed [expr {$keep_wires ? {-allow_congestion} : {}}]
  global_route -congestion_iterations $congestion_iterations {*}$congestion_args {*}$congestion_allowed \
    -congestion_report_file $level_dir/reports/${eco_output}_congestion.rpt
  # A level may give its bus hops the 3D router's guides and every other net
  # the 2D router's (flow/scripts/bus_guides.tcl), in the rounds whose
  # outputs eco_bus_3d_guides names.
  set round_guides ""
  if {[info exists eco_bus_3d_guides] && $eco_output in $eco_bus_3d_guides} {
    puts "Bus hops of $eco_output take the 3D router's guides"
    source flow/scripts/bus_guides.tcl
    set round_guides [use_3d_guides_for_bus $level_dir/${eco_output} [expr {!$reuse_guides}]]
  } else {
    puts "Every net of $eco_output takes the 2D router's guides"
  }
  # GUIDES OF THE ROUND BEFORE
  # A round that eco_reuse_guides names gives the nets that it left unchanged
  # the guides that the round before routed them on, so that their wires,
  # and the extraction that this round's repair read, stay close to the
  # round before. In run 25 the full route after repair moved hold at FF by
  # up to 27 ps and sent the entry's nets round the west column. A bus hop
  # whose old guide ran below the spine takes this round's guide.
  if {$reuse_guides} {
    set old_guides $level_dir/${eco_input}_route.guide
    if {![file exists $old_guides]} { error "no guides of $eco_input to reuse: $old_guides" }
    if {$round_guides eq ""} {
      set round_guides $level_dir/${eco_output}_2d.guide
      write_guides $round_guides
    }
    set keep_args {}
    if {[info exists bus_hop_pattern]} {
      set keep_args [list --keep-new [string range $bus_hop_pattern 1 end] --min-y [[[$block findInst u_part0] getBBox] yMax]]
    }
    puts [exec python3 scripts/reuse_guides.py {*}$keep_args $round_guides $old_guides $unchanged_nets \
      $level_dir/${eco_output}_reused.guide]
    set round_guides $level_dir/${eco_output}_reused.guide
    read_guides $round_guides
    puts "Guides of $eco_output: $round_guides"
  }
  # The guides that the detailed route takes, for the round after.
  if {$round_guides eq ""} {
    write_guides $level_dir/${eco_output}_route.guide
  } else {
    file copy -force $round_guides $level_dir/${eco_output}_route.guide
  }
} else {
  global_route -end_incremental -congestion_report_file $level_dir/reports/${eco_output}_congestion.rpt
}

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# A level's ECO settings may end the route at an earlier iteration
# (eco_detail_route_args), and the markers left are then in the report.
set eco_route_args [expr {[info exists eco_detail_route_args] ? $eco_detail_route_args : {}}]
detailed_route -output_drc $level_dir/reports/${eco_output}_drc.rpt -drc_report_iter_step 5 \
  -verbose 1 {*}$detail_route_args {*}$eco_route_args
global_connect
if {![design_is_routed]} {
  # The database is kept under another name for the look at the open nets.
  write_db $level_dir/${eco_output}_unrouted.odb
  design_is_routed -verbose
  error "nets are left unrouted after the ECO"
}
write_db $level_dir/$eco_output.odb

# EXTRACTION FOR THE NEXT ROUND
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/$eco_output.spef
