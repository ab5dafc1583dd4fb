# ECO EDITS SHARED BY BOTH LEVELS
# Sourced by each level's ECO settings; each level's eco_level_edits decides
# which of them a round makes.

# FAR CLOCK SINKS
# Clock pins over the slew bound at SS whose leaf buffer has no larger size in
# the upsizing list get a buffer of their own at their centre. On run 18's
# top, u_nf_channel3.out_valid's clock pin lay far from its leaf (85.5 ps at
# SS, 84.2 at TT) and 75 ps ahead of the mean. On run 19's partition, a leaf
# of 20 registers in two groups 16 um apart reached the far group at 90 ps at
# SS after its driver had taken the largest size.
proc buffer_far_clock_sinks {threshold upsize master} {
  set far [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $threshold} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    # Clock gates drive their registers straight, and are sized with the gate.
    regexp {^([^_]+)_} [get_property [get_cells -of_objects $driver] ref_name] -> size
    if {![string match BUF* $size] || [dict exists $upsize $size]} continue
    dict lappend far [get_full_name $net] [get_full_name $pin]
  }
  set added 0
  dict for {net pins} $far {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / 1000.0}]
    incr added
    insert_buffer -buffer_cell $master -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name clock_sink_buffer_$added -net_name clock_sink_$added
    puts "Clock sink buffer on $net for [llength $pins] pins: [join $pins]"
  }
  puts "Clock sink buffers: $added"
}

# NON-DEFAULT RULES ON A ROUTED DATABASE
# The tree stage gives its upper clock nets a rule of double spacing. Read
# back into a new session, run 25's routed top showed 531 detailed-route
# markers on wires that no stage had changed (M1 and M2 spacing, 521 of them
# naming a clock net, 58 of the 160 nets with the rule among them), and none
# with the rules taken off the nets; the sign-off DRC passes those wires. A
# stage that keeps the routed wires and routes only some nets again takes the
# rules off first, so that its detailed route sees only its own changes; the
# nets that it routes again then take the default spacing.
proc clear_nondefault_rules {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Non-default rules taken off $cleared nets"
  return $cleared
}
