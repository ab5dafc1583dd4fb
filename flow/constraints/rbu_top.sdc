source /opt/signoff/sdc.tcl

# MODE
# SIGNOFF_MODE (func or shift) comes from sign-off, RBU_SDC_MODE from the flow. The flow mode times the
# functional clocks with scan_en and test_mode left free, so that the scan paths get hold repair too.
set mode func
if {[info exists ::env(RBU_SDC_MODE)] && $::env(RBU_SDC_MODE) ne ""} { set mode $::env(RBU_SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift flow}} { error "rbu_top.sdc: unknown mode $mode" }

# CLOCKS
if {$mode eq "shift"} { set period 10000 } else { set period 1000 }
create_clock -name clk -period $period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
proc port_budget {clock budget inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

set apb_inputs {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}
set apb_outputs {apb_rdata[*] apb_ready apb_slverr}

# SCAN PORTS OF THE APB DOMAIN
# Each scan chain holds flops of one clock, and its ports are timed against that clock: the chain of
# the APB registers starts at a scan_in and ends at a scan_out that only apb_clk flops reach. Timed
# against clk, the APB chain's input read -71.4 ps at SS (run 20), a path from a clk edge to the next
# apb_clk edge 1 ns later that no functional or test operation has. Before the chains are stitched no
# scan port reaches a flop, and every one stays with clk.
proc scan_ports_of_clock {clock} {
  set found {}
  foreach port [get_ports -quiet {scan_in[*]}] {
    set clocks {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "name == CLK"] {
        foreach found_clock [get_property $clock_pin clocks] { lappend clocks [get_full_name $found_clock] }
      }
    }
    if {[lsort -unique $clocks] eq [list $clock]} { lappend found [get_full_name $port] }
  }
  foreach port [get_ports -quiet {scan_out[*]}] {
    set clocks {}
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "name == CLK"] {
        foreach found_clock [get_property $clock_pin clocks] { lappend clocks [get_full_name $found_clock] }
      }
    }
    if {[lsort -unique $clocks] eq [list $clock]} { lappend found [get_full_name $port] }
  }
  return $found
}
set apb_scan_ports [scan_ports_of_clock apb_clk]
set apb_scan_inputs [lsearch -all -inline $apb_scan_ports scan_in*]
set apb_scan_outputs [lsearch -all -inline $apb_scan_ports scan_out*]
if {$mode eq "shift"} {
  # In shift mode the resets act on the flops directly through the synchronizer bypass, so they are
  # timed as synchronous inputs like every other port.
  set budget [expr {0.4 * $period}]
  port_budget apb_clk $budget [concat $apb_inputs apb_rst_n $apb_scan_inputs] [concat $apb_outputs $apb_scan_outputs]
  set main_inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match apb_* $name] && $name ni $apb_scan_inputs} { lappend main_inputs $name }
  }
  set main_outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![string match apb_* $name] && $name ni $apb_scan_outputs} { lappend main_outputs $name }
  }
  port_budget clk $budget $main_inputs $main_outputs
} else {
  port_budget clk 550 {l1_req_ready l1_rsp_valid l1_rsp_data[*]} {}
  port_budget clk 500 {} {l1_req_valid l1_req_data[*] l1_rsp_ready}
  port_budget clk 450 {nf_in_valid nf_in_data[*]} {nf_out_valid nf_out_data[*]}
  port_budget clk 400 {ray_valid ray_data[*] leaf_valid leaf_data[*] hit_ready} {ray_ready leaf_ready hit_valid hit_data[*]}
  port_budget apb_clk 4000 $apb_inputs $apb_outputs
  set main_scan_inputs {}
  foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ni $apb_scan_inputs} { lappend main_scan_inputs [get_full_name $port] }
  }
  set main_scan_outputs {}
  foreach port [get_ports {scan_out[*]}] {
    if {[get_full_name $port] ni $apb_scan_outputs} { lappend main_scan_outputs [get_full_name $port] }
  }
  port_budget clk [expr {0.4 * $period}] [concat scan_en test_mode $main_scan_inputs] $main_scan_outputs
  if {[llength $apb_scan_ports]} {
    port_budget apb_clk [expr {0.4 * 10000}] $apb_scan_inputs $apb_scan_outputs
  }

  # ASYNCHRONOUS RESETS
  # Both resets assert asynchronously at the synchronizers, whose flops clear at once and force the ready
  # and valid outputs low, and are released through the synchronizers. A bound of one clk period replaces
  # the budget, and it times the release at every synchronizer's recovery check.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
  # No hold check on an asynchronous assertion.
  set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

  # The clear arcs of the reset synchronizer flops are cut. The assertion has no timing relation to the
  # environment's clocks, and through the clear the bound above would also count a port's output delay.
  # What the synchronizers drive, the outputs among it, is timed from their flops as clocked paths.
  set_disable_timing -from RESETN -to QN [get_cells -of_objects [get_pins {*reset_sync.stage*/RESETN}]]

  if {$mode eq "flow"} {
    # With test_mode free, the reset ports also reach the outputs through the synchronizers' test-mode
    # bypass. Only shift mode uses that path, and it is timed there.
    set_false_path -setup -from [get_ports {rst_n apb_rst_n}] -to [all_outputs]
  }
}

# CLOCK CROSSINGS
# APB transfers pass xfer_req and its acknowledge through two-flop synchronizers. The bundled data
# (address, write data, configuration, read data and error) is held stable from before the request
# until after the acknowledge. Each crossing is bounded by one clk period.
set apb_to_main [get_cells {u_apb_regs.xfer_req* u_apb_regs.xfer_main* u_apb_regs.xfer_write* u_apb_regs.xfer_addr* u_apb_regs.xfer_wdata* u_apb_regs.xfer_config*}]
set main_to_apb [get_cells {u_main_regs.xfer_ack* u_main_regs.xfer_rdata* u_main_regs.xfer_error* u_main_regs.loaded* u_main_regs.idle*}]
set_max_delay 1000 -ignore_clock_latency -from $apb_to_main -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from $main_to_apb -to [get_clocks apb_clk]
# The synchronized handshake data has no hold relation between the clocks.
set_false_path -hold -from $apb_to_main -to [get_clocks clk]
set_false_path -hold -from $main_to_apb -to [get_clocks apb_clk]
