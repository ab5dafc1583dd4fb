source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
source [string map {_closure.tcl _eco.tcl} $::env(LEVEL_CLOSURE)]
set level_dir $::env(LEVEL_DIR)
set library_corners {slow SS fast FF}
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl

read_db $level_dir/$final_source.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies VDD VSS

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells $physical_only_cells $level_dir/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/6_final.spef

# TIMING ON EXTRACTED PARASITICS
# The SDC follows the parasitics, because the port budgets take the register
# nearest the mean arrival as their reference.
foreach scene [dict keys $library_corners] {
  read_spef -corner $scene $level_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_routed_timing "extraction"
source flow/scripts/cts_procs.tcl
report_clock_insertion [dict keys $library_corners] $level_dir/reports/6_final_clock.rpt
report_placed_design $level_dir/reports/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/6_final_electrical.rpt
save_image -resolution 0.1 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $level_dir/6_final.png
