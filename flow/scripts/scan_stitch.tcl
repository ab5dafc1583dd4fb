# Source in openroad after global placement, with scan_level set: chains the SDFH flops onto scan_in/scan_out, writes build/$scan_level/scan_chains.txt and scan_stitched.v.

set scan_root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists scan_output_dir]} { set scan_output_dir [file join build $scan_level] }
set block [ord::get_db_block]
set db [ord::get_db]
set max_length 250

# CHAIN COUNT
set channel [open [file join $scan_root rtl common rbu_pkg.sv]]
set package [read $channel]
close $channel
set parameter [dict get {rbu_part PART_CHAINS rbu_top TOP_CHAINS} $scan_level]
if {![regexp "localparam\\s+int\\s+$parameter\\s*=\\s*(\\d+)" $package -> chain_count]} {
  error "scan_stitch: $parameter not found in rbu_pkg.sv"
}

# NET HELPERS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc port_bit {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  return $bterm
}

proc port_position {bterm} {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { return {} }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tie cell, alone or behind one buffer, marks a scan output that the RTL left open.
proc tied_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return 0 }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $master]} { return 1 }
  if {![string match BUF* $master]} { return 0 }
  set input [[[$driver getInst] findITerm A] getNet]
  if {$input eq "NULL"} { return 0 }
  set source [net_driver $input]
  return [expr {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]}]
}

# SCAN PORTS
# The partition's chains use every bit of its scan ports. At the top, the partitions' chains are wired
# in the RTL, and the top's own chains take the bits that the RTL leaves open.
set port_pairs {}
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set scan_in [port_bit $block "scan_in\[$index\]"]
  set scan_out [port_bit $block "scan_out\[$index\]"]
  set input_net [$scan_in getNet]
  set free_input [expr {$input_net eq "NULL" || [llength [$input_net getITerms]] == 0}]
  if {$scan_level eq "rbu_part" || ($free_input && [tied_output $scan_out])} {
    lappend port_pairs [list $index $scan_in $scan_out]
  }
  incr index
}
if {[llength $port_pairs] != $chain_count} {
  error "scan_stitch: [llength $port_pairs] free scan port pairs, $parameter is $chain_count"
}

# CLOCK DOMAINS
# Each flop's clock is traced back through clock gates, buffers and inverters to its port.
set ::scan_clock_roots [dict create]
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::scan_clock_roots $start]} { return [dict get $::scan_clock_roots $start] }
  set inverted 0
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set root "undriven:[$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      if {[regexp {INV} $master]} { set inverted [expr {!$inverted}] }
      set net [[$inst getFirstInput] getNet]
    } else {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
  }
  if {$inverted} { append root " inverted" }
  dict set ::scan_clock_roots $start $root
  return $root
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] [list $inst $x $y]
}
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
  if {[string match undriven:* $domain] || [string match "* inverted" $domain]} {
    error "scan_stitch: [llength $flops] flops on clock $domain"
  }
}

