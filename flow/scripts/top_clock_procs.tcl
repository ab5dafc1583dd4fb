# Placement's repair buffers long nets, the clock's among them, and the tree builder then takes a
# repeater's input for a sink and leaves what lies behind it unbalanced. Those repeaters go before
# the tree is built.
proc remove_clock_repeaters {port_names} {
  set block [ord::get_db_block]
  set names {}
  set pending {}
  foreach port $port_names { lappend pending [[$block findBTerm $port] getNet] }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master]} continue
      if {[string match BUF* $master]} { lappend names [$inst getName] }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "Repeaters removed from the clock nets: [llength $names]"
}

# The tree builder puts its root buffer at the centre of the sinks, which at the top is 130 um from
# the clock pin, and the pin's own net then had 137 ps of slew. A buffer next to the pin drives it.
proc buffer_clock_port {port_name master} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  lassign [$port getFirstPinLocation] found x y
  set die [$block getDieArea]
  set y [expr {min(max($y, [$die yMin] + 2000), [$die yMax] - 2000)}]
  set x [expr {min(max($x, [$die xMin] + 2000), [$die xMax] - 2000)}]
  set buffer [clock_buffer_ahead $net $loads $master $x $y clock_${port_name}_pin]

  # Repeaters from the pin buffer to its load
  set output [[$buffer findITerm Y] getNet]
  set load [lindex $loads 0]
  lassign [[$load getInst] getLocation] load_x load_y
  [$buffer findITerm Y] disconnect
  set spare [odb::dbNet_create $block clock_${port_name}_pin_out]
  $spare setSigType CLOCK
  [$buffer findITerm Y] connect $spare
  set end [clock_repeaters $spare $x $y $load_x $load_y $master clock_${port_name}_repeater]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [$block findNet [$end getName]]
  }
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
}

# Buffers from x0 y0 to x1 y1 (database units), one every trunk_step um of wire and one at the end,
# driven from net; returns the net of the last one.
proc clock_repeaters {net x0 y0 x1 y1 master name} {
  global trunk_step
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {round($x0 + ($x1 - $x0) * double($index) / $count)}]
    set y [expr {round($y0 + ($y1 - $y0) * double($index) / $count)}]
    set buffer [clock_buffer_ahead $net {} $master $x $y ${name}_$index]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# A partition's mean insertion delay at one scene, from its final clock report
proc partition_insertion_ps {report_file scene} {
  set input [open $report_file]
  set text [read $input]
  close $input
  if {![regexp -line "^$scene mean_insertion_ps (\[-0-9.\]+)" $text -> insertion]} {
    error "$report_file gives no mean insertion at $scene"
  }
  return $insertion
}

# Mean arrival in ps at the slow scene, over the given clock pins
proc mean_pin_arrival {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $scene]} {
      continue
    }
    set total [expr {$total + [dict get $arrivals clk $scene]}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival at the given pins"
  }
  return [expr {[sta::time_sta_ui [expr {$total / $count}]]}]
}

# PARTITION CLOCK PINS ON THE TREE
# Each partition's clk pin joins the net of the top's tree, near the pin, whose arrival plus the
# partition's own insertion lands closest to the top registers' mean plus the bias. The clock is then
# common to both down to that branch. Delay buffers ahead of the pin make up what the branch lacks.
proc attach_partition_branches {detached partition_insertion bias reach delay_buffer step scene} {
  set block [ord::get_db_block]
  sta::find_timing
  set top_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"]
  set top_mean [mean_pin_arrival $top_pins $scene]
  set target [expr {$top_mean + $bias - $partition_insertion}]
  # Branches are the nets of the ungated tree of clk, reached through buffers alone
  set branches {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend pending $output
      if {![string match clkbuf* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      lappend branches [list $output $x $y [get_property [get_pins [[$inst findITerm Y] getName]] arrival_max_rise]]
    }
  }
  set reach_dbu [ord::microns_to_dbu $reach]
  foreach entry $detached {
    lassign $entry iterm source_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach branch $branches {
      lassign $branch net x y arrival
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach_dbu || $arrival > $target} continue
      if {$best eq {} || $arrival > [lindex $best 3]} { set best $branch }
    }
    if {$best eq {}} {
      foreach branch $branches {
        lassign $branch net x y arrival
        if {$arrival > $target} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best $branch
          set best_distance $distance
        }
      }
      puts [format "No branch within %.0f um of %s arrives by %.1f ps, the nearest one is %.1f um away" \
        $reach [[$iterm getInst] getName] $target [ord::dbu_to_microns $best_distance]]
    }
    lassign $best net x y arrival
    $iterm connect $net
    set count [expr {int(round(($target - $arrival) / $step))}]
    set loads [list $iterm]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [clock_buffer_ahead $net $loads $delay_buffer $pin_x $pin_y \
        "clock_[[$iterm getInst] getName]_delay_$index"]
      set loads [list [$buffer findITerm A]]
    }
    puts [format "Partition %s clk on %s at %.1f ps with %d delay buffers, target %.1f ps" \
      [[$iterm getInst] getName] [$net getName] $arrival $count $target]
  }
}

