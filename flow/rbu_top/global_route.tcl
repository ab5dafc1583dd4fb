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
# buffers would reopen the hold misses that they mend. Hold is left to the
# ECO rounds, which repair it on the detailed route's extraction: every hold
# buffer here makes the global router count overflow over the whole grid
# again. The repairs read the global route, which the resizer updates net by
# net as it edits, and only the nets whose cells the detailed placement then
# moves are routed again, incrementally, as in the stock flow. The cells that
# the detailed placement moves more than 20 um are listed, since a far move
# leaves the repair's reading of that net behind.
if {$route_repair} {
  repair_design {*}$repair_design_args
  {*}$evict_command
  repair_timing -setup -skip_last_gasp -skip_buffer_removal
  {*}$evict_command
  report_routed_timing "repair, before legalization"
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  detailed_placement {*}$detail_place_args
  report_far_moves $before 20
  global_route -end_incremental -congestion_report_file $level_dir/reports/5_1_congestion_repair.rpt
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
