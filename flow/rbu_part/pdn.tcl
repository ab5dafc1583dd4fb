source flow/scripts/rbu_part_settings.tcl
set level_dir $::env(LEVEL_DIR)
set library_corner SS
source flow/scripts/read_liberty.tcl
source flow/scripts/pdn_procs.tcl

read_db $level_dir/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the supply pins of the partition. The top lands its via
# stacks on them, so they run the full height of the core.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# MEMORY GRIDS
# The memories' supply pins are horizontal M4 bars across the whole macro,
# so the straps above take them up with one via row each.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers [list M4 $strap_layer]

pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net grid is not connected"
  }
}
# Each memory must have vias from the straps onto its M4 supply bars for
# both nets.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach net {VDD VSS} {
      set vias [memory_supply_vias $inst $net]
      puts [format "Memory %-40s %s %4d vias" [$inst getName] $net $vias]
      if {$vias == 0} {
        error "memory [$inst getName] has no $net via from the grid"
      }
    }
  }
}

write_db $level_dir/2_2_pdn.odb
