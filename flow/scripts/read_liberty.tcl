# The caller sets vt_flavors (R, L, SL), memory_masters and library_corner
# (SS, TT, FF).
set platform_dir $::env(PLATFORM_DIR)
suppress_message STA 1212

foreach flavor $vt_flavors {
  set vt ${flavor}VT
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${library_corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${library_corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${library_corner}_nldm_211120.lib.gz
}

# The memories have a typical view only, so every corner reads that one.
foreach master $memory_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
