# ECO ROUNDS
# The top's final stage reads the detailed route as it stands.
set final_source 5_2_route
set port_buffer BUFx2_ASAP7_75t_R
