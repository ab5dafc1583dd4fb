# NODE-FETCH BUS REROUTE (top only)
# The global router of the other stages (FastRoute) sends 166 to 244 of each
# bus hop's 256 data nets down the channels into the spine and back, although
# the band of M6 over the north row is nearly empty: its 2D stage merges the
# layers, and over a partition the band's gcells have M6 as their only
# horizontal layer, against M2, M4 and M6 in the spine (run 23). The 3D
# router (CUGR) keeps all but 5 to 41 nets of a hop in the band on the same
# tree-stage database (run 24). This stage gives every net the 3D router's
# guides, takes out only the bus hops' wires and routes them again, while
# every other net keeps its wire as the detailed router finds it.
source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
set level_dir $::env(LEVEL_DIR)
set bus_input $::env(BUS_INPUT)
set bus_output $::env(BUS_OUTPUT)

read_db $level_dir/$bus_input.odb
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
pin_access
global_route -use_cugr -verbose

# The hop nets are named by the bus stages' script; a database without them
# is the wrong input, and the stage stops.
set bus_pattern {^(bus_repeated|nf_west_data|nf_channel1_data|nf_channel3_data|nf_west_valid|nf_channel1_valid|nf_channel3_valid)}
set destroyed 0
foreach net [$block getNets] {
  if {[regexp $bus_pattern [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Bus hop nets to route again: $destroyed"
if {$destroyed < 1024} {
  error "only $destroyed bus hop nets with wire in $bus_input"
}

detailed_route -output_drc $level_dir/reports/${bus_output}_drc.rpt -drc_report_iter_step 5 \
  -verbose 1 {*}$detail_route_args
global_connect
if {![design_is_routed]} {
  write_db $level_dir/${bus_output}_unrouted.odb
  design_is_routed -verbose
  error "nets are left unrouted after the bus reroute"
}
write_db $level_dir/$bus_output.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/$bus_output.spef
