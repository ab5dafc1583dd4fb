source flow/scripts/rbu_top_settings.tcl
set level_dir $::env(LEVEL_DIR)
set library_corner SS
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl

read_db $level_dir/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps serve the top's own rows in the spine, columns and
# channels. The M8 and M9 mesh covers the whole die, and M9 carries the
# supply pins for the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch \
  -offset [expr {$rail_strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch \
  -offset [expr {$m8_pitch / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $m9_pitch \
  -offset [expr {$m9_pitch / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}

# The kit's spacing rule between V8 cuts needs a wider cut pitch than the
# default array.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRIDS
# Each M8 strap drops a via stack onto every partition strap of its net
# that it crosses.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rbu_part \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M8}

pdngen

# SUPPLY CHECKS
check_supplies VDD VSS
write_db $level_dir/2_2_pdn.odb
