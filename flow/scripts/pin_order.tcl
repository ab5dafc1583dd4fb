source flow/scripts/rbu_part_settings.tcl
source flow/scripts/read_lef.tcl
set level_dir $::env(LEVEL_DIR)

read_db $level_dir/6_final.odb
set block [ord::get_db_block]

# PIN ORDER
# One line a pin along the pin edge, west to east, with its layer, its x
# in the partition's frame and the budget that the partition's SDC gives.
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] [string tolower [$bterm getIoType]] $layer]
}
set output [open $::env(PIN_ORDER_FILE) w]
puts $output [format "%-24s %-7s %-5s %10s %s" pin dir layer x_um budget_ps]
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x name direction layer
  set minimum [expr {$direction eq "input" ? $budget_input_min : $budget_output_min}]
  set budget [expr {$name in {clk} ? "clock" : "$budget_max max, $minimum min"}]
  puts $output [format "%-24s %-7s %-5s %10.3f %s" $name $direction $layer [ord::dbu_to_microns $x] $budget]
}
close $output
puts "Pin order: [llength $pins] pins"
