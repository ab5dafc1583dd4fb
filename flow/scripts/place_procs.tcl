proc report_placed_timing {label} {
  estimate_parasitics -placement
  puts [format "Setup after %s: worst %.1f ps, total %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Slack, area, cell counts and the worst paths of the placed design
proc report_placed_design {report_file} {
  file mkdir [file dirname $report_file]
  set block [ord::get_db_block]

  set cells 0
  set taps 0
  set fill 0
  set memories 0
  set clock_gates 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr memories
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      incr fill
    } else {
      incr cells
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]]}]
      if {[string match ICG* [$master getName]]} {
        incr clock_gates
      }
    }
  }
  set flops [llength [all_registers -edge_triggered]]

  set output [open $report_file w]
  puts $output [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $output [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $output [format "cells %d" $cells]
  puts $output [format "cell_area_um2 %.1f" $cell_area]
  puts $output [format "flops %d" $flops]
  puts $output [format "clock_gates %d" $clock_gates]
  puts $output [format "taps %d" $taps]
  puts $output [format "fill %d" $fill]
  puts $output [format "blocks %d" $memories]
  puts $output [format "design_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
  puts $output [format "utilization_pct %.1f" [expr {[rsz::utilization] * 100}]]
  puts $output "worst paths (slack ps, start, end)"
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
                  -sort_by_slack] {
    puts $output [format "  %8.1f  %s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $output
  puts [read [set input [open $report_file]]]
  close $input

  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file rootname $report_file]_paths.rpt
}

# Move every cell that lies on a block or its halo to the nearest point
# outside, so that the legalizer finds a row close by. Repair puts buffers
# on the straight line of a net, which may cross a block.
proc evict_cells_from_blocks {halo} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $halo]
  set die [$block getDieArea]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    foreach keepout $keepouts {
      lassign $keepout x_min y_min x_max y_max
      if {$x + $width <= $x_min || $x >= $x_max || $y + $height <= $y_min || $y >= $y_max} {
        continue
      }
      set choices [list \
        [list [expr {$x + $width - $x_min}] [expr {$x_min - $width}] $y] \
        [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y + $height - $y_min}] $x [expr {$y_min - $height}]] \
        [list [expr {$y_max - $y}] $x $y_max]]
      set best {}
      foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice distance new_x new_y
        if {$new_x >= [$die xMin] && $new_x + $width <= [$die xMax] \
            && $new_y >= [$die yMin] && $new_y + $height <= [$die yMax]} {
          set best [list $new_x $new_y]
          break
        }
      }
      if {$best ne {}} {
        $inst setLocation {*}$best
        incr moved
      }
      break
    }
  }
  puts "Moved $moved cells off the blocks"
}

# Move every cell that lies on a block or its halo to the nearest point
# outside that a row covers. The edge strips beside the partitions have no
# rows, and a cell left there is carried far by the legalizer.
proc evict_cells_to_rows {halo} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $halo]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
  set row_origin [lindex [lsort -integer [dict keys $rows]] 0]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    foreach keepout $keepouts {
      lassign $keepout x_min y_min x_max y_max
      if {$x + $width <= $x_min || $x >= $x_max || $y + $height <= $y_min || $y >= $y_max} {
        continue
      }
      set choices [list \
        [list [expr {$x + $width - $x_min}] [expr {$x_min - $width}] $y] \
        [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y + $height - $y_min}] $x [expr {$y_min - $height}]] \
        [list [expr {$y_max - $y}] $x $y_max]]
      foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice distance new_x new_y
        set bottom [expr {$row_origin + ($new_y - $row_origin + $row_height / 2) / $row_height * $row_height}]
        if {[row_covers $rows $bottom $new_x $width]} {
          $inst setLocation $new_x $new_y
          incr moved
          break
        }
      }
      break
    }
  }
  puts "Moved $moved cells off the blocks"
}

# A row at bottom lies under the whole width of a cell at x
proc row_covers {rows bottom x width} {
  if {![dict exists $rows $bottom]} {
    return 0
  }
  foreach span [dict get $rows $bottom] {
    lassign $span x_min x_max
    if {$x >= $x_min && $x + $width <= $x_max} {
      return 1
    }
  }
  return 0
}

