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

# Subtrees whose registers all reach the clock well ahead of the mean, such
# as those that the tree builder gave to fenced bus stages, get delay buffers
# at their root net, one for each step of delay they lack. Only the highest
# such net of a branch is delayed.
proc delay_early_subtrees {window delay_buffer step scene {roots {}}} {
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

  # Latest register below each net of the tree, from the roots down
  if {![llength $roots]} {
    set roots [list [[[$block findBTerm clk] getNet] getName]]
  }
  set order $roots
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
  set pending $roots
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
        set inserted [clock_buffer_ahead $net $loads $delay_buffer $x $y clock_early_[incr ::clock_delay_serial]]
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
      set inserted [clock_buffer_ahead $net $loads $delay_buffer $x $y clock_port_early_[incr ::clock_delay_serial]]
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

# TRUNK AND TAPS
# The clock runs from its pin down channel 2 to the spine centre and from there along the spine on
# one line of repeaters to each tap: one at each partition column's centre and one in each edge
# column. Delay buffers ahead of the nearer taps make up the shorter lines. A tap drives its
# column's partition clk pins and the root of the top registers nearest to it, whose tree the tree
# builder then builds.
set ::clock_delay_serial 0

proc spine_centre_y {} {
  set south {}
  set north {}
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} { lappend south [$box yMax] } else { lappend north [$box yMin] }
  }
  return [expr {([tcl::mathfunc::max {*}$south] + [tcl::mathfunc::min {*}$north]) / 2}]
}

# Tap positions: the x of each column's partition clk pins, and the spine's ends next to the edge
# columns, which are too full for the tap's buffers
proc clock_tap_xs {detached} {
  set block [ord::get_db_block]
  set xs {}
  set west {}
  set east {}
  foreach entry $detached {
    set inst [[lindex $entry 0] getInst]
    lassign [[lindex $entry 0] getAvgXY] found x y
    if {[lsearch $xs $x] < 0} { lappend xs $x }
    lappend west [[$inst getBBox] xMin]
    lappend east [[$inst getBBox] xMax]
  }
  set inset [ord::microns_to_dbu 8.0]
  lappend xs [expr {[tcl::mathfunc::min {*}$west] + $inset}]
  lappend xs [expr {[tcl::mathfunc::max {*}$east] - $inset}]
  return [lsort -integer $xs]
}

# Repeaters from x0 y0 to x1 y1, count of them evenly spaced, the last at x1 y1; returns the last one
proc clock_line {net x0 y0 x1 y1 count master name} {
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {round($x0 + ($x1 - $x0) * double($index) / $count)}]
    set y [expr {round($y0 + ($y1 - $y0) * double($index) / $count)}]
    set buffer [clock_buffer_ahead $net {} $master $x $y ${name}_$index]
    set net [[$buffer findITerm Y] getNet]
  }
  return $buffer
}

