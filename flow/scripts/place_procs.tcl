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
  set memories 0
  set clock_gates 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr memories
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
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

# Put one repeater on every connection from a cell of the source stage to a
# cell of the sink stage, spread along x at the heights y_min to y_max. A
# connection that passes one inverter or buffer on the way uses that cell as
# its repeater. Both nets of a repeater are then left alone by repair.
proc repeat_bus_in_gap {source sink x y_min y_max} {
  set block [ord::get_db_block]
  set connections {}
  foreach inst [$block getInsts] {
    if {![string match $sink.* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      set driver [bus_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      if {[string match $source.* [$driver_inst getName]]} {
        dict set connections [$net getName] [list net $net]
        continue
      }
      set master [[$driver_inst getMaster] getName]
      if {[regexp {^(INV|BUF)x} $master] && ![string match $sink.* [$driver_inst getName]]} {
        foreach input [$driver_inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set upstream [bus_driver [$input getNet]]
            if {$upstream ne "NULL" && [string match $source.* [[$upstream getInst] getName]]} {
              dict set connections [$net getName] [list cell $driver_inst [$input getNet] $net]
            }
          }
        }
      }
    }
  }
  if {[dict size $connections] == 0} {
    error "no connection runs from $source to $sink"
  }

  set step [expr {($y_max - $y_min) / [dict size $connections]}]
  set index 0
  foreach name [lsort -dictionary [dict keys $connections]] {
    set y [expr {$y_min + int(($index + 0.5) * $step)}]
    set connection [dict get $connections $name]
    if {[lindex $connection 0] eq "net"} {
      insert_buffer -net [get_nets $name] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name bus_repeater_$index -net_name bus_repeated_$index
      set_dont_touch [get_nets [list $name bus_repeated_$index]]
    } else {
      lassign $connection kind cell input_net output_net
      regsub {^(INV|BUF)x[0-9]+[a-z]*_} [[$cell getMaster] getName] {\1x8_} strong
      if {[[ord::get_db] findMaster $strong] ne "NULL"} {
        $cell swapMaster [[ord::get_db] findMaster $strong]
      }
      $cell setLocation $x $y
      set_dont_touch [get_nets [list [$input_net getName] [$output_net getName]]]
    }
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
