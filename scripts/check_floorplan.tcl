# Run in openroad from the project's root:
#   CHECK_LEVEL_DIR=build/rbu_part CHECK_SETTINGS=flow/scripts/rbu_part_settings.tcl \
#   CHECK_TOP_SETTINGS=flow/scripts/rbu_top_settings.tcl CHECK_CHAINS=build/rbu_part/scan_chains.txt \
#   PLATFORM_DIR=... openroad -no_init -exit scripts/check_floorplan.tcl
# Exits with 1 when any item fails, or when an input is missing.

set failures 0
set checks 0

proc pass {item detail} {
  incr ::checks
  puts "PASS $item: $detail"
}

proc fail {item detail} {
  incr ::checks
  incr ::failures
  puts "FAIL $item: $detail"
}

proc expect {item condition detail} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $item $detail
  } else {
    fail $item $detail
  }
}

proc boxes_overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

foreach name {CHECK_LEVEL_DIR CHECK_SETTINGS CHECK_TOP_SETTINGS CHECK_CHAINS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
set level_dir $::env(CHECK_LEVEL_DIR)
foreach file [list $::env(CHECK_SETTINGS) $::env(CHECK_TOP_SETTINGS) $::env(CHECK_CHAINS) \
                $level_dir/2_1_floorplan.odb $level_dir/3_place.odb] {
  if {![file readable $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# SETTINGS
namespace eval top_settings {
  source $::env(CHECK_TOP_SETTINGS)
}
source $::env(CHECK_SETTINGS)

expect routing {$min_routing_layer eq "M2"} "min_routing_layer is $min_routing_layer, wanted M2"
expect routing {$max_routing_layer eq "M5"} "max_routing_layer is $max_routing_layer, wanted M5"
expect routing {$top_settings::min_routing_layer eq "M2"} \
  "top min_routing_layer is $top_settings::min_routing_layer, wanted M2"
expect routing {$top_settings::max_routing_layer eq "M7"} \
  "top max_routing_layer is $top_settings::max_routing_layer, wanted M7"
expect pins {$pin_edge eq "north"} "pin edge is $pin_edge, wanted north"
expect pins {[lsort $pin_layers] eq {M3 M5}} "pin layers are $pin_layers, wanted M3 M5"
expect utilization {abs($core_utilization - 0.52) < 1e-6} "target utilization is $core_utilization, wanted 0.52"

# UTILIZATION AT THE FLOORPLAN
# The outline is snapped to the site and row grid, so the floorplan may
# land within one point of the target.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $level_dir/2_1_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set floorplan_utilization [expr {100.0 * $used / $core_area}]
expect utilization {abs($floorplan_utilization - 100.0 * $core_utilization) <= 1.0} \
  [format "%.2f%% of a %.1f um2 core at the floorplan, target %.0f%% +- 1" \
     $floorplan_utilization $core_area [expr {100.0 * $core_utilization}]]
odb::dbDatabase_destroy $floorplan_db

# PLACED PARTITION
set library_corner SS
source flow/scripts/read_liberty.tcl
read_db $level_dir/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
expect routing {[[$tech findRoutingLayer $min_level] getName] eq $min_routing_layer} \
  "database min routing layer is [[$tech findRoutingLayer $min_level] getName]"
expect routing {[[$tech findRoutingLayer $max_level] getName] eq $max_routing_layer} \
  "database max routing layer is [[$tech findRoutingLayer $max_level] getName]"

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $placed_area / ([um [$core dx]] * [um [$core dy]])}]
expect utilization {$placed_utilization <= 70.0} \
  [format "%.2f%% placed (cells, taps and memories), at most 70%%" $placed_utilization]

# MEMORIES
# Each memory of the plan is found by master and wrapper path, has the
# planned orientation, touches the outline on its planned edges, stands on
# the south edge, at its planned height or on another memory with the
# stacking gap, and keeps its halo free of rows and cells.
set grid [expr {int(round(0.05 * [$tech getDbUnitsPerMicron]))}]
set halo [expr {int(round($macro_halo * [$tech getDbUnitsPerMicron]))}]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_boxes [$inst getBBox]
  }
}
foreach {role master pattern orientation edges} $memory_plan {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail memory "$role: [llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  expect memory {[$inst getOrient] eq $orientation} "$role [$inst getName] is [$inst getOrient], wanted $orientation"
  foreach edge $edges {
    switch $edge {
      west { set gap [expr {[$box xMin] - [$core xMin]}] }
      east { set gap [expr {[$core xMax] - [$box xMax]}] }
      south { set gap [expr {[$box yMin] - [$core yMin]}] }
      north { set gap [expr {[$core yMax] - [$box yMax]}] }
    }
    expect memory {$gap >= 0 && $gap < $grid} [format "%s is %.3f um from the %s edge of the core" $role [um $gap] $edge]
  }
  if {"south" ni $edges && [info exists ${role}_lift]} {
    set gap [expr {[$box yMin] - [$core yMin] - int(round([set ${role}_lift] * [$tech getDbUnitsPerMicron]))}]
    expect memory {$gap >= 0 && $gap < $grid} [format "%s is %.3f um off its planned height" $role [um $gap]]
  } elseif {"south" ni $edges} {
    set supported 0
    set stack [expr {int(round($stack_gap * [$tech getDbUnitsPerMicron]))}]
    foreach other $memory_boxes {
      set gap [expr {[$box yMin] - [$other yMax] - $stack}]
      if {$gap >= 0 && $gap < $grid && [$other xMin] < [$box xMax] && [$box xMin] < [$other xMax]} {
        set supported 1
      }
    }
    expect memory {$supported} "$role stands on the memory below it, $stack_gap um above"
  }

  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set rows 0
  foreach row [$block getRows] {
    if {[boxes_overlap $keepout [corners [$row getBBox]]]} {
      incr rows
    }
  }
  set cells 0
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] && [boxes_overlap $keepout [corners [$other getBBox]]]} {
      incr cells
    }
  }
  expect halo {$rows == 0 && $cells == 0} \
    "$role keeps a $macro_halo um halo: $rows rows and $cells cells inside it"
}