# Builds the trunk for port_name and returns, for each tap, a dict of its buffer, the net of its
# register root and the partition clock pins that it drives
proc build_clock_trunk {port_name detached master step} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set moved_gates 0
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      $iterm disconnect
    }
  }

  # Pin to spine centre
  lassign [[$block findBTerm $port_name] getFirstPinLocation] found pin_x pin_y
  set die [$block getDieArea]
  set pin_y [expr {min($pin_y, [$die yMax] - 2000)}]
  set centre_y [spine_centre_y]
  set drop_stages [expr {max(1, int(ceil([ord::dbu_to_microns [expr {$pin_y - $centre_y}]] / $step)))}]
  set pin_buffer [clock_buffer_ahead $port_net {} $master $pin_x $pin_y clock_${port_name}_pin]
  set centre [clock_line [[$pin_buffer findITerm Y] getNet] $pin_x $pin_y $pin_x $centre_y $drop_stages \
    $master clock_${port_name}_drop]
  set centre_net [[$centre findITerm Y] getNet]

  # One line to each tap, with a repeater every step um
  set tap_xs [clock_tap_xs $detached]
  set taps {}
  set index 0
  set stage_counts {}
  foreach x $tap_xs {
    set stages [expr {max(1, int(ceil([ord::dbu_to_microns [expr {abs($x - $pin_x)}]] / $step)))}]
    lappend stage_counts $stages
    set tap [clock_line $centre_net $pin_x $centre_y $x $centre_y $stages $master clock_tap${index}_line]
    set tap_net [[$tap findITerm Y] getNet]
    set pins {}
    foreach entry $detached {
      lassign [[lindex $entry 0] getAvgXY] found pin_x_part pin_y_part
      if {$pin_x_part == $x} {
        lappend pins [lindex $entry 0]
      }
    }
    # The partitions have a driver of their own, so that delay buffers ahead of it leave their pins'
    # slew as it is.
    set partition_driver {}
    if {[llength $pins]} {
      set partition_driver [clock_buffer_ahead $tap_net $pins $master $x $centre_y clock_tap${index}_partitions]
    }
    set root [clock_buffer_ahead $tap_net {} $master $x $centre_y clock_tap${index}_registers]
    lappend taps [dict create x $x buffer $tap net $tap_net root [[$root findITerm Y] getNet] partitions $pins \
      partition_driver $partition_driver]
    incr index
  }

  # A top sink over a partition column joins that column's tap, so that the spine registers at
  # the partitions' ports share the clock with the partitions down to the tap. The east edge tap
  # stands over column 3, and by distance alone it took the spine registers east of x 643 um,
  # which came up to 124 ps after the mean at SS in flat timing (run 21). Other sinks join the
  # tap nearest to them in x. A clock gate counts at the centre of its registers and moves there,
  # since placement left some gates far from them (the fill serializer's beat gate lay 200 um from
  # its registers in the west column). The east port gates stay where placement held them, at the
  # spine's east end beside their ports, and join the tap nearest to them there: by the column rule
  # or by their registers' centre (x 643 um, under 1 um nearer column 3's tap) they took column 3's
  # register root, which lay up to 147 um to their west, and the ray gate's clock pin read up to
  # 435 ps of slew (run 34's first and second starts).
  set east_gates $::east_port_gates
  set column_taps {}
  foreach tap $taps {
    foreach pin [dict get $tap partitions] {
      set box [[$pin getInst] getBBox]
      lappend column_taps [list [$box xMin] [$box xMax] $tap]
    }
  }
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $east_gates [$inst getName]] < 0} {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $registers]} {
        set sum_x 0
        set sum_y 0
        foreach register $registers {
          lassign [$register getAvgXY] found register_x register_y
          incr sum_x $register_x
          incr sum_y $register_y
        }
        set x [expr {$sum_x / [llength $registers]}]
        set y [expr {$sum_y / [llength $registers]}]
        lassign [$inst getLocation] gate_x gate_y
        if {abs($gate_x - $x) + abs($gate_y - $y) > [ord::microns_to_dbu 20.0]} {
          $inst setLocation $x $y
          incr moved_gates
        }
      }
    }
    set best {}
    foreach column $column_taps {
      if {[lsearch -exact $east_gates [$inst getName]] >= 0} break
      if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
        set best [lindex $column 2]
        break
      }
    }
    if {$best eq {}} {
      foreach tap $taps {
        set distance [expr {abs([dict get $tap x] - $x)}]
        if {$best eq {} || $distance < $best_distance} {
          set best $tap
          set best_distance $distance
        }
      }
    }
    $iterm connect [dict get $best root]
  }
  puts "Clock gates moved to the centre of their registers: $moved_gates"
  puts "Clock trunk: $drop_stages stages from the pin to the spine centre, [join $stage_counts {, }] to the taps"
  return $taps
}

# Nets of the top's trees for the tree builder: each tap's register root, every gated clock and the
# APB clock's own
proc tree_nets {taps other_ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach tap $taps { lappend nets [[dict get $tap root] getName] }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} { lappend nets [$output getName] }
  }
  foreach port $other_ports { lappend nets [[[$block findBTerm $port] getNet] getName] }
  return $nets
}

# Registers reached from a net through clock buffers, inverters and gates
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_arrival_ps {iterm scene} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName]] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $scene]]
}

# Delay buffers at the input of each tap that is reached early, so that all taps are reached together
proc balance_taps {taps delay_buffer step scene} {
  set inserted 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set arrivals {}
    foreach tap $taps {
      lappend arrivals [pin_arrival_ps [[dict get $tap buffer] findITerm Y] $scene]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set changed 0
    foreach tap $taps arrival $arrivals {
      set count [expr {min(1, int(($latest - $arrival) / $step + 0.25))}]
      if {$count <= 0} continue
      set input [[dict get $tap buffer] findITerm A]
      lassign [[dict get $tap buffer] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set buffer [clock_buffer_ahead [$input getNet] [list $input] $delay_buffer $x $y clock_tap_delay_[incr ::clock_delay_serial]]
        set input [$buffer findITerm A]
        incr inserted
      }
      set changed 1
    }
    if {!$changed} break
  }
  puts [format "Taps balanced with %d delay buffers: tap outputs at %s ps" $inserted \
    [join [lmap value $arrivals {format %.1f $value}] " "]]
}

