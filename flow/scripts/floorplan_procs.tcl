# Round up to a multiple of grid, both in um
proc snap_up {value grid} {
  set steps [expr {int(ceil($value / $grid - 1e-9))}]
  return [format %.3f [expr {$steps * $grid}]]
}

# The one memory of a master whose wrapper path matches pattern, matched
# without the escapes that the database keeps in front of brackets
proc find_memory {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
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

proc memory_top {inst} {
  return [ord::dbu_to_microns [[$inst getBBox] yMax]]
}

# Lower left corner of the placed outline at x y, fixed for the placer. The
# height is rounded up to y_grid: the M4 pitch puts a memory's pins on
# tracks.
proc place_block {inst x y orientation y_grid} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list [format %.3f $x] [snap_up $y $y_grid]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "Block %-40s %-16s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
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

# Signal pins matching the patterns, in pattern order and each bus by bit
proc ordered_bterms {patterns} {
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [bterm_names $pattern]] {
      if {[lsearch -exact $ordered $name] < 0} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Spread pins evenly from start to end along one edge (north, south: x;
# west, east: y) at the edge coordinate, taking the layers in turn
proc place_pin_run {names start end edge_coordinate layers edge} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / $count}]
  set widths {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [format %.3f [expr {$start + ($index + 0.5) * $step}]]
    # The pin shape runs 0.5 um into the die along its layer.
    if {$edge in {north south}} {
      set location [list $along $edge_coordinate]
      set size [list [dict get $widths $layer] 0.5]
    } else {
      set location [list $edge_coordinate $along]
      set size [list 0.5 [dict get $widths $layer]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc check_all_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pin [$bterm getName] is not placed"
    }
  }
}
