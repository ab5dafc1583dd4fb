source flow/scripts/eco_procs.tcl

# ECO ROUND
# One round on the routed top, on the extraction of the detailed route, and
# the final stage reads it.
set final_source 5_3_eco
set eco_setup_margin 0                  ;# ps
set port_buffer BUFx2_ASAP7_75t_R
set eco_slow_net_slew 280              ;# ps at SS, under the Liberty limit of 320 ps for the change that routing brings
set eco_slow_net_buffer BUFx6f_ASAP7_75t_R
set eco_slow_net_span 40               ;# um of half perimeter beyond which the loads are grouped
set eco_slow_net_group 12              ;# loads at most for each buffer
set eco_hold_surplus_margin 30         ;# ps of hold slack kept at FF, for the wire that joins the chain's ends again
set eco_clock_sink_buffer BUFx4_ASAP7_75t_L

# LEVEL EDITS
# Ahead of the ECO's repair, on the routed database and its extraction.
proc eco_level_edits {} {
  global eco_hold_surplus_margin eco_clock_slew eco_clock_upsize eco_clock_sink_buffer
  remove_surplus_hold_buffers $eco_hold_surplus_margin
  buffer_far_clock_sinks $eco_clock_slew $eco_clock_upsize $eco_clock_sink_buffer
}

# SURPLUS HOLD BUFFERS
# Hold repair at the tree stage strung up to nine BUFx2 on node-fetch inputs
# against the clock arrivals of that stage. On the routed top the same chains
# leave those paths up to 179 ps of hold slack at FF while they miss setup at
# SS by up to 167 ps (run 18). On each path that misses setup, the hold
# buffers are taken out from the start of the path as long as the endpoint
# keeps the margin of hold slack; hold repair then adds back what is short.
proc remove_surplus_hold_buffers {margin} {
  # The path ends live only until the next timing query, so their endpoints
  # and pins are copied out first.
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set pins {}
    foreach point [get_property $end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend paths [list [get_full_name [get_property $end endpoint]] $pins]
  }
  set removed [dict create]
  set changed 0
  foreach path $paths {
    lassign $path endpoint pins
    set endpoint_pin [get_pins -quiet $endpoint]
    if {$endpoint_pin eq ""} continue
    set budget [expr {[get_property $endpoint_pin slack_min] - $margin}]
    if {$budget <= 0} continue
    set taken 0
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {![regexp {^hold[0-9]+$} $cell_name] || [dict exists $removed $cell_name]} continue
      if {![string match BUF* [get_property $cell ref_name]]} continue
      set output [get_nets -of_objects $pin]
      set load [get_pins -of_objects $output -filter "direction == input"]
      if {[llength $load] != 1} continue
      # The buffer's share of the path runs from its input to its load, its
      # output wire included.
      set input [get_pins $cell_name/A]
      set delay 0
      foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property $load arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
      }
      if {$delay > $budget} break
      set budget [expr {$budget - $delay}]
      dict set removed $cell_name 1
      set taken 1
    }
    incr changed $taken
  }
  if {[dict size $removed]} {
    # remove_buffers takes each name as an argument of its own; given one list
    # or nothing that it matches, it takes out every buffer of the design.
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    remove_buffers {*}[dict keys $removed]
    set gone [expr {$before - [llength [$block getInsts]]}]
    if {$gone != [dict size $removed]} {
      error "remove_buffers took out $gone cells where [dict size $removed] were named"
    }
  }
  puts "Surplus hold buffers taken out: [dict size $removed] on $changed of [llength $paths] paths that miss setup"
}