# Each tap's top registers are brought to the latest tap's mean by delay buffers at their root, so
# that registers in different columns, the port registers of the edge columns among them, meet the
# same mean.
proc equalize_tap_registers {taps delay_buffer step scene} {
  set inserted 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set means {}
    foreach tap $taps {
      set pins [registers_below [dict get $tap root]]
      set sum 0.0
      foreach pin $pins { set sum [expr {$sum + [pin_arrival_ps $pin $scene]}] }
      lappend means [expr {$sum / [llength $pins]}]
    }
    set latest [tcl::mathfunc::max {*}$means]
    set changed 0
    foreach tap $taps mean $means {
      set count [expr {min(1, int(($latest - $mean) / $step + 0.25))}]
      if {$count <= 0} continue
      set net [dict get $tap root]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      lassign [[dict get $tap buffer] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set buffer [clock_buffer_ahead $net $loads $delay_buffer $x $y clock_register_delay_[incr ::clock_delay_serial]]
        set loads [list [$buffer findITerm A]]
        incr inserted
      }
      set changed 1
    }
    if {!$changed} break
  }
  puts [format "Tap registers equalized with %d delay buffers: means %s ps" $inserted \
    [join [lmap value $means {format %.1f $value}] " "]]
}

# Each tap's partitions are balanced to its top registers: a partition's registers come insertion ps
# after its clk pin, and they should meet the tap's register mean plus bias. Where they would come
# late, the tap's registers get delay buffers at their root, and where they would come early, the
# partitions get them ahead of their clk pins. The edge columns have no partition, and their
# registers are brought to the mean of all. With rounds 0 it only reports, and with partitions_only
# only the partitions move.
proc balance_tap_registers {taps insertion bias delay_buffer step scene {rounds 8} {partitions_only 0}} {
  set inserted 0
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set means {}
    set total 0.0
    set count_all 0
    foreach tap $taps {
      set sum 0.0
      set pins [registers_below [dict get $tap root]]
      foreach pin $pins { set sum [expr {$sum + [pin_arrival_ps $pin $scene]}] }
      lappend means [expr {$sum / [llength $pins]}] [llength $pins]
      set total [expr {$total + $sum}]
      incr count_all [llength $pins]
    }
    set mean_all [expr {$total / $count_all}]
    set changed 0
    set lines {}
    foreach tap $taps {mean registers} $means {
      set partitions [dict get $tap partitions]
      if {[llength $partitions]} {
        set arrivals [lmap pin $partitions {pin_arrival_ps $pin $scene}]
        set pin_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set partition_registers [expr {$pin_arrival + $insertion}]
        set count [expr {min(1, int(floor(($mean + $bias - $partition_registers) / $step)))}]
        lappend lines [format "tap at x %.1f um: %d top registers at %.1f ps, partition clk pins at %.1f ps, partition registers at %.1f ps" \
          [ord::dbu_to_microns [dict get $tap x]] $registers $mean $pin_arrival $partition_registers]
      } else {
        set count [expr {int(round(($mean - $mean_all) / $step))}]
        lappend lines [format "tap at x %.1f um: %d top registers at %.1f ps, mean of all %.1f ps" \
          [ord::dbu_to_microns [dict get $tap x]] $registers $mean $mean_all]
        if {$count > 0} { set count 0 }
      }
      if {$round == $rounds || ($partitions_only && $count < 0)} { set count 0 }
      lassign [[dict get $tap buffer] getLocation] x y
      if {$count > 0} {
        set loads [list [[dict get $tap partition_driver] findITerm A]]
        for {set index 0} {$index < $count} {incr index} {
          set buffer [clock_buffer_ahead [[lindex $loads 0] getNet] $loads $delay_buffer $x $y \
            clock_partition_delay_[incr ::clock_delay_serial]]
          set loads [list [$buffer findITerm A]]
          incr inserted
        }
        set changed 1
      } elseif {$count < 0} {
        set net [dict get $tap root]
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        for {set index 0} {$index < -$count} {incr index} {
          set buffer [clock_buffer_ahead $net $loads $delay_buffer $x $y \
            clock_register_delay_[incr ::clock_delay_serial]]
          set loads [list [$buffer findITerm A]]
          incr inserted
        }
        set changed 1
      }
    }
    if {!$changed} break
  }
  puts "Taps balanced to their partitions with $inserted delay buffers"
  foreach line $lines { puts "  $line" }
  return $lines
}