# CHAINS PER DOMAIN
# Every domain gets the chains it needs at most 250 flops long. The spare chains go one by one to the
# domain with the longest chains.
set chains_of [dict create]
set needed 0
dict for {domain flops} $domains {
  dict set chains_of $domain [expr {max(1, ([llength $flops] + $max_length - 1) / $max_length)}]
  incr needed [dict get $chains_of $domain]
}
if {$needed > $chain_count} {
  error "scan_stitch: $total flops in [dict size $domains] domains need $needed chains, $parameter is $chain_count"
}
for {set spare [expr {$chain_count - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# ORDER BY LOCATION
# Each chain is a strip at right angles to the scan pins' edge. It runs away from the edge in one half
# of the strip and back in the other, so both of its ends lie near the pins.
set positions {}
foreach pair $port_pairs {
  set position [port_position [lindex $pair 1]]
  if {[llength $position]} { lappend positions $position }
}
set die [$block getDieArea]
set strip_axis 2
set near_low 1
if {[llength $positions]} {
  lassign [lindex $positions 0] pin_x pin_y
  set from_side [expr {min($pin_x - [$die xMin], [$die xMax] - $pin_x)}]
  set from_base [expr {min($pin_y - [$die yMin], [$die yMax] - $pin_y)}]
  if {$from_base <= $from_side} {
    set strip_axis 1
    set near_low [expr {2 * $pin_y < [$die yMin] + [$die yMax]}]
  } else {
    set near_low [expr {2 * $pin_x < [$die xMin] + [$die xMax]}]
  }
}
set along_axis [expr {3 - $strip_axis}]

set chains {}
dict for {domain flops} $domains {
  set count [dict get $chains_of $domain]
  set sorted [lsort -integer -index $strip_axis $flops]
  set size [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $sorted [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set outward [lsort -integer -index $along_axis [lrange $strip 0 [expr {$half - 1}]]]
    set inward [lsort -integer -index $along_axis [lrange $strip $half end]]
    if {$near_low} {
      set inward [lreverse $inward]
    } else {
      set outward [lreverse $outward]
    }
    set members [concat $outward $inward]
    set centre [expr {([lindex $strip 0 $strip_axis] + [lindex $strip end $strip_axis]) / 2}]
    lappend chains [list $centre $domain $members]
  }
}

# Chains and port pairs are matched in order along the edge, so that no two chains cross.
set chains [lsort -integer -index 0 $chains]
set ordered_pairs $port_pairs
if {[llength $positions] == [llength $port_pairs]} {
  set keyed {}
  foreach pair $port_pairs position $positions {
    lappend keyed [list [lindex $position [expr {$strip_axis - 1}]] $pair]
  }
  set ordered_pairs {}
  foreach entry [lsort -integer -index 0 $keyed] { lappend ordered_pairs [lindex $entry 1] }
}

# STITCH
# SI takes the previous flop's QN, so every stage inverts the shifted data. The synchronizers kept
# their plain flops in scan_swap.tcl, so no chain holds one or ends on one.
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

proc drive_port {block bterm source_net location} {
  set net [$bterm getNet]
  set driver [net_driver $net]
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
    set old_net [[$driver_inst findITerm A] getNet]
    [$driver_inst findITerm A] disconnect
    [$driver_inst findITerm A] connect $source_net
    return $old_net
  }
  # The port shares its net with the tie cell: give it a net and a buffer of its own.
  set old_net $net
  $bterm disconnect
  set port_net [odb::dbNet_create $block "[$bterm getName]_scan"]
  $bterm connect $port_net
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $buffer_master "[$bterm getName]_scan_buffer"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $old_net
}

# At the top the pins stand over the gaps, away from most of a strip. Each half of the strip is then
# taken in order of its distance from the pins, so that the chain starts and ends at the flops nearest
# to them.
proc toward_pins {members position} {
  lassign $position pin_x pin_y
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    lappend keyed [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $member]
  }
  set half [expr {[llength $keyed] / 2}]
  set ordered {}
  foreach entry [concat [lsort -integer -index 0 [lrange $keyed 0 [expr {$half - 1}]]] \
                   [lsort -integer -decreasing -index 0 [lrange $keyed $half end]]] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set released {}
set report {}
foreach chain $chains pair $ordered_pairs {
  lassign $chain centre domain members
  lassign $pair index scan_in scan_out
  if {$scan_level eq "rbu_top" && [llength [port_position $scan_in]]} {
    set members [toward_pins $members [port_position $scan_in]]
  }
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "[$scan_in getName]_net"]
    $scan_in connect $previous_net
  }
  set names {}
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block [$inst findITerm QN]]
    lappend names [$inst getName]
  }
  set last [lindex $members end 0]
  lappend released [drive_port $block $scan_out $previous_net [$last getLocation]]
  lappend report [list $index [$scan_in getName] [$scan_out getName] $domain $names]
}

# Tie cells and nets that no longer drive anything are removed.
foreach net [lsort -unique $released] {
  if {[odb::dbNet_getValidNet $block [$net getId]] eq "NULL"} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Supply pins of new port buffers, where the grid's connection rules already exist
if {[llength [$block getGlobalConnects]]} {
  global_connect
}

# CHAIN LIST
file mkdir $scan_output_dir
set channel [open [file join $scan_output_dir scan_chains.txt] w]
puts $channel "# level $scan_level, $chain_count chains, $total flops, at most $max_length a chain"
puts $channel "# SI takes the previous flop's QN, so every stage inverts: scan_out shows the bit shifted in"
puts $channel "# LENGTH cycles earlier, inverted when LENGTH is odd."
puts $channel "# chain scan_in scan_out clock length"
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry index scan_in scan_out domain names
  puts $channel "chain $index $scan_in $scan_out $domain [llength $names]"
}
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry index scan_in scan_out domain names
  foreach name $names { puts $channel "flop $index $name" }
}
close $channel

write_verilog [file join $scan_output_dir scan_stitched.v]
puts "scan_stitch: $total flops in $chain_count chains over [dict size $domains] clock domains"
