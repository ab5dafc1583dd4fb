source flow/scripts/rbu_top_settings.tcl
source flow/scripts/rbu_top_closure.tcl
set level_dir $::env(LEVEL_DIR)
set library_corners {slow SS fast FF}
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl
source flow/scripts/cts_procs.tcl
source flow/scripts/top_clock_procs.tcl

read_db $level_dir/3_place.odb
read_sdc_strict $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# CLOCK TREE
# The trunk and its taps are built here, and the tree builder builds only the trees below each tap's
# register root and below the clock gates. The taps' registers are then leveled with each other,
# gated and free branches within a tap, and each tap's partitions with its registers.
remove_clock_repeaters {clk apb_clk}
set partition_clocks [detach_block_clocks]
repair_clock_inverters
set taps [build_clock_trunk clk $partition_clocks $clock_trunk_buffer $trunk_step]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
  -clk_nets [join [tree_nets $taps apb_clk] " "] {*}$top_tree_args

# The clock is propagated before the estimate, since an estimate of an ideal
# clock leaves the tree's nets without wires.
detailed_placement {*}$detail_place_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement
strengthen_clock_drivers $clock_slew_limit $clock_upsize
balance_taps $taps $clock_delay_buffer $clock_delay_step slow
estimate_parasitics -placement
advance_late_subtrees $taps $clock_early_window $input_port_tolerance $input_port_reach slow
estimate_parasitics -placement
strengthen_clock_drivers $clock_slew_limit $clock_upsize
equalize_tap_registers $taps $clock_delay_buffer $clock_delay_step slow
delay_early_subtrees $clock_early_window $clock_delay_buffer $clock_delay_step slow \
  [lmap tap $taps {[dict get $tap root] getName}]
estimate_parasitics -placement
delay_early_port_leaves $clock_port_patterns $clock_port_window $clock_delay_buffer $clock_delay_step slow \
  $input_port_lead
estimate_parasitics -placement
advance_input_port_leaves $clock_port_patterns $input_port_lead $input_port_tolerance $input_port_reach slow
estimate_parasitics -placement
advance_late_subtrees $taps $clock_port_window $input_port_tolerance $input_port_reach slow
estimate_parasitics -placement
delay_early_port_leaves $clock_port_patterns $clock_port_window $clock_delay_buffer $clock_delay_step slow \
  $input_port_lead
estimate_parasitics -placement
strengthen_clock_drivers $clock_slew_limit $clock_upsize
set partition_insertion [partition_insertion_ps $partition_views/reports/6_final_clock.rpt slow]
balance_tap_registers $taps $partition_insertion $partition_clock_bias $clock_delay_buffer $clock_delay_step slow \
  8 1
detailed_placement {*}$detail_place_args
hold_clock_cells

# PORT BUDGETS ON THE BUILT TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_insertion [dict keys $library_corners] $level_dir/reports/4_cts_clock.rpt
set output [open $level_dir/reports/4_cts_taps.rpt w]
puts $output "Partition insertion at SS: $partition_insertion ps"
foreach line [balance_tap_registers $taps $partition_insertion $partition_clock_bias $clock_delay_buffer \
  $clock_delay_step slow 0] {
  puts $output $line
}
foreach scene [dict keys $library_corners] {
  puts $output [port_register_spread $clock_port_patterns 30 $scene]
}
close $output
write_db $level_dir/4_1_tree.odb

# REPAIR
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_hold $hold_margin $hold_buffer_percent $hold_delay_cells
evict_cells_to_rows $partition_halo
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies VDD VSS

# REPORTS
report_placed_timing "clock tree"
puts [format "Hold after clock tree: worst %.1f ps, total %.1f ps" \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_placed_design $level_dir/reports/4_cts.rpt
write_db $level_dir/4_cts.odb
