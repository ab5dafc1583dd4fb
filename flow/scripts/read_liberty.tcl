# The caller sets vt_flavors (R, L, SL), memory_masters and either
# library_corner (SS, TT, FF) for one corner, or library_corners, a list of
# scene names and corners (slow SS fast FF) for several.
set platform_dir $::env(PLATFORM_DIR)
suppress_message STA 1212

proc read_corner_liberty {corner args} {
  global platform_dir vt_flavors memory_masters
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    read_liberty {*}$args $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$args $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty {*}$args $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }

  # The memories have a typical view only, so every corner reads that one.
  foreach master $memory_masters {
    read_liberty {*}$args $platform_dir/lib/NLDM/$master.lib
  }

  # The partition's own timing view of this corner, where the level holds partitions
  global partition_views
  if {[info exists partition_views]} {
    set view [dict get {SS slow TT typ FF fast} $corner]
    read_liberty {*}$args $partition_views/rbu_part_$view.lib
  }
}

if {[info exists library_corners]} {
  define_corners {*}[dict keys $library_corners]
  dict for {scene corner} $library_corners {
    read_corner_liberty $corner -corner $scene
  }
} else {
  read_corner_liberty $library_corner
}