# PINS
# Every signal pin lies on the pin edge on a pin layer, the interfaces follow
# the pin order without mixing, and the clock is at the centre.
set off_edge {}
set off_layer {}
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend off_edge $name
    continue
  }
  foreach bpin $pins {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box yMax] != [$die yMax]} {
        lappend off_edge $name
      }
      if {[[$pin_box getTechLayer] getName] ni $pin_layers} {
        lappend off_layer $name
      }
      dict set pin_x $name [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
}
expect pins {[llength $off_edge] == 0} \
  "[llength $off_edge] pins off the north edge [lrange [lsort -unique $off_edge] 0 4]"
expect pins {[llength $off_layer] == 0} \
  "[llength $off_layer] pins off $pin_layers [lrange [lsort -unique $off_layer] 0 4]"

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {[dict exists $pin_x clk]} {
  set offset [um [expr {abs([dict get $pin_x clk] - $centre)}]]
  expect pins {$offset <= 1.0} [format "clk is %.3f um from the centre of the edge" $offset]
} else {
  fail pins "clk has no pin"
}

set previous_end -1
set previous_group ""
foreach pattern $pin_order {
  set xs {}
  dict for {name x} $pin_x {
    if {[string match $pattern $name]} {
      lappend xs $x
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  expect pins {[lindex $xs 0] > $previous_end} \
    [format "%s starts at %.2f um, after %s" $pattern [um [lindex $xs 0]] \
       [expr {$previous_group eq "" ? "the corner" : $previous_group}]]
  set previous_end [lindex $xs end]
  set previous_group $pattern
}

# SCAN CHAINS
# At most max_scan_chain_length flops a chain, as many as the chain line
# states, every flop in the placed design, and one clock on all of them.
read_sdc flow/constraints/rbu_part.sdc
set stated {}
set members {}
set input [open $::env(CHECK_CHAINS)]
while {[gets $input line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+(\S+)\s+(\d+)\s*$} $line -> index domain length]} {
    dict set stated $index [list $domain $length]
  } elseif {[regexp {^flop\s+(\d+)\s+(\S+)\s*$} $line -> index name]} {
    dict lappend members $index $name
  }
}
close $input
expect scan {[dict size $stated] > 0} "[dict size $stated] chains in $::env(CHECK_CHAINS)"
set longest 0
dict for {index entry} $stated {
  lassign $entry domain length
  set names [expr {[dict exists $members $index] ? [dict get $members $index] : {}}]
  set count [llength $names]
  set longest [expr {max($longest, $count)}]
  if {$count > $max_scan_chain_length} {
    fail scan "chain $index has $count flops, at most $max_scan_chain_length"
  }
  if {$count != $length} {
    fail scan "chain $index lists $count flops but states $length"
  }
  set clocks {}
  set missing 0
  foreach name $names {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 0} {
      incr missing
      continue
    }
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {$missing > 0} {
    fail scan "chain $index: $missing flops are not in the placed design"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ne $domain} {
    fail scan "chain $index is clocked by {$clocks}, stated $domain"
  }
}
expect scan {$longest <= $max_scan_chain_length} "longest chain $longest flops, at most $max_scan_chain_length"

puts "check_floorplan: $checks checks, $failures failures"
exit [expr {$failures > 0}]
