# Source in openroad once the clock tree is built, with scan_level and level_dir set. Each chain keeps
# its flops, ports and domain, and is reordered so that it visits one clock leaf after another. A shift
# hop inside a leaf shares the leaf's driver, so its hold is met by the flop's own clock-to-output, and
# only the hops between leaves need hold repair.

set block [ord::get_db_block]
set chain_file [file join $level_dir scan_chains.txt]
set reordered_file [file join $level_dir scan_chains_tree.txt]

# CHAIN LIST
set header {}
set chain_lines {}
set members [dict create]
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    lappend header $line
  } elseif {[lindex $line 0] eq "chain"} {
    lappend chain_lines $line
  } elseif {[lindex $line 0] eq "flop"} {
    # Names are kept as written, with the database's escapes.
    dict lappend members [lindex $line 1] [lindex [split $line " "] 2]
  } elseif {[string trim $line] ne ""} {
    error "scan_reorder: unparsed line in $chain_file: $line"
  }
}
close $channel

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_flop {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "scan_reorder: no flop $name" }
  return $inst
}

proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { error "scan_reorder: [$inst getName] has no clock" }
  return $net
}

proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Hops between two flops on different leaves, before and after
proc leaf_changes {insts} {
  set changes 0
  set previous {}
  foreach inst $insts {
    set leaf [[scan_leaf $inst] getName]
    if {$previous ne {} && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

# ORDER
# The chains of a domain are formed again from whole leaves. The leaves are taken in order along the
# scan pins' edge and cut into the domain's chains at leaf boundaries, so that each chain holds about
# the same number of flops and at most max_length. Each chain runs away from the edge over the leaves
# of its one half and back over the other, and inside a leaf the flops are taken nearest first.
set max_length 250
set die [$block getDieArea]
set pin_positions {}
foreach line $chain_lines {
  set box [[$block findBTerm [lindex $line 2]] getBBox]
  lappend pin_positions [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set xs [lsort -integer [lmap position $pin_positions {lindex $position 0}]]
set ys [lsort -integer [lmap position $pin_positions {lindex $position 1}]]
if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
  set along 0
  set pin_edge [lindex $ys 0]
  set far_edge [expr {2 * $pin_edge < [$die yMin] + [$die yMax] ? [$die yMax] : [$die yMin]}]
} else {
  set along 1
  set pin_edge [lindex $xs 0]
  set far_edge [expr {2 * $pin_edge < [$die xMin] + [$die xMax] ? [$die xMax] : [$die xMin]}]
}
set across [expr {1 - $along}]

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_first {insts start} {
  set order {}
  set last $start
  set left $insts
  while {[llength $left]} {
    set best 0
    if {$last ne {}} {
      set best_distance {}
      set i 0
      foreach inst $left {
        set distance [scan_distance $last $inst]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
    }
    set last [lindex $left $best]
    lappend order $last
    set left [lreplace $left $best $best]
  }
  return $order
}

set domain_lines [dict create]
foreach line $chain_lines pin $pin_positions {
  dict lappend domain_lines [lindex $line 4] [list [lindex $pin $along] $line]
}
set orders [dict create]
set changes_before 0
set changes_after 0
dict for {domain keyed_lines} $domain_lines {
  set lines {}
  foreach entry [lsort -integer -index 0 $keyed_lines] { lappend lines [lindex $entry 1] }
  set count [llength $lines]

  set leaves [dict create]
  set total 0
  foreach line $lines {
    set insts {}
    foreach name [dict get $members [lindex $line 1]] { lappend insts [scan_flop $block $name] }
    incr changes_before [leaf_changes $insts]
    foreach inst $insts {
      dict lappend leaves [[scan_leaf $inst] getName] $inst
      incr total
    }
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    set sum 0.0
    foreach inst $insts { set sum [expr {$sum + [lindex [inst_point $inst] $along]}] }
    lappend keyed [list [expr {$sum / [llength $insts]}] $leaf]
  }

  # Leaves are cut into chains of the running target length.
  set chains {}
  set current {}
  set filled 0
  set done 0
  foreach entry [lsort -real -index 0 $keyed] {
    set insts [dict get $leaves [lindex $entry 1]]
    while {[llength $insts]} {
      set target [expr {($total - $done + ($count - [llength $chains]) - 1) / ($count - [llength $chains])}]
      set room [expr {min($max_length, $target + 8) - $filled}]
      if {[llength $insts] <= $room} {
        lappend current $insts
        incr filled [llength $insts]
        set insts {}
      } elseif {$filled >= $target - 8 || $room <= 0} {
        lappend chains $current
        incr done $filled
        set current {}
        set filled 0
      } else {
        set sorted [lsort -integer -index 0 [lmap inst $insts {list [lindex [inst_point $inst] $along] $inst}]]
        lappend current [lmap entry [lrange $sorted 0 [expr {$room - 1}]] {lindex $entry 1}]
        set insts [lmap entry [lrange $sorted $room end] {lindex $entry 1}]
        lappend chains $current
        incr done [expr {$filled + $room}]
        set current {}
        set filled 0
      }
    }
  }
  if {[llength $current]} { lappend chains $current }
  if {[llength $chains] != $count} {
    error "scan_reorder: domain $domain gave [llength $chains] chains for $count port pairs"
  }

  foreach line $lines groups $chains {
    set keyed_groups {}
    foreach group $groups {
      set sum_along 0.0
      set sum_across 0.0
      foreach inst $group {
        lassign [inst_point $inst] x y
        set point [list $x $y]
        set sum_along [expr {$sum_along + [lindex $point $along]}]
        set sum_across [expr {$sum_across + abs([lindex $point $across] - $pin_edge)}]
      }
      lappend keyed_groups [list [expr {$sum_along / [llength $group]}] [expr {$sum_across / [llength $group]}] $group]
    }
    set keyed_groups [lsort -real -index 0 $keyed_groups]
    set half [expr {[llength $keyed_groups] / 2}]
    set outward [lsort -real -index 1 [lrange $keyed_groups 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $keyed_groups $half end]]
    set order {}
    set last {}
    foreach entry [concat $outward $inward] {
      set part [nearest_first [lindex $entry 2] $last]
      set order [concat $order $part]
      set last [lindex $part end]
    }
    incr changes_after [leaf_changes $order]
    dict set orders [lindex $line 1] $order
  }
}

# RESTITCH
# SI takes the previous flop's QN net, which may also carry functional loads, and the scan-out buffer
# moves to the new last flop. Buffers left with no load, from the placement's repair of the old SI
# nets, are removed.
# Each chain's head net is taken before any SI moves, since a re-formed chain may take the old
# first flop of another.
set heads [dict create]
foreach line $chain_lines {
  set index [lindex $line 1]
  set head [scan_flop $block [lindex [dict get $members $index] 0]]
  dict set heads $index [[$head findITerm SI] getNet]
}
set out_inputs [dict create]
foreach line $chain_lines {
  set scan_out [$block findBTerm [lindex $line 3]]
  set out_driver [scan_net_driver [$scan_out getNet]]
  if {$out_driver eq "NULL"} { error "scan_reorder: [lindex $line 3] has no driver" }
  dict set out_inputs [lindex $line 1] [[$out_driver getInst] getFirstInput]
}

set released {}
foreach line $chain_lines {
  lassign $line word index scan_in_name scan_out_name domain length
  set order [dict get $orders $index]
  set scan_in [$block findBTerm $scan_in_name]
  set scan_out [$block findBTerm $scan_out_name]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_reorder: no port $scan_in_name or $scan_out_name" }
  set out_input [dict get $out_inputs $index]

  # The chain starts on the net that fed the old first flop, behind any port buffer.
  set previous_net [dict get $heads $index]
  foreach inst $order {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne "NULL" && $old_net ne $previous_net} {
      lappend released $old_net
      $si disconnect
      $si connect $previous_net
    }
    set previous_net [[$inst findITerm QN] getNet]
  }
  set old_net [$out_input getNet]
  if {$old_net ne $previous_net} {
    lappend released $old_net
    $out_input disconnect
    $out_input connect $previous_net
  }
}

set removed 0
set pending [lsort -unique $released]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[odb::dbNet_getValidNet $block [$net getId]] eq "NULL"} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  set driver [scan_net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set input_net [[$inst getFirstInput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} { lappend pending $input_net }
}

# CHAIN LIST
set channel [open $reordered_file w]
foreach line $header { puts $channel $line }
foreach line $chain_lines {
  lassign $line word index scan_in_name scan_out_name domain length
  puts $channel "chain $index $scan_in_name $scan_out_name $domain [llength [dict get $orders $index]]"
}
foreach line $chain_lines {
  set index [lindex $line 1]
  foreach inst [dict get $orders $index] { puts $channel "flop $index [$inst getName]" }
}
close $channel
puts [format "scan_reorder: %d chains, leaf changes %d before and %d after, %d buffers removed" \
  [llength $chain_lines] $changes_before $changes_after $removed]
