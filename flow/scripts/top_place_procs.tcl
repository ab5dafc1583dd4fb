# ENABLE COPIES
# The gates between an input port and a clock gate's enable are copied, so that the copies can stand
# with the clock gate by the port while the originals keep their other loads. A gate is taken when
# one of its inputs is the port's net or the output of a taken gate, up to depth levels back. A gate
# whose output has no other load is taken itself instead of copied, so that no original is left
# without a load. The result is the net that now carries the gate's output and whether the gate was
# taken.
proc copy_port_cone {net depth prefix copies_name} {
  upvar $copies_name copies
  if {$depth == 0} { return [list $net 0] }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} { return [list $net 0] }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return [list $net 0]
  }

  set inputs {}
  set taken 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input_net [$iterm getNet]
    if {[llength [$input_net getBTerms]]} {
      set taken 1
      lappend inputs [$iterm getMTerm] $input_net
      continue
    }
    lassign [copy_port_cone $input_net [expr {$depth - 1}] $prefix copies] copy_net input_taken
    if {$input_taken} { set taken 1 }
    lappend inputs [$iterm getMTerm] $copy_net
  }
  if {!$taken} { return [list $net 0] }

  # a gate with no other load
  if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    foreach {mterm input_net} $inputs {
      set iterm [$inst findITerm [$mterm getName]]
      if {[$iterm getNet] ne $input_net} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    lappend copies $inst
    return [list $net 1]
  }

  set block [ord::get_db_block]
  set index [llength $copies]
  set copy [odb::dbInst_create $block $master ${prefix}_enable_copy_$index]
  foreach {mterm input_net} $inputs {
    [$copy findITerm [$mterm getName]] connect $input_net
  }
  set output [odb::dbNet_create $block ${prefix}_enable_copy_${index}_net]
  [$copy findITerm [[$driver getMTerm] getName]] connect $output
  lappend copies $copy
  return [list $output 1]
}

proc copy_enable_cone {gate_name depth} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "copy_enable_cone: no instance $gate_name" }
  set enable [$gate findITerm ENA]
  set copies {}
  lassign [copy_port_cone [$enable getNet] $depth [string map {.u_icg ""} $gate_name] copies] copy_net taken
  if {!$taken} { error "copy_enable_cone: no input port within $depth gates of $gate_name" }
  if {$copy_net ne [$enable getNet]} {
    $enable disconnect
    $enable connect $copy_net
  }
  return $copies
}
