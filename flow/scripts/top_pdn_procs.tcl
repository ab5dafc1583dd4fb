# Span along y that all M5 pins of one supply net of a master cover, in its
# own frame (um)
proc strap_span {master_name net_name} {
  set master [[ord::get_db] findMaster $master_name]
  set bottom {}
  set top {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {$bottom eq "" || [$box yMin] > $bottom} {
        set bottom [$box yMin]
      }
      if {$top eq "" || [$box yMax] < $top} {
        set top [$box yMax]
      }
    }
  }
  if {$bottom eq ""} {
    error "$master_name has no M5 pin on $net_name"
  }
  return [list [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
}

# A fixed via of one cut array, centred on the origin, with its lower and
# upper pads as given. Sizes and pitches are x and y pairs in um.
proc array_via {name lower lower_size cut upper upper_size columns rows cut_size pitch} {
  set tech [ord::get_db_tech]
  set via [odb::dbTechVia_create $tech $name]
  foreach layer [list $lower $upper] size [list $lower_size $upper_size] {
    set half_width [ord::microns_to_dbu [expr {[lindex $size 0] / 2.0}]]
    set half_height [ord::microns_to_dbu [expr {[lindex $size 1] / 2.0}]]
    odb::dbBox_create $via [$tech findLayer $layer] -$half_width -$half_height $half_width $half_height
  }
  lassign [lmap value $cut_size {ord::microns_to_dbu $value}] cut_width cut_height
  lassign [lmap value $pitch {ord::microns_to_dbu $value}] step_x step_y
  set x0 [expr {-(($columns - 1) * $step_x + $cut_width) / 2}]
  set y0 [expr {-(($rows - 1) * $step_y + $cut_height) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + $column * $step_x}]
      set y [expr {$y0 + $row * $step_y}]
      odb::dbBox_create $via [$tech findLayer $cut] $x $y [expr {$x + $cut_width}] [expr {$y + $cut_height}]
    }
  }
  return $name
}

# pdngen places only vias of the technology, which the DEF does not carry to
# the GDS. Each supply via of the named ones is replaced by a copy in the
# block under the same name with a suffix.
proc vias_to_block {names suffix} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach name $names {
    set tech_via [$tech findVia $name]
    set copy [odb::dbVia_create $block $name$suffix]
    foreach box [$tech_via getBoxes] {
      odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set copies($name) $copy
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape getTechVia] eq "NULL"} {
          continue
        }
        set name [[$shape getTechVia] getName]
        if {![info exists copies($name)]} {
          continue
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $copies($name) $x $y [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        incr count
      }
    }
  }
  return $count
}

# Removes the M5 straps of the set at offset 0 that stand over a partition
# column, with every supply via and pad on them, and returns their count
proc prune_spine_straps {pitch halo} {
  set block [ord::get_db_block]
  set core_left [[$block getCoreArea] xMin]
  set pitch [ord::microns_to_dbu $pitch]
  set halo [ord::microns_to_dbu $halo]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend columns [list [expr {[[$inst getBBox] xMin] - $halo}] [expr {[[$inst getBBox] xMax] + $halo}]]
    }
  }
  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set straps {}
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set phase [expr {($pitch + $centre - $core_left) % $pitch}]
        if {$phase > $pitch / 4 && $phase < 3 * $pitch / 4} continue
        foreach column $columns {
          if {$centre > [lindex $column 0] && $centre < [lindex $column 1]} {
            lappend straps $shape
            break
          }
        }
      }
      foreach strap $straps {
        set x_min [$strap xMin]
        set x_max [$strap xMax]
        set y_min [$strap yMin]
        set y_max [$strap yMax]
        odb::dbSBox_destroy $strap
        # pdngen draws the M3 and M4 pads of each stack as wires of their own
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set inside [expr {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max}]
          } else {
            set inside [expr {[$shape xMin] >= $x_min && [$shape xMax] <= $x_max \
              && [$shape yMin] >= $y_min && [$shape yMax] <= $y_max}]
          }
          if {$inside} {
            odb::dbSBox_destroy $shape
          }
        }
        incr count
      }
    }
  }
  return $count
}

# Bump grid of the top as a dict (um): pitch, first_column, columns,
# first_row, rows. The pitch is fitted near bump_pitch so that a row of
# bumps lies over the middle of the partition straps in both rows, where
# the drop analysis feeds the partitions' current in.
proc bump_grid {} {
  global bump_pitch bump_pad
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set south_box [[$block findInst u_part0] getBBox]
  set north_bottom [ord::dbu_to_microns [[[$block findInst u_part4] getBBox] yMin]]
  set spine_centre [expr {([ord::dbu_to_microns [$south_box yMax]] + $north_bottom) / 2.0}]
  lassign [strap_span rbu_part VDD] span_bottom span_top
  set middle_offset [expr {$spine_centre - [ord::dbu_to_microns [$south_box yMin]] - ($span_bottom + $span_top) / 2.0}]
  set pitch [expr {2.0 * $middle_offset / (2 * round($middle_offset / $bump_pitch - 0.5) + 1)}]
  set row_pairs [expr {int(floor(($spine_centre - $bump_pad / 2.0) / $pitch - 0.5)) + 1}]
  set columns [expr {int(floor(($die_width - $bump_pad) / $pitch)) + 1}]
  return [dict create pitch $pitch columns $columns rows [expr {2 * $row_pairs}] \
    first_column [expr {($die_width - ($columns - 1) * $pitch) / 2.0}] \
    first_row [expr {$spine_centre - ($row_pairs - 0.5) * $pitch}]]
}
