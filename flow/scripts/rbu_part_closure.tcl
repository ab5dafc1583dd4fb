# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 25           ;# um; at 40 a leaf of 23 x 12 um read 90 ps of slew at SS on its sinks (run 14)
set gate_tree_sinks 16                  ;# a clock gate of at most this many flops drives them itself
set gate_sizes {4 ICGx1 8 ICGx2 12 ICGx3 16 ICGx4}
set gate_net_loads 6                    ;# clock gates on one net once they are moved up
set tree_net_loads 10                   ;# loads of a clock net above the leaves
set clock_slew_limit 55                 ;# ps at SS on placement estimates, for 60 ps at TT routed
set clock_upsize {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4}
set hold_margin 4                       ;# ps, for flat timing, where hold inside a partition reads a few ps worse
set hold_buffer_percent 20
set hold_delay_cells 0

# REPAIR
set repair_design_args {-slew_margin 20 -cap_margin 10}   ;# margin for the slew that extraction adds after detailed route (run 10)
set evict_command {evict_cells_from_blocks 2.0}
set detail_place_args {}

# GLOBAL AND DETAILED ROUTE
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set congestion_iterations 100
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
# Clock leaves whose sinks see more than 62 ps at SS take the next larger
# buffer, for the 60 ps limit on clock pins at the typical corner (TT read
# 0.91 of SS on the worst leaf of run 14). The final stage reads the ECO's
# database.
set final_source 5_3_eco
set eco_clock_slew 62
set eco_clock_upsize {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f}
set eco_setup_margin 5                  ;# ps, for the few ps that flat timing can read worse than the partition alone