# Gaps between the partitions, each as x_min x_max in database units
proc partition_gaps {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach column {0 1 2 3} {
    set box($column) [[$block findInst u_part[expr {$column + 4}]] getBBox]
  }
  return [dict create \
    west_column [list [$die xMin] [$box(0) xMin]] \
    channel1 [list [$box(0) xMax] [$box(1) xMin]] \
    channel2 [list [$box(1) xMax] [$box(2) xMin]] \
    channel3 [list [$box(2) xMax] [$box(3) xMin]] \
    east_column [list [$box(3) xMax] [$die xMax]]]
}

# Nets from the cells of the source stage's group to the sink stage, each
# with the cell that drives it, in the order of their names
proc bus_hops {source sink} {
  set block [ord::get_db_block]
  set hops [dict create]
  foreach inst [$block getInsts] {
    if {![string match $sink.* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" \
          || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      set driver [bus_driver [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      set group [[$driver getInst] getGroup]
      if {$group ne "NULL" && [$group getName] eq $source} {
        dict set hops [[$iterm getNet] getName] [list [$iterm getNet] [$driver getInst]]
      }
    }
  }
  if {[dict size $hops] == 0} {
    error "no net runs from $source to $sink"
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $hops]] {
    lappend ordered [dict get $hops $name]
  }
  return $ordered
}

# An inverter or buffer that drives a hop takes the x8 size of its type.
proc strengthen_hop_driver {cell} {
  set master [[$cell getMaster] getName]
  if {[regsub {^(INV|BUF)x[0-9]+[a-z]*_} $master {\1x8_} strong]} {
    set strong_master [[ord::get_db] findMaster $strong]
    if {$strong_master ne "NULL"} {
      $cell swapMaster $strong_master
    }
  }
}

# Every hop from the source stage to the sink stage crosses one partition
# from a strong driver, and repair is kept off its net.
proc drive_bus_hops {source sink} {
  set hops [bus_hops $source $sink]
  foreach hop $hops {
    lassign $hop net cell
    strengthen_hop_driver $cell
    $net setDoNotTouch 1
  }
  puts "Bus hops from $source to $sink: [llength $hops]"
}

# Every hop from the source stage to the sink stage crosses two partitions,
# with a repeater between them at x, spread over the heights y_min to y_max.
# Repair is kept off both halves of each net.
proc repeat_bus_in_gap {source sink x y_min y_max} {
  set block [ord::get_db_block]
  set hops [bus_hops $source $sink]
  set step [expr {($y_max - $y_min) / [llength $hops]}]
  set index 0
  foreach hop $hops {
    lassign $hop net cell
    strengthen_hop_driver $cell
    set y [expr {$y_min + int(($index + 0.5) * $step)}]
    set repeater [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name bus_repeater_$index -net_name bus_repeated_$index]
    set repeater [$block findInst [get_full_name $repeater]]
    [[$repeater findITerm A] getNet] setDoNotTouch 1
    [[$repeater findITerm Y] getNet] setDoNotTouch 1
    incr index
  }
  puts "Bus repeaters from $source to $sink: $index"
}

proc bus_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc report_routed_timing {label} {
  puts [format "After %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Hold repair, with the kit's delay cells where the level allows them. The
# placement's don't-use list bars them because of their weak drive, and at
# the top they cost up to 300 ps of setup at SS for each 40 ps of hold
# that they gave at FF, so neither level uses them now. A repair
# that reaches its buffer limit stops there and is reported, so that the
# stage still saves its database and the misses show in its timing.
proc repair_hold {margin buffer_percent delay_cells} {
  if {$delay_cells} {
    set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $cells
  }
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent} message]} {
    puts "Hold repair stopped: $message"
  }
  if {$delay_cells} {
    set_dont_use $cells
  }
}

# EDGE SYNCHRONIZER CELLS
# The cells of a reset synchronizer instance, and the cells that its flops
# drive directly and that no group holds: the inverter between its stages
# and the test-mode bypass gate, which synthesis does not keep inside the
# instance.
proc edge_synchronizer_cells {block sync} {
  set cells {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $sync.* [$inst getName]]} {
      lappend cells $inst
      if {[regexp {^DFF} [[$inst getMaster] getName]]} { lappend flops $inst }
    }
  }
  if {[llength $flops] != 2} {
    error "edge synchronizer $sync: [llength $flops] flops where 2 were expected"
  }
  foreach flop $flops {
    foreach output [$flop getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [$cell getGroup] eq "NULL" && $cell ni $cells} {
          lappend cells $cell
        }
      }
    }
  }
  return $cells
}
