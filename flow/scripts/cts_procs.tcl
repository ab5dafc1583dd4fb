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

# Each detached pin takes a copy of the driver of the leaf net, of its own
# clock, whose driver lies nearest to it, fed from that driver's input, so
# that the memory is as deep as the leaf's flops. A leaf net drives
# flip-flop clock pins, not clock gates, and is reached from the source net
# through the tree's buffers and inverters alone. A memory's clock pin on
# the flops' own leaf left them at 61.3 ps of slew at the typical corner
# (run 15).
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
    set driver {}
    foreach {net leaf_driver} $leaves {
      if {$net eq $best} { set driver $leaf_driver }
    }
    set driver_inst [$driver getInst]
    $iterm connect $best
    set copy [clock_buffer_ahead [[$driver_inst getFirstInput] getNet] [list $iterm] \
      [[$driver_inst getMaster] getName] $pin_x $pin_y "clkbuf_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    puts [format "Clock pin %s/%s on a copy of %s, which is %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$driver_inst getName] [ord::dbu_to_microns $best_distance]]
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

# CROWDED TREE NETS
# The driver copies of split_gate_loads all hang on the net above the gates' old driver, which in
# run 14 gave one level-3 net 32 loads (84 fF, 83 ps of slew and 34 ps of wire delay), so that the
# free flops under that net, the north-west port registers among them, came 30 ps after the rest.
# A tree net whose loads are all clock buffers or gates and that has more than max_loads of them
# is split by location into groups of at most max_loads; the first group keeps the driver and each
# other group gets a copy of it, fed from the driver's own input, so that no sink changes depth.
# The net above may then be crowded in turn, so the split repeats upwards.
proc split_crowded_tree_nets {max_loads} {
  set block [ord::get_db_block]
  set copies 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set split_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver NULL
      set loads {}
      set tree_only 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set inst [$iterm getInst]
        if {![string match clkbuf* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
          set tree_only 0
          break
        }
        lappend loads $iterm
      }
      if {!$tree_only || [llength $loads] <= $max_loads || $driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      if {![string match clkbuf* [$driver_inst getName]]} continue
      set source [[$driver_inst getFirstInput] getNet]
      if {$source eq "NULL"} continue
      set master [[$driver_inst getMaster] getName]
      set keyed {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list $x $y $iterm]
      }
      set keyed [lsort -integer -index 0 $keyed]
      set groups [expr {([llength $keyed] + $max_loads - 1) / $max_loads}]
      set columns [expr {int(ceil(sqrt($groups)))}]
      set per_column [expr {([llength $keyed] + $columns - 1) / $columns}]
      set first 1
      for {set column 0} {$column < $columns} {incr column} {
        set strip [lsort -integer -index 1 [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start $max_loads} {
          set group [lrange $strip $start [expr {$start + $max_loads - 1}]]
          if {$first} {
            set first 0
            continue
          }
          set sum_x 0
          set sum_y 0
          set group_loads {}
          foreach entry $group {
            lassign $entry x y iterm
            incr sum_x $x
            incr sum_y $y
            lappend group_loads $iterm
          }
          set count [llength $group]
          clock_buffer_ahead $source $group_loads $master [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
            "clkbuf_split_${copies}"
          incr copies
        }
      }
      incr split_nets
    }
    if {$split_nets == 0} break
  }
  puts "Split crowded clock tree nets with $copies driver copies"
}
