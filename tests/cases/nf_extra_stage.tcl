# A fifth register on node-fetch bit 17, between the channel 1 and channel 3 stages
set stage3_data [get_pins -of_objects [get_cells {u_nf_channel3.out_data\[17\]*}] -filter "lib_pin_name == D"]
set stage3_clock [get_pins -of_objects [get_cells {u_nf_channel3.out_data\[17\]*}] -filter "lib_pin_name == CLK"]
set feed [get_nets -of_objects $stage3_data]
set clock [get_nets -of_objects $stage3_clock]

make_instance nf_extra_stage [get_lib_cells */DFFHQNx1_ASAP7_75t_R]
make_net nf_extra_stage_q
disconnect_pin $feed $stage3_data
connect_pin $feed nf_extra_stage/D
connect_pin $clock nf_extra_stage/CLK
connect_pin nf_extra_stage_q nf_extra_stage/QN
connect_pin nf_extra_stage_q $stage3_data