# Subtrees whose registers all reach the clock well ahead of the mean, such
# as those that the tree builder gave to fenced bus stages, get delay buffers
# at their root net, one for each step of delay they lack. Only the highest
# such net of a branch is delayed.
proc delay_early_subtrees {window delay_buffer step scene} {
  set block [ord::get_db_block]
  sta::find_timing
  set mean [mean_clock_arrival clk $scene]
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $times clk $scene] && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set arrivals [[$iterm getNet] getName] [$iterm getId] [sta::time_sta_ui [dict get $times clk $scene]]
    }
  }

  # Latest register below each net of the tree, from the root down
  set root [[[$block findBTerm clk] getNet] getName]
  set order [list $root]
  set children [dict create]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set net [$block findNet [lindex $order $index]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict lappend children [$net getName] [[$output getNet] getName]
          lappend order [[$output getNet] getName]
        }
      }
    }
  }
  set latest [dict create]
  set earliest [dict create]
  foreach name [lreverse $order] {
    set times {}
    if {[dict exists $arrivals $name]} {
      set times [dict values [dict get $arrivals $name]]
    }
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] {
        if {[dict exists $latest $child]} {
          lappend times [dict get $latest $child] [dict get $earliest $child]
        }
      }
    }
    if {[llength $times]} {
      dict set latest $name [tcl::mathfunc::max {*}$times]
      dict set earliest $name [tcl::mathfunc::min {*}$times]
    }
  }

  # Highest early nets
  set delayed 0
  set pending [list $root]
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![dict exists $latest $name]} {
      continue
    }
    set late [dict get $latest $name]
    if {$late < $mean - $window} {
      set count [expr {int(round(($mean - ($late + [dict get $earliest $name]) / 2) / $step))}]
      set net [$block findNet $name]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      lassign [[lindex $loads 0] getAvgXY] found x y
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        set inserted [clock_buffer_ahead $net $loads $delay_buffer $x $y clock_early_$delayed]
        set loads [list [$inserted findITerm A]]
        incr delayed
      }
      puts [format "Delayed %s by %d buffers: registers at %.1f to %.1f ps, mean %.1f ps" $name $count \
        [dict get $earliest $name] $late $mean]
      continue
    }
    if {[dict exists $children $name]} {
      lappend pending {*}[dict get $children $name]
    }
  }
  puts "Clock delay buffers for early subtrees: $delayed"
}

