# ECO ROUNDS
# Two rounds on the routed partition, each on the extraction of the stage
# before it, and the final stage reads the second. In run 15 one round left
# 7 pins of one rerouted net over the slew limit, 3 bare input ports and
# 3 clock pins at 61.3 ps at the typical corner.
set final_source 5_4_eco
set eco_clock_slew 55                   ;# ps at SS, for the 60 ps limit on clock pins at TT
set port_buffer BUFx2_ASAP7_75t_R
set eco_slow_net_slew 280              ;# ps at SS, under the Liberty limit of 320 ps for the change that routing brings
set eco_slow_net_buffer BUFx6f_ASAP7_75t_L
set eco_slow_net_span 40               ;# um of half perimeter beyond which the loads are grouped
set eco_slow_net_group 12              ;# loads at most for each buffer
