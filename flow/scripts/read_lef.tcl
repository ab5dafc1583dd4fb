# The caller sets vt_flavors (R, L, SL) and memory_masters.
set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
}
