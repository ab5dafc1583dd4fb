source flow/scripts/rbu_part_settings.tcl
source flow/scripts/rbu_part_closure.tcl
set level_dir $::env(LEVEL_DIR)
set library_corners {slow SS fast FF}
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl
source flow/scripts/cts_procs.tcl

# The clock is propagated before the first estimate, since an estimate of an
# ideal clock leaves the tree's nets without wires.
read_db $level_dir/4_1_tree.odb
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the registers' mean arrival, so the SDC is read
# again once the tree and its parasitics are there.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_insertion [dict keys $library_corners] $level_dir/reports/4_cts_clock.rpt

# CLOCK SLEW
strengthen_clock_drivers $clock_slew_limit $clock_upsize
estimate_parasitics -placement

# REPAIR
detailed_placement
hold_clock_cells
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies VDD VSS

# REPORTS
report_placed_timing "clock tree"
estimate_parasitics -placement
puts [format "Hold after clock tree: worst %.1f ps, total %.1f ps" \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_placed_design $level_dir/reports/4_cts.rpt
write_db $level_dir/4_cts.odb
