# The tree builder gives memories and partitions a tree of their own, which
# reached them well ahead of the registers. Their clock pins are taken off
# the clock before the tree is built and joined to the tree after, a memory
# to the register tree and a partition to a tap of its own.
proc detach_block_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net eq "NULL" || ([$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "clk")} {
        continue
      }
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "Detached [llength $detached] block clock pins"
  return $detached
}

# Each detached pin joins the leaf net of its own clock whose driver lies
# nearest to it. A leaf net drives flip-flop clock pins, not clock gates,
# and is reached from the source net through the tree's buffers and
# inverters alone.
proc attach_block_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry iterm source_name
    set leaves [clock_leaf_nets [$block findNet $source_name]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_distance {}
    foreach {net driver} $leaves {
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "Clock pin %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

proc clock_leaf_nets {source} {
  set leaves {}
  set pending [list $source]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set driver NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(DFF|SDF)} [$master getName]]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CLKBUF)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$registers > 0 && $driver ne "NULL"} {
      lappend leaves $net $driver
    }
  }
  if {[llength $leaves] == 0} {
    error "no register leaf below clock net [$source getName]"
  }
  return $leaves
}

# Insertion delay at the registers' mean and skew of the main clock, one
# line a scene
proc report_clock_insertion {scenes report_file} {
  set output [open $report_file w]
  foreach scene $scenes {
    puts $output [format "%s mean_insertion_ps %.1f" $scene [mean_clock_arrival clk $scene]]
  }
  close $output
  report_clock_skew -setup -digits 1 >> $report_file
  report_clock_skew -hold -digits 1 >> $report_file
  report_clock_latency -digits 1 >> $report_file
}

# The partitions' clk pins get a trunk of their own from the clock pin, so
# that delay can go ahead of it or of the register tree alone. It runs down
# to the spine centre, splits to the middle of each half of the spine, and
# ends in a tap at each column that drives both of its partitions.
proc attach_partition_clocks {detached trunk_buffer tap_buffer} {
  set block [ord::get_db_block]
  set pins {}
  foreach entry $detached {
    lassign $entry iterm source_name
    $iterm connect [$block findNet $source_name]
    regexp {u_part([0-9]+)} [[$iterm getInst] getName] -> index
    dict lappend pins [expr {$index % 4}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }

  # Trunk points
  set spine_y [expr {([[[$block findInst u_part0] getBBox] yMax] + [[[$block findInst u_part4] getBBox] yMin]) / 2}]
  foreach column {0 1 2 3} {
    set box [[$block findInst u_part$column] getBBox]
    set column_x($column) [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set west_x [expr {($column_x(0) + $column_x(1)) / 2}]
  set east_x [expr {($column_x(2) + $column_x(3)) / 2}]
  set centre_x [expr {($west_x + $east_x) / 2}]
  lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y

  set all_pins [concat {*}[dict values $pins]]
  set net [trunk_buffer $source_name $all_pins $trunk_buffer $pin_x $pin_y clock_partition_root]
  set net [trunk_buffer $net $all_pins $trunk_buffer $centre_x $spine_y clock_partition_centre]
  set west_net [trunk_buffer $net [concat [dict get $pins 0] [dict get $pins 1]] $trunk_buffer \
    $west_x $spine_y clock_partition_west]
  set east_net [trunk_buffer $net [concat [dict get $pins 2] [dict get $pins 3]] $trunk_buffer \
    $east_x $spine_y clock_partition_east]
  foreach column {0 1 2 3} {
    trunk_buffer [expr {$column < 2 ? $west_net : $east_net}] [dict get $pins $column] $tap_buffer \
      $column_x($column) $spine_y clock_partition_tap$column
  }
  puts "Partition clock pins: [llength $all_pins] on four taps"
}

# A trunk buffer at x, y (database units) on net, driving the given pins;
# returns the name of the net that it drives
proc trunk_buffer {net pins master x y name} {
  set block [ord::get_db_block]
  set buffer [insert_buffer -net $net -load_pins [get_pins $pins] -buffer_cell $master \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setPlacementStatus PLACED
  return [[[$buffer findITerm Y] getNet] getName]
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

# The partitions' registers lie the partition's own insertion delay behind
# their clk pins. Delay buffers go ahead of the top's tree or ahead of the
# partitions' trunk, one at a time, until the partitions' mean lies within
# half a buffer of the top's mean plus the bias.
proc balance_partition_clocks {partition_insertion bias delay_buffer max_buffers scene} {
  set block [ord::get_db_block]
  set top_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    lappend top_pins $pin
  }
  set partition_pins [get_pins u_part*/clk]
  set root_name [[[$block findBTerm clk] getNet] getName]
  set inserted 0
  set step 15.0
  set last_offset {}
  for {set round 0} {$round <= $max_buffers} {incr round} {
    sta::find_timing
    set top_mean [mean_pin_arrival $top_pins $scene]
    set partition_mean [expr {[mean_pin_arrival $partition_pins $scene] + $partition_insertion}]
    set offset [expr {$partition_mean - $top_mean - $bias}]
    puts [format "Clock balance round %d: top %.1f ps, partitions %.1f ps" $round $top_mean $partition_mean]
    if {$last_offset ne {}} {
      set step [expr {abs($last_offset - $offset)}]
      if {$offset * $last_offset < 0} {
        break
      }
    }
    if {abs($offset) <= $step / 2} {
      break
    }
    if {$round == $max_buffers} {
      error [format "partition and top clocks still %.1f ps apart after %d delay buffers" $offset $round]
    }
    set loads {}
    foreach iterm [[$block findNet $root_name] getITerms] {
      if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} {
        continue
      }
      set tap [string match clock_partition_* [[$iterm getInst] getName]]
      if {($offset > 0) != $tap} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $loads] == 0} {
      break
    }
    set first [lindex $loads 0]
    lassign [[[$block findInst [lindex [split $first /] 0]] findITerm [lindex [split $first /] 1]] getAvgXY] \
      found x y
    set name [expr {$offset > 0 ? "clock_delay_$round" : "clock_partition_delay_$round"}]
    insert_buffer -net $root_name -load_pins [get_pins $loads] -buffer_cell $delay_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    incr inserted
    set last_offset $offset
  }
  puts "Clock delay buffers: $inserted"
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

# A clock buffer at x, y (database units) between net and the given loads
proc clock_buffer_ahead {net loads master_name x y name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# GATED BRANCHES
# The tree builder puts two or three buffer levels under every clock gate, even one of eight flops,
# and the gated flops then reach the clock one gate and two buffers after the free ones. A gate of
# few flops drives them itself, sized to their number, and every gate's clock pin moves up the tree
# by one level for each level below it, so that gated and free flops are equally deep.
proc gate_subtree {net} {
  set buffers {}
  set sinks {}
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match clkbuf* $name] || [string match clkload* $name]} {
          lappend buffers $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $next]} { incr depth }
    set level $next
  }
  return [list $buffers $sinks $depth]
}