# Registers on the top's functional port paths must lie within the port-skew window of the mean. A leaf whose
# port registers reach the clock more than window ps early gets delay buffers ahead of its driver,
# one for each step of delay it lacks.
# Leaves of input-port registers are held to input_lead ps ahead of the mean.
proc delay_early_port_leaves {port_patterns window delay_buffer step scene {input_lead 0}} {
  set block [ord::get_db_block]
  sta::find_timing
  set mean [mean_clock_arrival clk $scene]
  set pins {}
  set inputs [get_ports -quiet $port_patterns -filter "direction == input"]
  set outputs [get_ports -quiet $port_patterns -filter "direction == output"]
  set input_leaves [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend pins $pin
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 1} {
      set clock_pin [[sta::sta_to_db_inst $cells] findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} { dict set input_leaves [[$clock_pin getNet] getName] 1 }
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] { lappend pins $pin }
  set leaves [dict create]
  foreach pin $pins {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] != 1} continue
    set inst [sta::sta_to_db_inst $cells]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$clock_pin getName]] vertices] 0] rise 1]
    if {![dict exists $times clk $scene]} continue
    dict set leaves [[$clock_pin getNet] getName] [$inst getName] [sta::time_sta_ui [dict get $times clk $scene]]
  }
  set delayed 0
  dict for {name registers} $leaves {
    set times [dict values $registers]
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set reference [expr {[dict exists $input_leaves $name] ? $mean - $input_lead : $mean}]
    if {$leaf_mean >= $reference - $window} continue
    set count [expr {int(round(($reference - $leaf_mean) / $step))}]
    # The delay goes ahead of the leaf's driver, which keeps driving the sinks.
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm CLK]
    } else {
      set input [[$driver getInst] getFirstInput]
    }
    set net [$input getNet]
    set loads [list $input]
    lassign [$input getAvgXY] found x y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set inserted [clock_buffer_ahead $net $loads $delay_buffer $x $y clock_port_early_$delayed]
      set loads [list [$inserted findITerm A]]
      incr delayed
    }
  }
  puts [format "Clock delay buffers for early port leaves: %d, mean %.1f ps" $delayed $mean]
}

# Registers that capture the input ports take the clock up to lead ps ahead of the mean, inside
# the port-skew window, since the inputs' minimum delay of 0 and the derates on both clock paths
# leave their hold short. A leaf whose input-port registers are later than that takes its driver's
# input from a net further up the tree, as far as the arrivals and reach allow. Gated leaves keep
# their gate's timing and are not moved.
proc advance_input_port_leaves {port_patterns lead tolerance reach scene} {
  set block [ord::get_db_block]
  sta::find_timing
  set mean [mean_clock_arrival clk $scene]
  set target [expr {$mean - $lead}]
  set reach_dbu [ord::microns_to_dbu $reach]
  set inputs [get_ports -quiet $port_patterns -filter "direction == input"]
  set leaves [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] != 1} continue
    set inst [sta::sta_to_db_inst $cells]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$clock_pin getName]] vertices] 0] rise 1]
    if {![dict exists $times clk $scene]} continue
    dict set leaves [[$clock_pin getNet] getName] [$inst getName] [sta::time_sta_ui [dict get $times clk $scene]]
  }
  set moved 0
  set gained 0.0
  dict for {name registers} $leaves {
    set times [dict values $registers]
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set wanted [expr {$leaf_mean - $target}]
    if {$wanted <= $tolerance} continue
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set input [[$driver getInst] getFirstInput]
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set here [get_property [get_pins [$input getName]] arrival_max_rise]
    # Walk up through buffers and keep the highest net that does not overshoot
    set best NULL
    set best_gain 0.0
    set upper [$input getNet]
    for {set level 0} {$level < 12} {incr level} {
      set upper_driver NULL
      foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal]} { set upper_driver $iterm }
      }
      if {$upper_driver eq "NULL" || ![regexp {^BUF} [[[$upper_driver getInst] getMaster] getName]]} break
      set upper_input [[$upper_driver getInst] getFirstInput]
      set candidate [$upper_input getNet]
      if {$candidate eq "NULL"} break
      lassign [[$upper_driver getInst] getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach_dbu} break
      set gain [expr {$here - [get_property [get_pins [$upper_input getName]] arrival_max_rise]}]
      if {$gain > $wanted + $tolerance} break
      set best $candidate
      set best_gain $gain
      set upper $candidate
    }
    if {$best eq "NULL"} continue
    $input disconnect
    $input connect $best
    incr moved
    set gained [expr {$gained + $best_gain}]
  }
  puts [format "Input-port leaves moved up the tree: %d, %.1f ps earlier on average, target %.1f ps" \
    $moved [expr {$moved ? $gained / $moved : 0.0}] $target]
}
