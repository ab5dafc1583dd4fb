# Round up to a multiple of grid, both in um
proc snap_up {value grid} {
  set steps [expr {int(ceil($value / $grid - 1e-9))}]
  return [format %.3f [expr {$steps * $grid}]]
}

# The one memory of a master whose wrapper path matches pattern
proc find_memory {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in a wrapper matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc memory_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc memory_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Lower left corner of the placed outline at x y, fixed for the placer. The
# height is rounded up to the M4 pitch, which puts the memory's M4 pins on
# tracks.
proc place_memory {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list [format %.3f $x] [snap_up $y 0.048]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "Memory %-40s %-16s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
    $orientation [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc bterm_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Spread pins evenly between x_start and x_end on the edge at y, taking the
# layers in turn
proc place_pin_run {names x_start x_end y layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($x_end - $x_start) / $count}]
  set widths {M3 0.018 M5 0.024 M4 0.024 M6 0.032 M7 0.032}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [format %.3f [expr {$x_start + ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list [dict get $widths $layer] 0.5] -force_to_die_boundary
    incr index
  }
}
