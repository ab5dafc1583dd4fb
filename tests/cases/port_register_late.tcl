# Eight buffers in front of the clock pin of one port register in u_part3, which puts it
# far outside the port-skew window
set register [get_cells u_part3/cmd_valid_q*]
set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
set net [get_nets -of_objects $clock_pin]
disconnect_pin $net $clock_pin

for {set index 0} {$index < 8} {incr index} {
  make_instance skew_delay$index [get_lib_cells */BUFx2_ASAP7_75t_R]
  make_net skew_delay_net$index
  connect_pin $net skew_delay$index/A
  connect_pin skew_delay_net$index skew_delay$index/Y
  set net skew_delay_net$index
}
connect_pin $net $clock_pin
