# SETUP BY THRESHOLD FLAVOR
# With the bus hops out of the west column and the spine (run 30), the
# clock nets there lost coupling, and the clock at the fill serializer's
# input registers came 7.3 ps earlier, against 3.4 ps at the register that
# the input delay counts from: ten of the L1 response inputs
# (l1_rsp_data[70] into u_fill_serializer.beat[70] the worst) then missed
# setup at SS by up to 1.8 ps in the sign-off. Those inputs run through
# nine hold buffers each and keep 42 ps of hold at FF.
#
# This stage gives the hold buffers on the fan-in of each register input
# under the setup target at SS the same buffer in a faster flavor, one at a
# time, until the input meets the target, keeping each buffer's change only
# while the input's hold stays above the floor at FF. Only buffers with one
# load are taken, so the input's hold is the only one that a change moves. The flavors share their layout, so no wire changes, and the
# input's extraction stands.
source $::env(LEVEL_SETTINGS)
source $::env(LEVEL_CLOSURE)
source [string map {_closure.tcl _eco.tcl} $::env(LEVEL_CLOSURE)]
set level_dir $::env(LEVEL_DIR)
set vt_input $::env(VT_INPUT)
set vt_output $::env(VT_OUTPUT)
set library_corners {slow SS fast FF}
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl

set setup_target 8.0                    ;# ps at SS; the sign-off read 3.2 ps less than this session on these inputs
set hold_floor 10.0                     ;# ps at FF
set hold_buffer_pattern {^hold[0-9]+$}
set faster {_R _L}                      ;# from flavor, to flavor

read_db $level_dir/$vt_input.odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach scene [dict keys $library_corners] {
  read_spef -corner $scene $level_dir/$vt_input.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The kit's Liberty and the SDC count time in ps, and so do the slack properties.
proc ps {time} { return $time }

set endpoints {}
foreach pin [get_pins -quiet -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && [ps $slack] < $setup_target} {
    lappend endpoints [list [ps $slack] [get_full_name $pin]]
  }
}
set endpoints [lsort -real -index 0 $endpoints]
puts "Register inputs under [format %.1f $setup_target] ps of setup at SS: [llength $endpoints]"

lassign $faster from to
set swapped 0
set kept_back 0
foreach item $endpoints {
  lassign $item before name
  set pin [get_pins $name]
  # The chain of hold buffers that drives the input, from the input back.
  set buffers {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp $hold_buffer_pattern [$driver getName]]} break
    # A buffer that feeds only the chain is taken, so that the input's own
    # hold is the only one that it changes.
    set loads [expr {[llength [[[$driver findITerm Y] getNet] getITerms]] - 1}]
    if {$loads == 1 && [string match "*_ASAP7_75t$from" [[$driver getMaster] getName]]} { lappend buffers $driver }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} break
  }
  foreach inst $buffers {
    if {[ps [get_property $pin slack_max]] >= $setup_target} break
    set old [$inst getMaster]
    set new [$db findMaster [string range [$old getName] 0 end-[string length $from]]$to]
    if {$new eq "NULL" || [$new getWidth] != [$old getWidth]} {
      error "no $to flavor of [$old getName] with its width for [$inst getName]"
    }
    $inst swapMaster $new
    if {[ps [get_property $pin slack_min]] < $hold_floor} {
      $inst swapMaster $old
      incr kept_back
      break
    }
    incr swapped
  }
  puts [format "%s: setup %.2f -> %.2f ps at SS, hold %.2f ps at FF, %d hold buffers" $name $before \
    [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]] [llength $buffers]]
}
puts "Hold buffers given the faster flavor: $swapped, kept for hold: $kept_back"
report_worst_slack -max
report_worst_slack -min
write_db $level_dir/$vt_output.odb
file copy -force $level_dir/$vt_input.spef $level_dir/$vt_output.spef
