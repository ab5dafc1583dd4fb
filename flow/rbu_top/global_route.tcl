source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
set level_dir $::env(LEVEL_DIR)
set library_corners {slow SS fast FF}
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl

read_db $level_dir/4_cts.odb
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists region_adjustments]} {
  foreach {box layer adjustment} $region_adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
pin_access
global_route -congestion_iterations $congestion_iterations {*}$congestion_args \
  -congestion_report_file $level_dir/reports/5_1_congestion.rpt

# REPAIR ON ROUTED PARASITICS
# The port budgets take the register nearest the mean arrival as their
# reference, so the SDC is read once the routed parasitics are there.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_routed_timing "global route"

# Setup repair keeps every buffer, since taking out the tree stage's hold
# buffers left 882 hold misses in run 15's trial top.
# Hold is left to the ECO rounds, which repair it on the detailed route's
# extraction. Here every hold buffer made the global router count overflow
# over the whole grid again, and the repair had not finished its first pass
# after an hour. The repaired nets are routed incrementally, as the ECO rounds
# route theirs, and in full again should the incremental route stop.
if {$route_repair} {
  global_route -start_incremental
  repair_design {*}$repair_design_args
  {*}$evict_command
  repair_timing -setup -skip_last_gasp -skip_buffer_removal
  {*}$evict_command
  detailed_placement {*}$detail_place_args
  if {[catch {global_route -end_incremental -congestion_report_file $level_dir/reports/5_1_congestion_repair.rpt} message]} {
    puts "Incremental global route stopped: $message"
    global_route -congestion_iterations $congestion_iterations {*}$congestion_args \
      -congestion_report_file $level_dir/reports/5_1_congestion_repair.rpt
  }
}
check_placement -verbose

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this finds nothing
# unless the LEF changes.
check_antennas -report_file $level_dir/reports/5_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_routed_timing "repair"
write_db $level_dir/5_1_grt.odb