# Spread of the port registers about the mean of all registers
proc port_register_spread {port_patterns window scene} {
  sta::find_timing
  set mean [mean_clock_arrival clk $scene]
  set inputs [get_ports -quiet $port_patterns -filter "direction == input"]
  set outputs [get_ports -quiet $port_patterns -filter "direction == output"]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
  set registers [dict create]
  foreach pin $pins {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] != 1} continue
    set inst [sta::sta_to_db_inst $cells]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set times [::clock_arrival::at_vertex [lindex [[get_pins [[$inst findITerm CLK] getName]] vertices] 0] rise 1]
    if {![dict exists $times clk $scene]} continue
    dict set registers [$inst getName] [sta::time_sta_ui [dict get $times clk $scene]]
  }
  set times [dict values $registers]
  set outside 0
  set latest {}
  foreach name [dict keys $registers] {
    set time [dict get $registers $name]
    if {abs($time - $mean) > $window} { incr outside }
    if {$latest eq {} || abs($time - $mean) > abs([lindex $latest 1] - $mean)} { set latest [list $name $time] }
  }
  return [format "%s: %d port registers from %.1f to %.1f ps, mean of all registers %.1f ps, %d outside %.0f ps, worst %s" \
    $scene [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $outside $window \
    [lindex $latest 0]]
}

# A clock gate or a leaf whose registers come more than window ps after the mean takes its clock
# from a net further up its tap's tree, as far as the arrivals allow without bringing any of its
# registers more than window ps ahead of the mean, and a leaf as far as reach allows too. Gates go first, since
# a gate moved up takes its leaves with it. Nothing moves above a tap's register root.
proc advance_late_subtrees {taps window tolerance reach scene} {
  set block [ord::get_db_block]
  set roots [lmap tap $taps {dict get $tap root}]
  set reach_dbu [ord::microns_to_dbu $reach]
  set moved 0
  foreach kind {gate leaf} {
    sta::find_timing
    set mean [mean_clock_arrival clk $scene]
    set candidates {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$kind eq "gate"} {
        if {![string match ICG* $master]} continue
        set input [$inst findITerm CLK]
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if {![regexp {^BUF} $master] || ![string match clkbuf* [$inst getName]]} continue
        set input [$inst findITerm A]
        set output [[$inst findITerm Y] getNet]
      }
      if {$output eq "NULL" || [$input getNet] eq "NULL"} continue
      lappend candidates [list $inst $input $output]
    }
    foreach candidate $candidates {
      lassign $candidate inst input output
      if {$kind eq "leaf"} {
        set flops 0
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr flops }
        }
        if {$flops == 0} continue
      }
      set pins [registers_below $output]
      if {![llength $pins]} continue
      set sum 0.0
      set count 0
      set earliest {}
      foreach pin $pins {
        if {[catch {pin_arrival_ps $pin $scene} time]} continue
        set sum [expr {$sum + $time}]
        incr count
        if {$earliest eq {} || $time < $earliest} { set earliest $time }
      }
      if {$count == 0} continue
      set wanted [expr {$sum / $count - $mean}]
      if {$wanted <= $window} continue
      # No register below it may come more than window ps ahead of the mean
      set allowed [expr {min($wanted + $tolerance, $earliest - $mean + $window)}]
      if {$allowed <= 0} continue
      set here [pin_arrival_ps $input $scene]
      lassign [$inst getLocation] gate_x gate_y
      set best NULL
      set upper [$input getNet]
      for {set level 0} {$level < 12} {incr level} {
        if {[lsearch -exact $roots $upper] >= 0} break
        set driver NULL
        foreach iterm [$upper getITerms] {
          if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set driver_input [[$driver getInst] getFirstInput]
        set candidate_net [$driver_input getNet]
        if {$candidate_net eq "NULL"} break
        lassign [[$driver getInst] getLocation] x y
        if {$kind eq "leaf" && abs($x - $gate_x) + abs($y - $gate_y) > $reach_dbu} break
        set gain [expr {$here - [pin_arrival_ps $driver_input $scene]}]
        if {$gain > $allowed} break
        set best $candidate_net
        set upper $candidate_net
      }
      if {$best eq "NULL"} continue
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  puts "Late gates and leaves moved up the tree: $moved"
}
