include = ["signoff/rbu_part.limits.toml", "signoff/rbu_part_sources.toml"]
design = "designs/rbu_part.json"

[files]
synth = "build/rbu_part/1_synth.v"
odb = "build/rbu_part/6_final.odb"
gds = "build/rbu_part/6_final.gds"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.65]
output_ns = [-0.02, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [-0.02, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["flow/constraints/rbu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rbu_part.sdc"]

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition has no reset synchronizer, and its clock gates take scan_en as their test enable, so test_mode has no load inside it. The port stays, so that every instance has the same scan controls as the top."
