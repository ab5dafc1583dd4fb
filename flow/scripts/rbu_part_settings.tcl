# LIBRARIES
set vt_flavors {L R SL}                  ;# the first gives flops and clock buffers
set memory_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28}
set tap_master TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# FLOORPLAN
set core_utilization 0.52               ;# target at RTL freeze
set frozen_core_width 159.84            ;# outline at RTL freeze, 52% utilization of that netlist
set frozen_core_height 127.44           ;# with the pin strip and south row, a die of 159.84 x 128.79 um
set pin_margin 1.08                     ;# strip along the pin edge kept free of rows and straps
set macro_halo 2.0
set stack_gap 0.576                     ;# between stacked memories, 12 M4 pitches
set table_lift 8.64                     ;# bundle table above the south edge, fed from the straps above and below
set centre_channel 22.5                 ;# between ray lists and bundle table: two straps of each net cross the lists and three the table

# Memories by master and wrapper path, with the orientation and the outline
# edges that each one is flush with. The west column is mirrored, so that
# the pins on the memories' left edge face the datapath.
set memory_plan {
  origin     fakeram_256x128  *u_origin?u_macro      MY  {west south}
  staging0   fakeram7_128x64  *g_stage?0?*u_macro    MY  {west}
  direction  fakeram_256x64   *u_direction?u_macro   R0  {east south}
  record     fakeram_256x64   *u_record?u_macro      R0  {east}
  staging1   fakeram7_128x64  *g_stage?1?*u_macro    R0  {east}
  list       fakeram7_256x32  *u_list?u_macro        MY  {south}
  table      fakeram7_64x28   *u_table?u_macro       R0  {}
}
# The pin edge, layers and order are the top's (flow/rbu_top/partition_interface.tcl), which writes
# the pin placement and budgets that the partition reads (make partition-interface).
source flow/rbu_top/partition_interface.tcl

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# POWER GRID
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# PLACEMENT
set place_density 0.62
set max_scan_chain_length 250
