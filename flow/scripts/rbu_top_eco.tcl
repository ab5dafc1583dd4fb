source flow/scripts/eco_procs.tcl

# ECO ROUNDS
# Four rounds, each on the extraction of the stage before it, and the final
# stage reads the fourth after its cleanup. The first three route every net
# again; the fourth keeps the wires of the nets that it leaves unchanged. After run 22's one round, two hold buffers of the
# global-route stage still sat on l1_req_ready's path into the L1 request
# stage (-59.3 ps at SS), where the routed top shows 83 ps of hold slack at
# FF on that path and 80 ps on the register's own hold loop; the edge reset
# synchronizers stood 300 um from their outputs; and the round's reroute left
# 31 clock pins over 60 ps at TT. The second round takes out surplus hold
# buffers again on the first round's extraction, moves the synchronizers and
# strengthens the slow leaves. Every net is routed again in each round, so
# hold repair keeps a wider margin than the tree stage's.
# The third round repairs what the second's full route moved (run 25:
# setup -86.6 ps at the node-fetch entry, hold -19.1 ps at FF on 20
# endpoints) and routes the nets that it leaves unchanged on the second
# round's guides, so that their wires stay close to what its repair read.
set eco_reuse_guides {5_5_eco}
# The fourth round repairs what the third's route moved and routes only the
# nets that it changes (ECO_KEEP_WIRES=1), so that what its repair reads is
# what the final database keeps but for those nets. A fifth round of the
# same kind, after the fourth round's cleanup, repairs hold at the partition
# outputs for flat timing (PARTITION OUTPUTS AT FF) with the clock kept as
# it is. Each round's cleanup routes again the nets named in the markers
# that the round's capped detailed route leaves
# (flow/scripts/route_cleanup.tcl). After the fifth round's cleanup the
# node-fetch bus hops are routed again together in their band
# (flow/scripts/bus_band.tcl), their cleanup follows, the hops' drivers take
# a faster flavor of the same cells (flow/scripts/bus_drivers.tcl), the hold
# buffers of register inputs short of setup take a faster flavor too
# (flow/scripts/setup_vt.tcl), two scan inputs into the partitions take a
# buffer for flat hold (flow/scripts/scan_hold.tcl), and the final stage
# reads that stage.
set final_source 5_14_hold
# Run 24's second round reached 6 markers at its 30th iteration and kept
# them to its 53rd; its 51st iteration took 24 minutes and its 53rd 98, each
# on one thread, so a round ends at its 35th.
set eco_detail_route_args {-droute_end_iter 35}
# The 2D global router sends 166 to 244 of each bus hop's nets into the
# spine, where their slew misses the Liberty limit at 336 pins (run 22); the
# 3D router keeps all but 5 to 41 in the band over the north row, and the
# detailed route takes the merged guides (run 24). Only the second round
# takes them: the first round of the recorded run is run 22's, on the 2D
# router's guides. The third round takes them for the hops that it reroutes.
set eco_bus_3d_guides {5_4_eco 5_5_eco}
set eco_setup_margin 5                  ;# ps, for what the reroute of a round moves
set eco_hold_margin 8                   ;# ps; run 22's round met hold by 2 ps before its reroute and missed it by 16.3 ps at FF after
set port_buffer BUFx2_ASAP7_75t_R
set eco_slow_net_slew 280              ;# ps at SS, under the Liberty limit of 320 ps for the change that routing brings
set eco_slow_net_buffer BUFx6f_ASAP7_75t_R
set eco_slow_net_span 40               ;# um of half perimeter beyond which the loads are grouped
set eco_slow_net_group 12              ;# loads at most for each buffer
set eco_hold_surplus_margin 30         ;# ps of hold slack kept at FF, for the wire that joins the chain's ends again
set eco_clock_sink_buffer BUFx4_ASAP7_75t_L
set eco_port_window 45                  ;# ps from the mean at a loaded corner, inside the 50 ps port-skew window
# um from a port register to the leaf driver it may move to: run 25's second
# round found no nearer leaf within 40 um for u_nf_channel1.out_valid (55.0
# ps before the mean at SS, 50 allowed).
set eco_port_reach 60
set eco_port_leaf_sinks 22              ;# registers at most on a leaf that takes one more
set eco_reset_release_count 6           ;# buffers, about 60 ps at FF for the 42 ps that removal missed in shift
set eco_reset_release_buffer BUFx2_ASAP7_75t_R
set eco_sync_reach 40.0                 ;# um from an edge synchronizer's outputs beyond which it moves to them
set eco_sync_leaf_reach 40.0            ;# um from a moved synchronizer to the clock leaf it takes

