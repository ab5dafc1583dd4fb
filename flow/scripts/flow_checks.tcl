# Stops the flow where a landing must fail: a constraint that matches
# nothing, an unconstrained endpoint, an illegal memory or partition, and an
# unconnected supply.

# Read an SDC and stop on any warning from it, which is how the timer reports
# a name that matches nothing
proc read_sdc_strict {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if {$warnings > 0} {
    error "$sdc_file: $warnings warnings, every constraint must match an object"
  }
}

# A reset port that only a set_max_delay bounds has no input delay, which is
# correct, so that part of check_setup is left out.
proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
}

# Every block instance lies inside the core on the manufacturing grid, is
# fixed, and overlaps no other
proc check_blocks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  if {$grid == 0} {
    set grid 1
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "block $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "block $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "block $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "blocks $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin of every instance is on its own supply net
proc check_supplies {power ground} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$open < 10} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net [list $power $ground] {
    if {![check_power_grid -net $net]} {
      error "$net grid is not connected"
    }
  }
}
