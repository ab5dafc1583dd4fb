# LIBRARIES
set vt_flavors {L R SL}                  ;# the first gives flops and clock buffers
set memory_masters {}
set tap_master TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# PARTITION_VIEWS lets a trial top run read another partition build.
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/rbu_part"}]

# FLOORPLAN
# Partitions 0 to 3 form the south row and 4 to 7 the north row, both from
# west to east. The north row is mirrored about the x axis, so that every
# partition has its pin edge on the spine.
set column_width 11.952                 ;# 83 M3 and M5 common pitches of 0.144 um
set channel_width 11.952
set spine_height 24.0
set edge_margin 1.08                    ;# rows and pins outside the partitions at south and north
set partition_halo 1.0
set partition_blocked_layers {M1 M2 M3 M4 M5}

# Node-fetch bus stages by instance, with the gap that holds each
set bus_stages {
  u_nf_west      west_column
  u_nf_channel1  channel1
  u_nf_channel3  channel3
  u_nf_east      east_column
}

# Pins by edge, each list in the order along its edge (west and east from
# south to north). The L1 request pins, data and handshake together, stand
# at the spine's west end beside the request stage that drives them: with
# the data pins at the south corner and l1_req_ready 130 um north of them,
# the stage's flops spread over the west half of the die and the ready
# input missed setup by 176 ps (run 14's trial top).
set west_pins {l1_rsp_data* l1_rsp_valid l1_rsp_ready l1_req_data* l1_req_valid l1_req_ready nf_in_*}
set l1_port_width 48.0                  ;# um of the spine's west end that holds the L1 request stage
set east_gate_width 24.0                ;# um of the spine's east end that holds the east port clock gates
set east_port_gates {u_east_column.u_ray_gate.u_icg u_east_column.u_leaf_queue.g_entry\\[0\\].u_gate.u_icg
  u_east_column.u_leaf_queue.g_entry\\[1\\].u_gate.u_icg}
set east_pins {hit_* leaf_* ray_* nf_out_*}
set side_pin_layers {M4 M6}

# North edge. Partition scan pins stand above their column. The top's chains
# take pin pairs over the gaps, in proportion to the top flops nearest to
# each gap (run 32's global placement: 680, 1,622, 2,193, 2,364 and 1,671 of
# 8,530 from west to east), and channel 2 also takes the pins below in this
# order.
set north_pin_layers {M7}
set north_pin_pitch 0.512               ;# every eighth M7 track
set top_scan_pairs {
  west_column  3
  channel1     7
  channel2     9
  channel3    10
  east_column  7
}
set channel2_pins {apb_wdata* apb_addr* apb_sel apb_enable apb_write apb_clk apb_rst_n clk rst_n
  scan_en test_mode apb_rdata* apb_ready apb_slverr}

# ROUTING
# Over the partitions the top has M6 and M7 only.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# POWER GRID
# An M8 and M9 mesh over the whole die, fed at bumps on M9. Each crossing
# of an M8 strap with a partition M5 strap of its net takes a via stack.
set rail_strap_pitch 5.4                ;# M5 in the spine, columns and channels
set m8_width 1.6
set m8_pitch 5.4                        ;# each net, fitted to the partition straps
set m9_width 2.0
set m9_spacing 1.0                      ;# the kit's spacing between wide straps
set m9_pairs_per_bump 4
set bus_corridor {5.0 27.5}             ;# M6 band of the node-fetch bus, above the north row's edge
set stage_margin 0.0                    ;# um beyond the band that a bus stage may take; 10 left bus wires below the band (run 14)

# BUMPS
# VDD and VSS bumps alternate on a square grid, and each pad lies over the
# M9 straps of its net.
set bump_pitch 32.4                     ;# target, fitted to the partition straps
set bump_pad 16.0

# PLACEMENT
set place_density 0.55