# PARTITION OUTPUTS AT FF
# The partition's fast view gives each output the late path's clock-to-output
# (192 ps for hit_data[18], where the partition's own early path is 167.4 ps
# with the 5% derate), so the top's sign-off reads hold at the partition
# outputs about 15 ps better than flat timing does, which missed by 4.8 ps at
# FF on 24 of u_part1's hit-queue outputs into u_spine_node1 (run 26). The
# fifth round, a trial, repairs hold with the partitions' early delays at
# 167.4 / 192 of the view's.
set eco_partition_early_derate 0.87
set eco_partition_derate_rounds {5_8_eco}
proc eco_timing_edits {round} {
  global eco_partition_early_derate eco_partition_derate_rounds
  if {$round ni $eco_partition_derate_rounds} return
  set_timing_derate -early -cell_delay $eco_partition_early_derate [get_cells u_part*]
  puts "Partition cells timed with an early derate of $eco_partition_early_derate in $round"
}

# LEVEL EDITS
# Ahead of the ECO's repair, on the routed database and its extraction.
# The clock edits (leaf upsizing, far-sink buffers, port registers moved to
# other leaves) are made in the first four rounds only. A round's repair
# reads a new clock net with no wire, and in run 28 the fifth round's
# far-sink buffer on ten of u_spine_node0's queue registers left four scan
# inputs behind it 4.0 ps short of hold at FF after the route.
set eco_clock_rounds {5_3_eco 5_4_eco 5_5_eco 5_6_eco}
proc eco_level_edits {} {
  global eco_hold_surplus_margin eco_clock_slew eco_clock_upsize eco_clock_sink_buffer
  global eco_port_window eco_port_reach eco_port_leaf_sinks eco_reset_release_count eco_reset_release_buffer
  global eco_sync_reach eco_sync_leaf_reach eco_clock_rounds eco_output
  remove_surplus_hold_buffers $eco_hold_surplus_margin
  if {$eco_output in $eco_clock_rounds} {
    buffer_far_clock_sinks $eco_clock_slew $eco_clock_upsize $eco_clock_sink_buffer
    rehome_late_port_registers $eco_port_window $eco_port_reach $eco_port_leaf_sinks
  } else {
    puts "Clock kept as it is in $eco_output"
  }
  move_edge_synchronizers {u_west_reset_sync u_east_reset_sync} $eco_sync_reach $eco_sync_leaf_reach $eco_port_leaf_sinks
  delay_reset_release {rst_n apb_rst_n} $eco_reset_release_count $eco_reset_release_buffer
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

# GATING ROOT OF A CLOCK NET
# The first cell above the net that is not a buffer or an inverter (a clock
# gate, or the clock port's net), so that two leaves with the same root carry
# the same clock with the same enable.
proc clock_gating_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "net:[$net getName]" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "inst:[$inst getName]" }
    set net [[$inst getFirstInput] getNet]
    if {$net eq "NULL"} { return "open:[$inst getName]" }
  }
  error "clock_gating_root: no root within 64 levels above [$net getName]"
}

