set odb $::env(UTILIZATION_ODB)
set stats $::env(UTILIZATION_STATS)
if {![file exists $odb]} {
  puts "FAIL utilization: $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc area {box} {
  return [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::units * $::units)}]
}

# AREAS
# Cells are row instances with signal pins, so fill and decap stay out of the count.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area [$inst getBBox]]}]
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} continue
  set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  incr cells
}

set channel [open $stats w]
puts $channel "core_area_um2 [area [$block getCoreArea]]"
puts $channel "cell_area_um2 $cell_area"
puts $channel "tap_area_um2 $tap_area"
puts $channel "macro_area_um2 $macro_area"
puts $channel "cells $cells"
close $channel
puts "utilization: [$block getName] areas written to $stats"
