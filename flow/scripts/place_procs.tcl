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
