# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_delay_buffer BUFx4_ASAP7_75t_L
# The partitions' registers are clocked 10 ps after the tap's own. Their
# outputs into the spine then meet hold at the tap's late leaves, while the
# spine's inputs to them keep most of their hold slack.
set partition_clock_bias 10
set top_tree_args {}
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set trunk_step 100.0                    ;# um between clock repeaters
set clock_slew_limit 55                 ;# ps at SS on placement estimates, for 60 ps at TT routed
set clock_upsize {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
set clock_early_window 30                ;# ps before the mean
set clock_port_window 15                 ;# ps, for port registers, inside the 50 ps port-skew window
set clock_port_patterns {l1_* ray_* leaf_* hit_* nf_* rst_n}
set clock_delay_step 20                 ;# ps, one delay buffer at SS
set input_port_lead 22                  ;# ps ahead of the mean for registers that capture input ports
set input_port_tolerance 5              ;# ps
set input_port_reach 60.0               ;# um from a leaf's driver to the tree net it moves onto
set hold_margin 2                       ;# ps
set hold_buffer_percent 45              ;# of the cells; the size ceiling counts cells with buffers aside
set hold_delay_cells 0

# REPAIR
# The output ports have no slew limit, so a wire from the spine centre to an
# edge pin is only buffered for its length. At 250 um a configuration wire
# to spine node 3 took 280 ps (run 15's trial top). Repair buffers that land
# on a partition move to the nearest row outside it.
set repair_design_args {-max_wire_length 150 -slew_margin 20 -cap_margin 10}
set evict_command [list evict_cells_to_rows $partition_halo]
set detail_place_args {-max_displacement {1000 200}}

# GLOBAL AND DETAILED ROUTE
# Over the partitions only the bus and the grid's via pads use M6 and M7.
# M6 keeps all of its tracks, since the bus takes 257 of the band's 351 M6
# tracks over the north row. Region adjustments wrapped the global router's
# capacities around below zero (GRT-0113, and 74 million derated M4 tracks
# against 1.2 million in run 15's first trial), so run 14's trial routes had
# planned on false capacities. Without them the trial top routes with no
# overflow.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.2 M6 0.0 M7 0.1}
set congestion_iterations 50
set congestion_args {}
set route_repair 1
set detail_route_args {}

# FINAL
# Each threshold voltage has its own implant rows, so each needs its fill.
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
set physical_only_cells {TAPCELL* FILLER* DECAP*}

# ECO
# The top's final stage reads the detailed route as it stands.
set final_source 5_2_route
# Clock leaves over this slew at SS take a larger driver. On the routed top
# the clock pins read nearly the same slew at TT as at SS (77.1 ps at TT
# against 80.7 at SS at u_spine_node2's read pointer, run 22), so the bound
# at SS sits under the 60 ps limit at TT.
set eco_clock_slew 55
set eco_clock_upsize {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f}
