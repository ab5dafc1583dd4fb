source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
set level_dir $::env(LEVEL_DIR)
set library_corner SS
source flow/scripts/read_liberty.tcl

read_db $level_dir/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# LEAF CLOCK NETS
# A clock gate that drives its flops itself keeps the non-default rule that
# the tree builder gave its output as the root of a gated tree. At the flops'
# pins the double spacing left 34 violations that the router could not
# clear (run 14), so a net that reaches flip-flop clock pins routes without it.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      $net setNonDefaultRule NULL
      incr cleared
      break
    }
  }
}
puts "Non-default rules taken off leaf clock nets: $cleared"

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $level_dir/reports/5_2_route_drc.rpt -output_maze $level_dir/logs/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}$detail_route_args
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_antennas -report_file $level_dir/reports/5_2_antennas.rpt
write_db $level_dir/5_2_route.odb

# EXTRACTION FOR THE ECO
# After the database is written, because extraction drops the router's
# patches from the session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/5_2_route.spef
