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

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_sync.stage*", "u_west_reset_sync.stage*", "u_east_reset_sync.stage*"]
modes = ["func"]
reason = "The main reset clears the clk-domain reset synchronizers (rbu_reset_sync) at once and is released through their two flops. u_main_reset_sync drives the domain's synchronous reset, u_west_reset_sync and u_east_reset_sync force the ready and valid outputs of their edge low."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_regs.u_main_reset_sync.stage*"]
modes = ["func"]
reason = "The main reset is also seen in the APB domain through a reset synchronizer clocked by apb_clk (rbu_reset_sync), whose output main_up falls at once and rises two apb_clk edges after rst_n. It aborts a transfer in progress and sets STATUS.main_reset."

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage*"]
modes = ["func"]
reason = "The APB reset clears u_apb_reset_sync (rbu_reset_sync) at once and is released through its two apb_clk flops. The synchronizer drives the APB domain's synchronous reset and forces apb_ready low."

# The check does not search shift mode, so this entry takes no crossing at present. It gives the
# synchronizer bypass an entry of its own, apart from the functional reset entries.
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "With test_mode at 1 every rbu_reset_sync passes its raw reset straight to the domain, and with scan_en at 1 every flop takes its scan input. The shift constraints time both resets as inputs of their own clock."

# APB TRANSFER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.xfer_req"]
to = ["u_main_regs.u_req_sync.stage1"]
reason = "Request level of the four-phase transfer handshake, synchronized into clk by u_main_regs.u_req_sync (rbu_sync). It stays high until the acknowledge has come back or either domain is reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_main_regs.xfer_ack"]
to = ["u_apb_regs.u_ack_sync.stage1"]
reason = "Acknowledge level of the transfer handshake, synchronized into apb_clk by u_apb_regs.u_ack_sync (rbu_sync). It rises one clk edge after the synchronized request and falls once the request has fallen or at a main reset."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.xfer_main", "u_apb_regs.xfer_write", "u_apb_regs.xfer_addr", "u_apb_regs.xfer_wdata", "u_apb_regs.xfer_config"]
reason = "Bundled data of the request, held stable by the RTL structure. It is clocked through u_apb_regs.u_xfer_gate, whose enable needs xfer_req and the synchronized acknowledge both low, so it loads at the edge that raises xfer_req and cannot change while xfer_req is high or the acknowledge is still seen. The main domain uses it only in the cycle in which u_main_regs.u_req_sync shows the request and xfer_ack is still low, within three clk cycles of the request, which is less than the apb_clk period that xfer_req stays high at least. The SDC bounds the data to one clk period, less than the synchronizer's two edges."

[[crossing]]
scheme = "qualified"
from = ["u_main_regs.xfer_rdata", "u_main_regs.xfer_error"]
reason = "Bundled data of the acknowledge, held stable by the RTL structure. It is clocked through u_main_regs.u_read_gate only at the edge that raises xfer_ack, and it cannot load again before xfer_ack has fallen and a new request has arrived, which needs xfer_req low, so after the APB side has taken it. The APB side reads it only when u_apb_regs.u_ack_sync shows the acknowledge, in the transfer's last cycle."

# STATUS LEVELS
[[crossing]]
scheme = "synchroniser"
from = ["u_main_regs.loaded", "u_main_regs.idle"]
to = ["u_apb_regs.u_loaded_sync.stage1", "u_apb_regs.u_idle_sync.stage1"]
reason = "Single-bit status levels of the main domain (STATUS.main_ready and STATUS.idle), each synchronized into apb_clk by its own rbu_sync. Each is used on its own, with no data bundled to it."

