# Source in openroad after the floorplan and before global placement, with scan_level set: swaps DFFHQN flops for SDFH in place (SE on scan_en, SI open) and writes build/$scan_level/scan_swap.txt.

set scan_root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists scan_output_dir]} { set scan_output_dir [file join build $scan_level] }
set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZERS
# Reset and crossing synchronizers stay out of the chains. Their instance names are read from the RTL,
# and every flop inside an instance of rbu_sync or rbu_reset_sync is a stage. Synthesis may name the
# last stage after the output it drives, so the flop names below the instance are not relied on.
set sync_names {}
foreach file [glob -directory [file join $scan_root rtl] */*.sv] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {^\s*rbu_(?:reset_)?sync\s+(\w+)\s*\(} $text] {
    lappend sync_names $name
  }
}
set sync_pattern {^$}
if {[llength $sync_names]} {
  set sync_pattern "(^|\[./\])([join [lsort -unique $sync_names] |])\[./\]"
}

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# swapMaster refuses a master with more pins, so each flop is rebuilt under its own name
# with the same nets on D, CLK and QN.
proc swap_flop {block inst scan_master scan_enable} {
  set name [$inst getName]
  set module [$inst getModule]
  $inst rename "${name}__swapped"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setLocation {*}[$inst getLocation]
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
}

set swapped 0
set scanned 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ASYNC_DFF|DFF|DHL|DLL|SDF)} $master]} continue
  set name [$inst getName]
  if {[regexp $sync_pattern $name]} {
    lappend kept [list $name $master]
  } elseif {[regexp {^SDFH} $master]} {
    incr scanned
  } elseif {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    swap_flop $block $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $scan_enable
    incr swapped
  } else {
    lappend refused [list $name $master]
  }
}

# Supply pins of the new flops, where the grid's connection rules already exist
if {[llength [$block getGlobalConnects]]} {
  global_connect
}

# REPORT
file mkdir $scan_output_dir
set channel [open [file join $scan_output_dir scan_swap.txt] w]
puts $channel "swapped $swapped"
puts $channel "already_scan $scanned"
puts $channel "unscanned [llength $kept]"
puts $channel "unscannable [llength $refused]"
foreach entry [lsort -index 0 $kept] {
  puts $channel "unscanned [lindex $entry 0] [lindex $entry 1] synchronizer"
}
foreach entry [lsort -index 0 $refused] {
  puts $channel "unscannable [lindex $entry 0] [lindex $entry 1]"
}
close $channel
puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer flops left out"

if {[llength $refused]} {
  error "scan_swap: [llength $refused] flops outside the synchronizers have no scan twin, first [lindex $refused 0]"
}