proc collapse_gate_trees {max_sinks gate_sizes} {
  set block [ord::get_db_block]
  set gates {}
  set collapsed 0
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    lassign [gate_subtree $output] buffers sinks depth
    if {[llength $sinks] > $max_sinks} {
      lappend gates [list $inst $depth]
      continue
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne $output} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach {limit size} $gate_sizes {
      if {[llength $sinks] <= $limit} break
    }
    regsub {ICGx[0-9p]+(DC)?_} [$master getName] "${size}_" new_name
    set new_master [[ord::get_db] findMaster $new_name]
    if {$new_master eq "NULL"} { error "collapse_gate_trees: no master $new_name" }
    $inst swapMaster $new_master
    lappend gates [list $inst 0]
    incr collapsed
  }
  puts "Collapsed the trees of $collapsed clock gates, $removed buffers removed"
  return $gates
}

# Where gate_lift_reach is set, a gate moves only onto a net whose driver lies within that many um
# of it, since a long wire to a far gate costs more than the level it saves.
proc lift_gates {gates} {
  global gate_lift_reach
  set reach [expr {[info exists gate_lift_reach] ? [ord::microns_to_dbu $gate_lift_reach] : 1e12}]
  set lifted 0
  foreach entry $gates {
    lassign $entry inst depth
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] gate_x gate_y
    for {set level 0} {$level <= $depth} {incr level} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
      set upper [[[$driver getInst] getFirstInput] getNet]
      set upper_driver NULL
      foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal]} { set upper_driver $iterm }
      }
      if {$upper_driver eq "NULL"} break
      lassign [[$upper_driver getInst] getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} break
      set net $upper
    }
    if {$net ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $net
      incr lifted
    }
  }
  puts "Moved the clock pins of $lifted clock gates up the tree"
}

# Gates of neighbouring slots all move onto the same few nets. The gates on a net are split into
# groups of at most max_gates, and each group gets a copy of the net's driver, fed from the same net.
proc split_gate_loads {max_gates} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set copies 0
  dict for {name gates} $nets {
    if {[llength $gates] <= $max_gates} continue
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set source [[[$driver getInst] getFirstInput] getNet]
    set master [[[$driver getInst] getMaster] getName]
    set keyed {}
    foreach iterm $gates {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $keyed] + $max_gates - 1) / $max_gates}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {([llength $keyed] + $columns - 1) / $columns}]
    for {set column 0} {$column < $columns} {incr column} {
      set strip [lsort -integer -index 1 [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set start 0} {$start < [llength $strip]} {incr start $max_gates} {
        set group [lrange $strip $start [expr {$start + $max_gates - 1}]]
        set sum_x 0
        set sum_y 0
        set loads {}
        foreach entry $group {
          lassign $entry x y iterm
          incr sum_x $x
          incr sum_y $y
          lappend loads $iterm
        }
        set count [llength $group]
        clock_buffer_ahead $source $loads $master [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
          "clkbuf_gates_${copies}"
        incr copies
      }
    }
  }
  puts "Split the clock gates' nets with $copies driver copies"
}