# LATE PORT REGISTERS
# A port register whose clock arrives more than window ps from the mean at a
# loaded corner takes its clock from another leaf of the same gating root
# within reach, the one whose arrival lies nearest the mean at every corner
# on the same side of it where the register lay furthest out, if that brings
# it at least 10 ps inside the window. Its old leaf, if it was a far-sink
# buffer of an earlier round that now drives nothing, is taken out. On run
# 20's top, u_nf_west.out_valid lay 26 um from any leaf of its root but one
# 80 um away; the previous round's buffer at its pin fixed its slew and left
# it 70 to 76 ps after the mean, while a leaf of the same root 27 um away
# arrives 7 ps after the mean at SS and 28 ps at FF.
proc rehome_late_port_registers {window reach max_sinks} {
  set block [ord::get_db_block]
  sta::find_timing
  set scenes [dict keys $::library_corners]
  set means [dict create]
  foreach scene $scenes { dict set means $scene [mean_clock_arrival clk $scene] }
  # The registers that a functional port path starts or ends at: the data
  # inputs that the inputs reach, and the registers that the outputs start
  # from. The test controls, which reach every scan flop, are left out.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|test_mode|scan_in)} [get_full_name $port]]} { lappend inputs $port }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[regexp {/D$} [get_full_name $pin]]} { lappend cells [get_cells -of_objects $pin] }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set found [get_cells -quiet -of_objects $pin]
    if {[llength $found] == 1} { lappend cells $found }
  }
  set late [dict create]
  foreach cell [lsort -unique $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$clock_pin getName]] vertices] 0] rise 1]
    set off 0.0
    set side 0
    foreach scene $scenes {
      if {![dict exists $times clk $scene]} { set off -1; break }
      set dev [expr {[sta::time_sta_ui [dict get $times clk $scene]] - [dict get $means $scene]}]
      if {abs($dev) > $off} {
        set off [expr {abs($dev)}]
        set side [list $scene [expr {$dev > 0 ? 1 : -1}]]
      }
    }
    if {$off > $window} { dict set late [$inst getName] [list $off $side] }
  }
  set reach_dbu [ord::microns_to_dbu $reach]
  set taken [dict create]
  set moved 0
  set early {}
  # The latest go first, so that they have the first pick of the leaves.
  foreach entry [lsort -real -decreasing -index 1 [lmap {name found} $late {list $name {*}$found}]] {
    lassign $entry name off side
    lassign $side side_scene sign
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set root [clock_gating_root $old_net]
    lassign [$inst getLocation] x0 y0
    set best NULL
    set best_off $off
    foreach candidate [$block getInsts] {
      if {![string match BUF* [[$candidate getMaster] getName]]} continue
      set output [$candidate findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net eq "NULL" || $net eq $old_net || [$net getSigType] ne "CLOCK"} continue
      lassign [$candidate getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > $reach_dbu} continue
      # A leaf drives registers; a net above the leaves drives only buffers.
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
      }
      if {!$registers || $registers + ([dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0) >= $max_sinks} continue
      if {[clock_gating_root $net] ne $root} continue
      set times [::clock_arrival::at_vertex [lindex [[get_pins [$output getName]] vertices] 0] rise 1]
      set candidate_off 0.0
      set same_side 1
      foreach scene $scenes {
        set dev [expr {[sta::time_sta_ui [dict get $times clk $scene]] + 2.0 - [dict get $means $scene]}]
        set candidate_off [expr {max($candidate_off, abs($dev))}]
        # A register stays on the side of the mean where it was furthest
        # out: the tree stage put input registers early on purpose, for hold.
        if {$scene eq $side_scene && $dev * $sign < 0} { set same_side 0 }
      }
      if {$same_side && $candidate_off < $best_off} {
        set best $net
        set best_off $candidate_off
      }
    }
    if {$best eq "NULL" || $best_off > $window - 10.0} {
      puts [format "Late port register %s (%.1f ps from the mean) has no leaf of its root within %.0f um that is nearer" $name $off $reach]
      # An early register with no nearer leaf takes one clock buffer ahead
      # of its clock pin: u_nf_channel1.out_valid stayed 55 ps before the
      # mean at SS through run 25's and 26's rounds, with no leaf within 60 um.
      # The buffers go in after the search, whose arrivals an insertion would clear.
      if {$sign < 0} {
        lappend early [list $name [get_full_name [get_pins [$clock_pin getName]]] $x0 $y0]
      }
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr taken [$best getName]
    incr moved
    puts [format "Late port register %s: %.1f ps from the mean, moved from %s to %s (%.1f ps estimated)" \
      $name $off [$old_net getName] [$best getName] $best_off]
    # A far-sink buffer of an earlier round that now drives nothing goes.
    set loads 0
    set driver NULL
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {!$loads && $driver ne "NULL" && [string match clock_sink_buffer* [$driver getName]]} {
      puts "Far-sink buffer [$driver getName] drives nothing now and is taken out"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  foreach entry $early {
    lassign $entry name pin_name x y
    insert_buffer -buffer_cell $::eco_clock_sink_buffer -net [get_full_name [get_nets -of_objects [get_pins $pin_name]]] \
      -load_pins [list $pin_name] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name early_clock_buffer -net_name early_clock
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
    puts "Early port register $name: clock buffer [get_full_name [get_cells -of_objects $driver]] ahead of its clock pin"
  }
  puts "Late port registers moved to another leaf: $moved of [dict size $late], early ones given a clock buffer: [llength $early]"
}

# EDGE RESET SYNCHRONIZERS
# Each edge synchronizer forces the ready and valid outputs of its edge low.
# A database placed before the placement stage held them at their edges has
# all of them next to rst_n at the north edge's middle: in run 22 the west
# one's bypass gate drove l1_req_valid through five wire buffers over 300 um
# (-130.6 ps at SS) and the east one's leaf_ready (-107.5 ps). A
# synchronizer further than reach from the gates that its bypass gate feeds
# moves there with that gate; the buffers between them go, and each flop
# takes its clock from the leaf of the same gating root within leaf_reach
# whose arrival lies nearest the mean at SS. Repair then buffers the longer
# reset and test-mode wires, whose paths are not timed at 1 GHz in either
# functional or shift mode.
proc move_edge_synchronizers {syncs reach leaf_reach max_sinks} {
  set block [ord::get_db_block]
  sta::find_timing
  set mean [mean_clock_arrival clk slow]
  set moved 0
  foreach sync $syncs {
    set cells [edge_synchronizer_cells $block $sync]
    set stage2 [$block findInst $sync.stage2\$_DFF_PN0_]
    if {$stage2 eq "NULL"} { error "move_edge_synchronizers: no $sync.stage2" }
    # The bypass gate is the cell that the second stage drives.
    set gate NULL
    foreach output [$stage2 getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { set gate [$load getInst] }
      }
    }
    if {$gate eq "NULL"} { error "move_edge_synchronizers: $sync drives no gate" }
    # The buffers behind the gate and the gates that they lead to.
    set buffers {}
    set sinks {}
    set nets [list [[$gate findITerm Y] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set output [$cell findITerm Y]
        if {[regexp {^BUF} [[$cell getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
            && [llength [[$output getNet] getBTerms]] == 0} {
          lappend buffers $cell
          lappend nets [[$cell findITerm Y] getNet]
        } else {
          lappend sinks $cell
        }
      }
    }
    if {![llength $sinks]} { error "move_edge_synchronizers: $sync reaches no gate" }
    set x [expr {round([tcl::mathop::+ {*}[lmap c $sinks {lindex [$c getLocation] 0}]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap c $sinks {lindex [$c getLocation] 1}]] / double([llength $sinks]))}]
    lassign [$stage2 getLocation] x0 y0
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]
    if {$distance <= $reach} {
      puts [format "Edge synchronizer %s stands %.1f um from its gates and stays" $sync $distance]
      continue
    }
    set names [lmap c $buffers {$c getName}]
    if {[llength $names]} {
      set before [llength [$block getInsts]]
      remove_buffers {*}$names
      if {$before - [llength [$block getInsts]] != [llength $names]} {
        error "move_edge_synchronizers: remove_buffers took out [expr {$before - [llength [$block getInsts]]}] cells where [llength $names] were named"
      }
    }
    foreach cell [lsort -unique [concat $cells [list $gate]]] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    # Clock leaves of the same gating root near the new place.
    set leaf_dbu [ord::microns_to_dbu $leaf_reach]
    foreach inst $cells {
      if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
      set flop [$inst getName]
      set clock_pin [$inst findITerm CLK]
      set old_net [$clock_pin getNet]
      set root [clock_gating_root $old_net]
      set best NULL
      set best_off 1e9
      foreach candidate [$block getInsts] {
        if {![string match BUF* [[$candidate getMaster] getName]]} continue
        set output [$candidate findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || $net eq $old_net || [$net getSigType] ne "CLOCK"} continue
        lassign [$candidate getLocation] cx cy
        if {abs($cx - $x) + abs($cy - $y) > $leaf_dbu} continue
        set registers 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
        }
        if {!$registers || $registers >= $max_sinks} continue
        if {[clock_gating_root $net] ne $root} continue
        set times [::clock_arrival::at_vertex [lindex [[get_pins [$output getName]] vertices] 0] rise 1]
        if {![dict exists $times clk slow]} continue
        set off [expr {abs([sta::time_sta_ui [dict get $times clk slow]] - $mean)}]
        if {$off < $best_off} {
          set best $net
          set best_off $off
        }
      }
      if {$best eq "NULL"} { error "move_edge_synchronizers: no clock leaf of $root within $leaf_reach um of $flop's new place" }
      $clock_pin disconnect
      $clock_pin connect $best
      puts [format "Edge synchronizer flop %s: clock from %s to %s (%.1f ps from the mean at SS, its driver's output)" \
        $flop [$old_net getName] [$best getName] $best_off]
    }
    incr moved
    puts [format "Edge synchronizer %s: %d cells and its bypass gate %s moved %.1f um to (%.1f, %.1f), next to %d gates; %d buffers between them taken out" \
      $sync [llength $cells] [$gate getName] $distance [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $sinks] [llength $buffers]]
  }
  puts "Edge synchronizers moved: $moved of [llength $syncs]"
}

# RESET RELEASE IN SHIFT
# In shift mode the reset ports are timed as scan-clocked inputs with a
# minimum delay of 0 from the mean, and their release at the synchronizer
# flops' clear pins missed removal by 63.6 ps at SS, 52.1 at TT and 42.1 at
# FF (run 20). A chain of count buffers ahead of those pins delays the
# release; in functional mode the release has 900 ps of recovery slack. The
# chain is built once: a later round finds its buffers and leaves it.
proc delay_reset_release {ports count master} {
  set block [ord::get_db_block]
  set added 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "delay_reset_release: no port $port" }
    # The port's net, or the net behind its port buffer.
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach net $nets {
      # The clear pins of each synchronizer get a chain of their own next to it.
      set groups [dict create]
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESETN" &&
            [regexp {^(.*reset_sync)\.stage} $name -> sync]} {
          dict lappend groups $sync $iterm
        }
      }
      dict for {sync clears} $groups {
        set xs [lmap iterm $clears { lindex [$iterm getAvgXY] 1 }]
        set ys [lmap iterm $clears { lindex [$iterm getAvgXY] 2 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / 1000.0}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / 1000.0}]
        set names [lmap iterm $clears { get_full_name [get_pins [$iterm getName]] }]
        set current [$net getName]
        regsub -all {[^A-Za-z0-9]} $sync _ tag
        for {set i 1} {$i <= $count} {incr i} {
          set buffer reset_release_${tag}_$i
          insert_buffer -buffer_cell $master -net $current -load_pins $names -location [list $x $y] \
            -buffer_name $buffer -net_name ${buffer}_net
          # The clear pins now hang on the new buffer's net, whatever number its name was given.
          set current [[[lindex $clears 0] getNet] getName]
          incr added
        }
        puts "Reset release of $port at $sync: $count buffers ahead of [llength $clears] clear pins"
      }
    }
  }
  puts "Reset release buffers: $added"
}
