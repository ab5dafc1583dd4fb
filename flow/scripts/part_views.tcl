source flow/scripts/rbu_part_settings.tcl
set level_dir $::env(LEVEL_DIR)
set library_corner $::env(VIEW_CORNER)
source flow/scripts/read_liberty.tcl

read_db $level_dir/6_final.odb

# TIMING VIEW
# One corner a session, from the SDC without a driving cell on the inputs,
# which write_timing_model would otherwise count into every arc.
read_spef $level_dir/6_final.spef
set ::clock_tree_built 1
read_sdc flow/constraints/rbu_part_views.sdc
set_propagated_clock [all_clocks]
set view_name [dict get {SS slow TT typ FF fast} $library_corner]
write_timing_model -library_name rbu_part_$view_name -cell_name rbu_part $level_dir/rbu_part_$view_name.lib

# ABSTRACT
# Every layer that the partition uses is blocked whole, and the top adds its
# own blockages of M1 to M5 over the partitions besides.
if {$library_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/rbu_part.lef
}
