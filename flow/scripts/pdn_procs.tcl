# Vias of a supply net whose lower layer is M4 and that lie on the memory
proc memory_supply_vias {inst net_name} {
  set box [$inst getBBox]
  set count 0
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      if {[$sbox getTechVia] ne "NULL"} {
        set bottom [[$sbox getTechVia] getBottomLayer]
      } else {
        set bottom [[$sbox getBlockVia] getBottomLayer]
      }
      if {[$bottom getName] ne "M4"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr count
      }
    }
  }
  return $count
}