# TOP CLOCK TAPS
# A tap stands at each partition column and at each edge column, at the spine's height, and every
# register of the clock is moved to the tap nearest to it along the spine, so that a spine register
# beside a partition shares the partition's tap. Returns the taps as name, x, net and buffer.
proc build_clock_taps {trunk_buffer tap_buffer} {
  set block [ord::get_db_block]
  set spine_y [expr {([[[$block findInst u_part0] getBBox] yMax] + [[[$block findInst u_part4] getBBox] yMin]) / 2}]
  set die [$block getDieArea]
  set column_x {}
  foreach column {0 1 2 3} {
    set box [[$block findInst u_part$column] getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set west_edge [expr {[[[$block findInst u_part0] getBBox] xMin] / 2}]
  set east_edge [expr {([[[$block findInst u_part3] getBBox] xMax] + [$die xMax]) / 2}]
  set tap_x [list $west_edge {*}$column_x $east_edge]
  set names {edge_west column0 column1 column2 column3 edge_east}

  set clock_port [$block findBTerm clk]
  set root_net [$clock_port getNet]
  lassign [$clock_port getFirstPinLocation] found pin_x pin_y
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 2]) / 2}]
  set east_x [expr {([lindex $tap_x 3] + [lindex $tap_x 5]) / 2}]

  # Taps, driven from the clock pin until the trunk is built
  set taps {}
  foreach name $names x $tap_x {
    set tap [clock_buffer_ahead $root_net {} $tap_buffer $x $spine_y clock_tap_$name]
    [$tap findITerm A] connect $root_net
    $tap setPlacementStatus FIRM
    lappend taps [list $name $x [[$tap findITerm Y] getNet] $tap]
  }
  set counts [dict create]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach entry $taps {
      set distance [expr {abs($x - [lindex $entry 1])}]
      if {$best eq {} || $distance < $best_distance} {
        set best $entry
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 2]
    dict incr counts [lindex $best 0]
  }
  foreach entry $taps {
    set name [lindex $entry 0]
    puts [format "Clock tap %-10s at x %.1f um: %d sinks" $name [ord::dbu_to_microns [lindex $entry 1]] \
      [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
  }
  return $taps
}

# The trunk runs from the clock pin down to the spine centre, splits into a west and an east half
# and goes on to the taps where the tree builder left them. It is built after the trees, which
# would otherwise buffer it again.
proc build_clock_trunk {taps trunk_buffer} {
  set block [ord::get_db_block]
  set clock_port [$block findBTerm clk]
  set root_net [$clock_port getNet]
  lassign [$clock_port getFirstPinLocation] found pin_x pin_y
  set spine_y [expr {([[[$block findInst u_part0] getBBox] yMax] + [[[$block findInst u_part4] getBBox] yMin]) / 2}]
  set west_x [expr {([lindex $taps 0 1] + [lindex $taps 2 1]) / 2}]
  set east_x [expr {([lindex $taps 3 1] + [lindex $taps 5 1]) / 2}]
  foreach entry $taps { [[lindex $entry 3] findITerm A] disconnect }
  set root [clock_buffer_ahead $root_net {} $trunk_buffer $pin_x [expr {$pin_y - 2000}] clock_trunk_root]
  [$root findITerm A] connect $root_net
  set net [[$root findITerm Y] getNet]
  set centre_net [clock_repeaters $net $pin_x [expr {$pin_y - 2000}] $pin_x $spine_y $trunk_buffer clock_trunk_centre]
  set half_net(west) [clock_repeaters $centre_net $pin_x $spine_y $west_x $spine_y $trunk_buffer clock_trunk_west]
  set half_net(east) [clock_repeaters $centre_net $pin_x $spine_y $east_x $spine_y $trunk_buffer clock_trunk_east]
  foreach entry $taps {
    lassign $entry name x net tap
    set half [expr {$x < $pin_x ? "west" : "east"}]
    set half_x [expr {$half eq "west" ? $west_x : $east_x}]
    lassign [$tap getLocation] tap_x tap_y
    set end [clock_repeaters $half_net($half) $half_x $spine_y $tap_x $spine_y $trunk_buffer clock_tap_${name}_trunk]
    [$tap findITerm A] connect $end
  }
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

# Nets behind clock gates, which the tree builder builds only when they are listed. They are renamed
# first, since the tree builder finds no listed net whose name holds escaped brackets.
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net eq "NULL"} continue
      set name "gated_clock_[llength $nets]"
      $net rename $name
      lappend nets $name
    }
  }
  return $nets
}

