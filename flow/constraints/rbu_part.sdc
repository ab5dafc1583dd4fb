source /opt/signoff/sdc.tcl

# MODE
# SIGNOFF_MODE (func or shift) comes from sign-off, RBU_SDC_MODE from the flow. The flow mode times the
# functional clock with scan_en and test_mode left free, so that the scan paths get hold repair too.
set mode func
if {[info exists ::env(RBU_SDC_MODE)] && $::env(RBU_SDC_MODE) ne ""} { set mode $::env(RBU_SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift flow}} { error "rbu_part.sdc: unknown mode $mode" }

# CLOCK
if {$mode eq "shift"} { set period 10000 } else { set period 1000 }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so they carry a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional operation: scan shift off and clock gates and reset synchronizers in normal use.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift: every scan flop takes SI, clock gates are open and reset synchronizers are bypassed.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Flow mode: the test controls stay free, so that their ports get buffers and the shift paths hold
  # repair. Both are constant in each sign-off mode, so their setup at 1 GHz is left out here.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
# The timing views are written without a driving cell, because write_timing_model would count its delay into every arc.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# One budget set holds for every instance, against the mean clock arrival at the partition's registers.
# The top writes the lines between the markers (make partition-interface).
# BEGIN PARTITION BUDGETS
set budget_max 650
set budget_input_min 20
set budget_output_min -20
set budget_shift_share 0.4
# END PARTITION BUDGETS
if {$mode eq "shift"} { set budget [expr {$budget_shift_share * $period}] } else { set budget $budget_max }
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min $budget_input_min $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
# An output must not change earlier than 20 ps after the mean arrival, the hold share that the
# partition owes the top's spine registers, so its minimum output delay is negative.
set_output_delay {*}$outside -min $budget_output_min [all_outputs]
