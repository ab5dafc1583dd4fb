source flow/scripts/eco_procs.tcl

# ECO ROUNDS
# Three rounds on the routed partition, each on the extraction of the stage
# before it, and the final stage reads the third. In run 15 one round left
# 7 pins of one rerouted net over the slew limit, 3 bare input ports and
# 3 clock pins at 61.3 ps at the typical corner. The third round, the only
# one with ECO_CLOCK_SINKS=1, also buffers far clock sinks behind leaf drivers
# of the largest size: the second round of run 19 upsized one and left nine
# clock pins at 87.8 ps at the typical corner and a hold miss of 1.2 ps at FF.
# Its hold repair ran before the new clock buffers' nets had wires, and one
# scan input behind such a buffer missed hold by 6.6 ps at FF in sign-off
# (run 19); a fourth round, with no edits of its own, repairs hold on the
# third round's extraction.
set final_source 5_6_eco
set eco_clock_slew 55                   ;# ps at SS, for the 60 ps limit on clock pins at TT
set port_buffer BUFx2_ASAP7_75t_R
set eco_slow_net_slew 280              ;# ps at SS, under the Liberty limit of 320 ps for the change that routing brings
set eco_slow_net_buffer BUFx6f_ASAP7_75t_L
set eco_slow_net_span 40               ;# um of half perimeter beyond which the loads are grouped
set eco_slow_net_group 12              ;# loads at most for each buffer
set eco_clock_sink_buffer BUFx4_ASAP7_75t_L

proc eco_level_edits {} {
  global eco_clock_slew eco_clock_upsize eco_clock_sink_buffer
  if {[info exists ::env(ECO_CLOCK_SINKS)] && $::env(ECO_CLOCK_SINKS)} {
    buffer_far_clock_sinks $eco_clock_slew $eco_clock_upsize $eco_clock_sink_buffer
  }
}
