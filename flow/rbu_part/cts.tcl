source flow/scripts/rbu_part_settings.tcl
source flow/scripts/rbu_part_closure.tcl
set level_dir $::env(LEVEL_DIR)
set library_corners {slow SS fast FF}
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl
source flow/scripts/cts_procs.tcl

read_db $level_dir/3_place.odb
read_sdc_strict $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# CLOCK TREE
# Clock gates are clustered as plain sinks, so that no delay chain goes ahead of the free flops, and
# are then moved up the tree by the depth of their own branch.
set memory_clocks [detach_block_clocks]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -no_insertion_delay
lift_gates [collapse_gate_trees $gate_tree_sinks $gate_sizes]
split_gate_loads $gate_net_loads
split_crowded_tree_nets $tree_net_loads
attach_block_clocks $memory_clocks

# SCAN ORDER BY CLOCK LEAF
set scan_level rbu_part
source flow/scripts/scan_reorder.tcl

# The tree and chains are edited through the database, so timing starts
# afresh from the written tree in the repair session.
write_db $level_dir/4_1_tree.odb
