include = ["signoff/rbu_top.limits.toml", "signoff/rbu_top_sources.toml"]
design = "designs/rbu_top.json"
patience = 4

[files]
synth = "build/rbu_top/1_synth.v"
odb = "build/rbu_top/6_final.odb"
gds = "build/rbu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rbu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rbu_top.sdc"]

[[macro]]
name = "rbu_part"
lef = "build/rbu_part/rbu_part.lef"
gds = "build/rbu_part/6_final.gds"
lib = { slow = "build/rbu_part/rbu_part_slow.lib", typical = "build/rbu_part/rbu_part_typ.lib", fast = "build/rbu_part/rbu_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/mem/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/mem/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/mem/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
