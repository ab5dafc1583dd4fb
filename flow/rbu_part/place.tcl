source flow/scripts/rbu_part_settings.tcl
set level_dir $::env(LEVEL_DIR)
set library_corner SS
source flow/scripts/read_liberty.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/place_procs.tcl

read_db $level_dir/2_2_pdn.odb
read_sdc_strict $::env(SDC_FILE)
set_dont_use $dont_use_cells

# WIRE PARASITICS
# The platform's clock estimate is 51 ohm/um, almost three times what the
# M5 clock wiring has.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# SCAN SWAP
set scan_level rbu_part
set scan_output_dir $level_dir
source flow/scripts/scan_swap.tcl
foreach tie $tie_cells {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
report_placed_timing "global placement"

# SCAN STITCH
source flow/scripts/scan_stitch.tcl
global_connect
write_db $level_dir/3_1_global_place.odb

