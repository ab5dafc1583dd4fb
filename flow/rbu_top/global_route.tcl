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

# Cells that the detailed placement moves by more than limit_um, counted,
# and the farthest listed with their group
proc report_far_moves {before limit_um} {
  set moves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]
    if {$distance > $limit_um} {
      set group [$inst getGroup]
      lappend moves [list $distance $name [[$inst getMaster] getName] \
        [expr {$group eq "NULL" ? "-" : [$group getName]}] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]]
    }
  }
  puts "Cells moved more than $limit_um um by detailed placement: [llength $moves]"
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 19] {
    puts [format "  %.1f um  %s (%s, group %s) from %.1f %.1f" {*}$move]
  }
}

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
# On run 35's tree database this stage ended at -1,371.2 ps of setup after
# 40 minutes in the incremental route, so it does not yet give a database to
# route from. Long-wire buffers that the repair puts on a partition are
# moved to its nearest edge, where many pile up at one point (78 at the
# north-east corner of u_part3 for the east edge's hit_data ports in run 36's
# trial), and the detailed placement then spreads them far; the farthest
# moves are reported.
if {$route_repair} {
  global_route -start_incremental
  repair_design {*}$repair_design_args
  {*}$evict_command
  repair_timing -setup -skip_last_gasp -skip_buffer_removal
  {*}$evict_command
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement {*}$detail_place_args
  report_far_moves $before 20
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
