# PARTITION PINS
# Every pin is on the partition's spine edge, bus bits in order, alternating between the two
# vertical layers. Clock sits at the centre and splits the interfaces into a west and an east run,
# in the order of the spine's nodes.
set pin_edge north
set pin_layers {M3 M5}
set pin_corner_keepout 2.0
set pin_order {
  fill_* fetch_*
  scan_in* scan_en test_mode rst_n
  clk
  cfg_* flush_req idle error_pulse* test_done bundle_issued scan_out*
  cmd_* hit_*
}

# PARTITION BUDGETS
# One set for every instance, in ps from the mean clock arrival at the partition's registers. The
# plan's port budget section derives the split of the period.
set budget_max 650
set budget_input_min 20
set budget_output_min -20
set budget_shift_share 0.4                 ;# of the shift period, both directions