# Each partition's clk pin joins the tap of its column.
proc attach_partition_taps {detached taps} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry iterm source_name
    regexp {u_part([0-9]+)} [[$iterm getInst] getName] -> index
    set tap [lindex $taps [expr {1 + $index % 4}]]
    $iterm connect [lindex $tap 2]
  }
  puts "Partition clock pins: [llength $detached] on four column taps"
}

# At each column tap the partitions' registers, at their pins' arrival plus the partition's own
# insertion, and the top's registers on the tap are brought within half a delay buffer of each
# other, the partitions the bias later. The delay goes between the tap and the side that is early.
proc balance_column_taps {taps partition_insertion bias delay_buffer max_buffers scene} {
  set total 0
  foreach entry [lrange $taps 1 4] {
    lassign $entry name x tap_net
    set partition_loads {}
    set tree_loads {}
    foreach iterm [$tap_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend partition_loads $iterm } else { lappend tree_loads $iterm }
    }
    set last_offset {}
    set step 15.0
    for {set round 0} {$round <= $max_buffers} {incr round} {
      sta::find_timing
      set partition_mean [expr {[mean_plain_arrival [db_pins [tap_partition_pins $tap_net]]] + $partition_insertion}]
      set top_mean [mean_pin_arrival [db_pins [tap_register_pins $tap_net]] $scene]
      set offset [expr {$partition_mean - $top_mean - $bias}]
      puts [format "Tap %s round %d: top %.1f ps, partitions %.1f ps" $name $round $top_mean $partition_mean]
      if {$last_offset ne {}} {
        set step [expr {abs($last_offset - $offset)}]
        if {$offset * $last_offset < 0} break
      }
      if {abs($offset) <= $step / 2 || $round == $max_buffers} break
      set early [expr {$offset > 0 ? "tree" : "partition"}]
      set loads [expr {$early eq "tree" ? $tree_loads : $partition_loads}]
      set net [[lindex $loads 0] getNet]
      lassign [[lindex $loads 0] getAvgXY] found load_x load_y
      set buffer [clock_buffer_ahead $net $loads $delay_buffer $load_x $load_y clock_tap_${name}_delay_$round]
      if {$early eq "tree"} { set tree_loads [list [$buffer findITerm A]] } else { set partition_loads [list [$buffer findITerm A]] }
      incr total
      set last_offset $offset
    }
  }
  puts "Column tap delay buffers: $total"
}

# The clock arrival at a partition's clk pin counts the view's own clock tree path in, so the pins
# are read by their plain arrival and the partition's mean insertion is added to that.
proc mean_plain_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

proc db_pins {iterms} {
  return [lmap iterm $iterms {get_pins [$iterm getName]}]
}

# Register clock pins below a net, through buffers, inverters and gates, not into partitions
proc tap_register_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $pins
}

proc tap_partition_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend pins $iterm
      } elseif {[string match clock_tap_* [[$iterm getInst] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $pins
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

# A clock buffer or gate whose output slew exceeds limit ps at the slow scene takes the next size
# up, for the typical corner's limit on clock pins, which is tighter than the Liberty limit that
# repair works to.
proc strengthen_clock_drivers {limit upsize} {
  set strengthened 0
  for {set round 0} {$round < 3} {incr round} {
    set before $strengthened
    strengthen_clock_round $limit $upsize strengthened
    estimate_parasitics -placement
    if {$strengthened == $before} break
  }
  puts "Clock drivers strengthened: $strengthened"
}

proc strengthen_clock_round {limit upsize count_name} {
  upvar $count_name strengthened
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match ICG* $master_name] && ![regexp {^(clkbuf|clock_|clkload)} [$inst getName]]} continue
    if {![regexp {^([^_]+)(_.*)$} $master_name -> size suffix] || ![dict exists $upsize $size]} continue
    set output [get_pins -quiet [$inst getName]/[expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
    if {$output eq "" || [get_property $output slew_max] <= $limit} continue
    set master [[ord::get_db] findMaster [dict get $upsize $size]$suffix]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr strengthened
  }
}

# Clock buffers and gates are legalized once and then held, so that the hold buffers that repair
# packs into the narrow edge columns move nothing of the tree. One such move had put a gate's
# first buffer 64 um from the gate.
proc hold_clock_cells {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf|clock_|clkload)} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "Clock cells held in place: $held"
}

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
