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

[[allow]]
what = "constant_output"
names = ["hit_data[81]", "hit_data[82]", "hit_data[83]", "hit_data[84]", "hit_data[85]", "hit_data[86]", "hit_data[87]", "hit_data[88]", "hit_data[89]", "hit_data[90]", "hit_data[91]", "hit_data[92]", "hit_data[93]", "hit_data[94]", "hit_data[95]"]
reason = "The hit record's top 15 bits are reserved and read as zero, as the interface specification gives them."

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "The registers are 32-bit words on word addresses, so the byte offset within a word has no load."
