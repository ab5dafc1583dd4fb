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

proc lift_gates {gates} {
  set lifted 0
  foreach entry $gates {
    lassign $entry inst depth
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level <= $depth} {incr level} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
      set net [[[$driver getInst] getFirstInput] getNet]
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
