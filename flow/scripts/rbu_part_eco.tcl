# ECO ROUNDS
# Two rounds on the routed partition, each on the extraction of the stage
# before it, and the final stage reads the second. In run 15 one round left
# 7 pins of one rerouted net over the slew limit, 3 bare input ports and
# 3 clock pins at 61.3 ps at the typical corner.
set final_source 5_4_eco
set eco_clock_slew 55                   ;# ps at SS, for the 60 ps limit on clock pins at TT
set port_buffer BUFx2_ASAP7_75t_R
