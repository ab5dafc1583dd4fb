# Mandalgovi-RBU

Mandalgovi-RBU (`rbu_top`) is the deferred-intersection ray bundle unit of one shader cluster of a ray-tracing GPU, in ASAP7 at a 1.0 GHz main clock (SS, 0.63 V, 100 C). Eight copies of one hardened bundle partition (`rbu_part`) each own 256 rays, collect leaf references into per-leaf bundles, fetch each leaf once and test every ray of a bundle against every triangle with an FP32 Moller-Trumbore datapath. The top level distributes rays and references, merges and multicasts leaf fetches over the L1 port, collects hit records, carries the traversal unit's 256-bit node-fetch bus across the die in four cycles and holds the APB registers.

![Routed top of run 30: the eight partitions in two rows, the spine between them and the node-fetch bus in its M6 band over the north row](doc/images/rbu_top_route.png)

The routed partition, with the memory columns at the west and east edges and the ray lists and the bundle table at the centre, is in `doc/images/rbu_part_route.png`, and the placed views of both levels are in `doc/images/`.

**The top is not signed off on the RTL of this commit.** Its last finished layout and sign-off are those of runs 30 and 31 (flow of commit f77f1e7, `SIGNOFF PASS rbu_top` with 29 checks), made on the RTL before commit 32a6f32, and their GDS, netlist, extraction, flat timing and hand-off set carry none of the four mends to the top listed under RTL freeze (the fetch arbiter's unsigned index, the east column's command queue for each partition, the flush for each partition, and the flush's registers on the spine). The top's layout on the current RTL has reached its global-route stage, which in run 37's trial on provisional partition views wrote a database at setup -31.6 ps and hold -38.5 ps, the hold left to the ECO rounds; detailed routing, the ECO rounds, the later stages, the top's sign-off, the own checks and flat timing have not run on it. The partition's netlist from the current RTL is the same byte for byte as that of runs 32 and 33, and it is signed off on it: `SIGNOFF PASS rbu_part` with 28 checks (run 33, flow of commit 4d4f8c1: setup +8.8 ps at SS, hold +1.7 ps at FF, port registers within 46.1 ps of the mean, clock pins at most 42.3 ps at TT, static drop 0.82%, an estimate on the abstract SRAM models). The design is not released (Release 1.0).

The top figures in the table below are those of runs 30 and 31 on the previous RTL: setup +4.9 ps at SS, hold +6.4, +7.8 and +4.8 ps at SS, TT and FF, port registers within 45.7 ps of the mean (50 allowed), clock pins at most 54.9 ps at TT (60), no pin over the Liberty slew, static drop 1.78% (an estimate), and flat timing met in every mode and corner (hold +1.6 ps at FF, run 31). `runs/signoff.csv` holds run 33's partition and run 31's top, and `signoff/pending` says for each open item which run its figure comes from.

## Targets and results

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. Sign-off figures come from `signoff run` (SS and FF with extracted parasitics, 5% OCV, 10% on the SRAM macros, 30 ps setup and 8 ps hold uncertainty).

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock, partition | 1.0 GHz at SS, hold at FF | setup +8.8 ps at SS, hold +1.7 ps at FF, met in every mode and corner (sign-off, `SIGNOFF PASS`; run 32 on the same netlist: +20.6 and +4.0 ps) | 33, sign-off |
| main clock, top | 1.0 GHz at SS, hold at FF | sign-off of run 30: setup +4.9 ps at SS (`l1_rsp_data[23]` into `u_fill_serializer`), hold +6.4 ps at SS, +7.8 ps at TT and +4.8 ps at FF (node-fetch stage to stage), met in every mode and corner; removal passes. Run 29 had +2.1 ps and +7.3 ps at FF, run 25 setup -86.6 ps and hold -19.1 ps at FF | 30, sign-off |
| top clock tree | port registers within 50 ps of the mean, clock pins at most 60 ps at TT | sign-off of run 30: port registers within 45.7 ps of the mean at SS (39.0 at TT, 37.4 at FF), clock pins at most 54.9 ps at TT. Run 26 had 42.9 ps, run 25 one port register at 55.0 ps | 30, sign-off |
| flat timing | setup and hold in every mode | run 31, on the netlist and extraction of its sign-off timing checks: func setup +8.8 ps at SS and +180.7 ps at FF, hold +6.4 ps at SS and +1.6 ps at FF; shift setup +207.1 and +568.8 ps, hold +6.4 and +1.6 ps; all met. Run 30 (signed off) missed hold at FF by 0.2 ps on 2 top scan inputs straight into a partition's scan input, which run 31's stage buffers; run 26 missed it by 4.8 ps on 24 partition outputs | 31, own check |
| node-fetch latency | 4 cycles, every bit | 4 cycles in RTL simulation (bench `nfbus`); in flat timing every bit passes exactly four registers in stage order, with setup met by 21.1 ps at SS and hold by 4.8 ps at FF on every segment (the bus check passes) | 30, own check |
| lane count | 3 to 6, nearest 28,000 cells a partition | 3 (52,708 cells at four lanes, 47,715 at three) | 01 |
| partition cells | about 28,000, ceiling 56,000 | 49,455 synthesized, 45,689 logic cells with buffers and ties aside (run 21: 52,029 placed with taps) | 32, sign-off |
| top cells | about 14,000, ceiling 28,000 | the size check passes (buffers and ties aside); 41,270 placed, with 11,014 taps besides (final stage's report) | 30, sign-off |
| sustained test rate | at least 90% of peak | 98.45% in the steady state and 91.63% over the whole run at three lanes, on coherent traffic of 4,000 rays with more rays than slots, with a queue of four commands for each partition in the east column; 83.67% on the same traffic with the one in-order command stream of runs 21 and 31 (13 random sequences: 93.4 to 99.1%, and 79.6 to 88.7% before) | sign-off bench `workload`, RTL of this commit |
| SLVT share | at most 25% at each level | 6.41% of the partition's routed cells (run 21) and 5.76% of the top's (run 30, with the bus hops' 769 drivers in SLVT) | 21, 30, own check |
| partition utilization | 52% at RTL freeze | the outline is frozen at 159.84 x 128.79 um; 52.46% of it at the floorplan and 58.8% routed | 21 |
| scan chains | at most 250 flops, one domain | 40 partition chains re-formed by clock leaf after the tree (234 to 250 flops); 36 top chains (238 or 239 on `clk`, 179 on `apb_clk`, 8,530 flops) in run 32's trial placement; shift simulation passes through the 40 chains of run 32's final partition netlist (314 cycles), and through all 356 chains of the unit on the stitched netlist of run 32's trial top placement (`SCAN PASS: 356 chains, 308 cycles`) | 10, 11, 32 |
| static IR drop | 3% in all (1% partition, 2% top) | sign-off: partition VDD 0.77% and VSS 0.82% in run 32 (the same in run 21; 3.25% and 1.87% in run 10); top 1.78% in runs 22, 25, 26, 29 and 30 (3.05% in run 21, 5.71% in run 11), worst at the partitions' current nodes, with each partition counted at the 52.8 mW of its own run; the two levels add to 2.55% and 2.60% in runs 22, 26, 29 and 30 (`make ir-sum`); all rest on the abstract SRAM models and are estimates (drop map of runs 21 and 22 in `doc/images/rbu_top_drop.png`) | 32, 22, 30 |
| coverage | 90% of lines and branches | partition 99.8% / 99.3%, top 99.7% / 99.4% | sign-off; the partition's by `make ci` on the RTL of 9503fc2, the top's by `signoff run --only lock,design,bench,mutants,coverage` on the RTL of this commit |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 18, top 28 / 15 | sign-off; the partition's by `make ci` on the RTL of 9503fc2, the top's by `signoff run --only lock,design,bench,mutants,coverage` on the RTL of this commit |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks, on the current RTL (runs 32 and 33); top: not signed off on the current RTL, laid out on it only to its global-route stage (runs 35 to 37); SIGNOFF PASS, 29 checks, on the previous RTL (runs 30 and 31), which carries none of the four mends | 32, 31 |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file (`common`, `mem` wrappers and macro models, `part`, `top`) |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the case generator |
| `tests/` | generated cases, bad inputs for the own checks, the four-state reset simulation and the scan shift simulation |
| `flow/` | ORFS configurations for synthesis, constraints by mode, the stage scripts from floorplan to GDS with the ECO stage, and the own sign-off checks (`flow/signoff.mk`) |
| `signoff/` | sign-off configurations, locked limits, the drop-analysis feed points and the pending list |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | landing checks, floorplan check, own sign-off checks, generators and diagnostics |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command is

    make ci

which runs the model's self-test, the generated-case check, the four-state reset simulation and the scan shift simulation of the partition (each also on a deliberately broken input), `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition flow through placement with the floorplan and scan check, the check that the committed partition pins and budgets are the ones the top's interface writes, and `signoff run --early` at both levels.

    make signoff

rebuilds both levels from the committed files to GDS (the partition with four ECO rounds on its routed database; the top with five, of which the first three route every net again, the second and third with the bus hops on the 3D global router's guides and the third with every net it leaves unchanged on the second round's guides, and the fourth and fifth keep the wires of every net they leave unchanged and route only the others, the fifth with the partitions' early delays derated for hold and the clock left as it is; each ends its detailed route at the 35th iteration, and a cleanup stage routes again the nets of any markers left; then the node-fetch bus hops are routed again together in their M6 band, with every other wire kept, and cleaned up, the hops' drivers take their SLVT flavor, the hold buffers of register inputs short of setup their LVT flavor, and two scan inputs into the partitions take a buffer for flat hold), simulates scan shift through the partition's final netlist, runs `signoff run` at both levels, runs the own checks (`make own-checks`: flat timing, node-fetch bus latency, port skew, SLVT share, utilization, chain lengths and the summed static drop), shows each of them failing on its bad input (`make own-checks-bad`), and writes the hand-off set (`make handoff`, below) with its manifest, which `make handoff-verify` checks again. It takes hours. Other targets: `synth-part`, `place-part`, `route-part`, `gds-part`, `part-views`, `synth-top`, `place-top`, `route-top`, `gds-top`, `partition-sources`, `partition-interface` (writes the partition's pin placement and budget lines from the top's `flow/rbu_top/partition_interface.tcl`), `scan-shift-top` (15 minutes) and its broken variant. `PARTITION_VIEWS=folder` lets a trial top read another partition build.

`make handoff` writes `build/handoff/` with:

- the partition's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints
- the top's merged GDS, netlist, SPEF and constraints
- each level's constraints for every mode and corner, as sign-off read them
- `port_budgets.txt`, the partition's pin order and port budgets for every placed instance
- the flat timing reports, and the power and drop figures of both levels, each marked as an estimate
- `sources.txt`, which ties every view to the sign-off run that judged it, and `MANIFEST.sha256`

It stops when a view differs from what sign-off judged, unless `HANDOFF_MIXED=1`, and `make handoff-bad` shows its checks failing on bad inputs. The notes that chip integration works from are in `doc/integration.rst`.

A stage is rebuilt when the content of its inputs changes, not their dates, so build/ may be a link to a folder outside the checkout that a later checkout finds again. Every result rebuilds from the committed files. The runs recorded here were made with `STAGE_THREADS=8` (10 for the partition's detailed route, 12 for run 34's top) and the default is 4, so a rebuild at the default can differ in detail.

## RTL freeze

The RTL was frozen at commit c52d167, and the outlines that follow from it, 159.84 x 128.79 um for the partition at 52% utilization and 699.408 x 284.04 um for the die, are derived in the plan (Floorplan, Outlines at RTL freeze). Both outlines stay as frozen, and the partition's floorplan now sets its core instead of sizing it. The RTL has changed since for these reasons, each with its report:

- The alternate bundle-table entry (review row A1) broke the specification's one entry per leaf, as two worked cases showed. The table is direct mapped again, and references that wait on a held entry are parked (rows V2 and A1, plan section Bundle binning).
- `l1_req_data` left the L1 request stage through a multiplexer, 138 ps short of its output budget (run 11). The stage now drives the port from a register (row V1).
- The top's gate-level runs stopped on partition assertions that judged state before the reset had arrived (run 13). Five assertions now start after a reset seen at eight edges, and each spine node keeps its own copy of the partition reset, which synthesis had merged into one register.
- Icarus could not compile the parked references' slot selects, and one group index left reset unknown, which the four-state reset simulation caught. The selects are decoded and the index is reset.
- The fetch arbiter's round-robin pick formed its index by a size cast of a signed sum, so by the language rules partitions 4 to 7 read an index of -4 to -1, never won arbitration, and every north-row ray hung in Icarus (Verilator and Yosys read the index as unsigned). The index is now an unsigned 3-bit sum, and the four-state simulation checks a fetch and final record for a ray in partitions 1 and 4 to 7.
- On coherent traffic with more rays than slots, one partition whose head reference found no park group stopped the shared in-order command stream, and so the leaf port, for all eight partitions: 79.6 to 88.7% of peak in the steady state. The east column now keeps a queue of four commands for each partition and dispatches round robin among those whose partition has a credit (plan, Throughput). The bench's sustained workload is now that traffic.
- A software flush then waited in the east column until the commands accepted before it had left the queues of all eight partitions, so one partition stalled at its head held back the last partial bundles of every other partition: another partition's L1 request came 8,566 to 17,349 cycles after `COMMAND.flush` at three lanes, against 64 to 113 with none stalled. The east column now releases each partition's flush once the commands for that partition accepted before it have left the top.
- That flush then passed one register in every spine node, while a command passes one for each node from column 3 westward (four for column 0), so it reached partitions 0 and 4 one cycle before the last command accepted ahead of the write. A reference among the last commands that missed the walk waited for the idle flush: with `FLUSH_IDLE` at 65,535 its test finished 65,990 to 66,182 cycles after the write, against at most 899 cycles in the other columns. The spine nodes now delay the flush by as many registers as the commands for their column pass, so it reaches every partition two cycles after them (plan, Throughput, stalled partition). The bench's `flush` run checks it in partitions 0, 4 and 1.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure and the run that made it. The main ones, their causes and what this pass changed:

- The top's layout on the current RTL is not finished, and the top is not signed off on it. Its chain has run from synthesis to the global-route stage (runs 35 to 37); detailed routing, the five ECO rounds with their cleanups, the bus band, the SLVT hop drivers, the LVT hold buffers, the scan-input buffers (`flow/scripts/scan_hold.tcl`), the final stage, the sign-off, the own checks and flat timing have not run on it. Those later stages were written against the routes of runs 29 to 31, and each is to be judged again on the new route. The global-route stage repairs setup only and leaves hold to the ECO rounds (its hold repair had not finished its first pass after an hour in run 35). The tree stage balances the top's tree on M5 wire estimates, and the global route reads tap delays about twice as long (tap 5's line segment 43.3 ps against 88.9 ps in run 35), so the skew that the ECO rounds must mend is larger than the tree stage reports. The placement groups of the edge reset synchronizers, the east port clock gates and the L1 request stage are released at the start of the resize stage: the legalizer keeps other cells out of a group's region, and the east synchronizer's region is the whole east edge column below the north row, where the east input pins are. Kept through the tree stage, they sent the tree's hold buffers on those inputs into the north row's part of the column, and the global-route stage, which released them only before its repair, wrote its database at -487.1 ps of setup (`leaf_data[11]`: a 628 um global route from its pin to its hold buffer; run 37's first trial, `runs/37-top-hold-buffers-of-the-east-inputs-outside-their-column.rst`). With the groups released before the resize stage (run 37's second trial), the tree stage reads setup +2.9 ps and hold +0.8 ps (against -16.2 and -1.7 ps), the global route -33.9 ps and -36.5 ps (against -212.9 and -147.4 ps), and the stage writes its database at setup -31.6 ps and hold -38.5 ps, with no cell moved over 20 um by its detailed placement; its detailed route was stopped with the session in its first pass. The figures and pending rows below are those of runs 21 and 31 on the previous RTL.

- The partition's one hold endpoint of run 19 (-6.6 ps at FF at the scan input of `u_isect.captured[5][17]`, behind the clock buffer that the third ECO round put at the far group of its leaf, whose net had no wire when that round repaired hold) is repaired by a fourth round on the third round's extraction (run 21: one hold buffer, +1.7 ps; run 32: five hold buffers, +4.0 ps). That margin is under the 4 to 6 ps by which hold inside a block can read worse in flat timing.
- The partition's third and fourth ECO rounds, final stage, GDS and views ran by hand, stage by stage with each stage's script and environment from `flow/stages.mk`, on the second round's database, after rounds one and two had come from `make`; a `make` runs all four again.
- The top of run 26 was built stage by stage outside `make`: run 22's top (floorplan to its first ECO round, on run 21's partition views), run 25's second round and cleanup, then the third and fourth rounds, the cleanup stage and the final stage, each with its own script and the environment of `flow/stages.mk`, in a build folder of its own that then took the place of `build/rbu_top`. Run 29's fifth round ran the same way on run 26's cleanup stage, and run 30's four stages after it (bus band, its cleanup, bus drivers, setup by flavor) and its final stage on run 29's; `5_13_vt` was first run by hand to try it, and the final stage read that database. Run 31's `5_14_hold` and final stage ran the same way on a copy of run 30's folder. `make` runs the same stages; the records of runs 22, 25, 26, 29 and 30 name the threads of each.
- Top setup and hold: met in the sign-offs of runs 26, 29 and 30. Every earlier round took out every signal wire and routed the die again from a new global route, so the wires after a round had little to do with those its repair had read (run 25: repair to +5.1 ps setup and +8.0 ps hold, sign-off -86.6 and -19.1 ps). The third round routes its unchanged nets on the second round's guides (`scripts/reuse_guides.py`, 42,104 of 42,891 nets), which leaves setup +2.6 ps and hold -0.9 ps on its own extraction, and the fourth round (`ECO_KEEP_WIRES=1`) keeps the wires of the 42,728 nets it leaves unchanged and routes 209 again (`runs/26-top-third-round-on-reused-guides-and-keep-wires-round.rst`).
- Reading a routed database back into a new session, the detailed router flags 531 M1 and M2 spacing markers on unchanged wires (run 25's top), and none once the tree stage's non-default rule (double spacing on 160 upper clock nets) is taken off the nets. So the routed clock wires do not hold that rule everywhere; the sign-off's DRC passes them. Stages that keep routed wires take the rules off first (`clear_nondefault_rules`), and the nets that they route again take the default spacing.
- Top bus slew: closed in run 30 (no pin over the Liberty slew; worst 308.3 ps at SS against 320). In run 29 about 70 of the 1,024 two-pin hop nets left the M6 band over the north row, climbing a channel on M3 and running along the die's north edge on M4 or through the spine (41 pins over, up to 1,058 ps); the band had room for every hop and nothing else in it, but the global router gave the nets other ways even with the band empty. The bus stage now takes out every two-pin hop wire, keeps all others, and gives each hop's nets, in the order of their pins' height, one row each of the band's 39 gcell rows in a single gcell-wide path (M4 through the driver's gap, M6 over the partition), then the hops' drivers take their SLVT flavor, every bit alike (`runs/30-top-bus-hops-planned-in-their-band.rst`). Known weaknesses: the detailed router computes access points only for the pins of the nets that it routes, and its third start stopped in the fourth iteration on the scan-enable pin of a bus stage flop (DRT-1231), so the stage ends its route after the third iteration and leaves the rest to the cleanup; with the planned route the hop slew is mostly its 170 um of M6, and the worst load keeps 11.7 ps to the limit. The bus keeps the same stages and repeaters for every bit, so no stage buffers it.
- Setup at the L1 response inputs (run 30): with the hop wires gone from the west column and the spine, the clock nets of column tap 0 lost coupling and the fill serializer's input registers were clocked 7.3 ps earlier, against 3.4 ps at the register that the input delay counts from, so ten inputs missed setup by up to 1.8 ps in the sign-off. Each runs through six to nine hold buffers with 42 ps or more of hold at FF. A stage gives one hold buffer on each register input under 8 ps of setup at SS its LVT flavor, keeping the change only while the input's hold at FF stays over 10 ps (`flow/scripts/setup_vt.tcl`; 72 buffers, +4.9 ps in the sign-off). Its target rests on this session reading those inputs 3.2 ps better than the sign-off does, which is not explained; the stage reads only register inputs and buffers with one load.
- Hold at FF on the bus (run 30): +4.8 ps from `u_nf_channel3` to `u_nf_east` and +5.65 ps into `u_nf_channel1` on the stage's extraction, 3 to 4 ps less than before the SLVT drivers; the own flat timing reads it again with the partitions.
- Runs 23 and 24 ran the second round with the 2D router's guides for every net and kept six markers at the west edge column; the rounds now end their detailed route at the 35th iteration, and the cleanup stage (`flow/scripts/route_cleanup.tcl`) routes again the nets named in any markers left. Its rerouting branch has not run since the non-default rules were found; runs 25, 26 and 29 passed their rounds through it unchanged.
- Top drop: met at 1.78% in runs 22, 25, 26, 29 and 30 (run 21: VDD 2.86%, VSS 3.05%). Channel 3 had a single pair of the top's M5 straps under the bus band, fed from stacks 27 um apart, and read 21.3 mV; the channels and edge columns now take a second set of pairs. The worst nodes are the partitions' current nodes (12.5 mV). The figures are estimates on the abstract SRAM models.
- Top clocks: met in the sign-offs of runs 26, 29 and 30. The fourth round gives an early port register with no nearer leaf of its root one clock buffer ahead of its clock pin (`u_nf_channel1.out_valid`, 55.0 ps before the mean in run 25).
- The first whole top sign-off of run 22 was stopped by the kernel's out-of-memory killer while four flat-timing sessions ran beside it; the recorded run ran alone.
- Own checks on run 30 (`runs/30-top-bus-hops-planned-in-their-band.rst`): flat timing meets setup in every mode and corner (+8.8 ps at SS) and hold at SS (+6.4 ps), and misses hold at FF by 0.2 ps on two top scan inputs that go straight into a partition's scan input (`scan_in[152]` into `u_part3`, -0.2 ps, and `scan_in[96]` into `u_part2`, -0.1 ps), which the top's sign-off on the partition's fast view reads as met; run 29 met them by 0.4 and 1.3 ps, before the bus's planned route moved the clock's coupling. The bus check passes (four registers a bit, setup +21.1 ps at SS, hold +4.8 ps at FF); the port-skew check on both sides of the partition ports finds 2,102 register checks at SS and 1,324 at FF outside its 30 ps window, the partition's own port registers up to 57.5 ps after the mean and the top's up to 72.6 ps at SS, so the partition's tree has to change as well as the top's; SLVT share (5.76% at the top), chain lengths and the summed drop (2.55% and 2.60% against 3%) pass. On run 31, with a buffer ahead of each of those two partition pins (`flow/scripts/scan_hold.tcl`), flat timing passes in every mode and corner (hold +1.6 ps at FF, now `scan_in[252]` into `u_part6`) and the bus check passes as before (`runs/31-top-scan-input-hold-buffers.rst`); the other own checks read its whole sign-off and were not run on it.
- Flat hold at the partition outputs: a fifth round that keeps the unchanged wires and times the partition cells with an early derate of 0.87 (the partition's own early clock-to-output with the 5% derate over its fast view's, 167.4 / 192 ps) repairs hold for what flat timing reads. Its first start (run 28) missed hold in the sign-off by 4.0 ps at FF on four scan inputs of `u_spine_node0`'s queue registers, behind a far-sink clock buffer that the round itself put in; the clock edits are now made in the first four rounds only. The second start (run 29) meets flat timing everywhere (hold +0.4 ps at FF); its whole sign-off left only electrical open (`runs/29-top-fifth-round-with-the-clock-kept.rst`), which run 30 closed.
- Of the two findings from the crossing entries (run 13), the APB-domain scan chain's ports are now timed against `apb_clk` in both modes: the SDC finds them from the clock of the flops that they reach (against `clk` the chain's input read -71.4 ps at SS in run 20). `main_up` in the APB domain is a reset-domain crossing that the check does not judge, and stays open.
- The top grid's extra M8 straps at the partition straps' middles follow the sign-off's model, which puts each partition's current at those middles; the same stretch of strap also counts in the partition's own drop, so the sum of the two counts it twice.
- The partition's fast Liberty view gives each output the late path's clock-to-output (`write_timing_model` writes one delay an arc; 192 ps where the early path is 176 ps at FF for `hit_data[18]`), so the top's sign-off reads hold at the partition outputs about 12 ps better than flat timing does. Flat timing judges those paths.
- Mutant survivors that the bench does not catch, each argued by reading only in the design review (Mutants that the bench does not catch): at the partition 16, 18 and 19 (memory wrapper read registers and the table macro's clock edge, whose changes no read sees), 28 (`ref_waiting` stuck at 0, which parked references cover), control 96 (walk order) and 102 (a reset that the idle output masks); at the top 4 and 28, control 90 (the east column's in-flight status one cycle late after a handshake on an idle unit, inside the lag that `STATUS` may have), 96, 97, 99 and 108 (control 94, a survivor on earlier RTL, is now set aside by the sign-off's own rule and redrawn). Control 108 only delays a test start after a wait, and moves the workload's rate by under 0.1 point, so the bench's 90% rate check cannot see it.
- The bench's queued-flush case (bench `flush`) writes `COMMAND.flush` while a partition's last reference waits in the top's queue for it, and checks that the reference's bundle is requested within 1,000 cycles of the write. It fails on the spine with one flush register in every node (partitions 0 and 4) and on an east column that sends each partition its flush at once, ignoring the commands still queued for it (partition 0), and passes on the current RTL (169, 368 and 270 cycles in partitions 0, 4 and 1). It cannot tell a flush that arrives in the same cycle as the last command from one that arrives later, since both are correct at the ports, and it runs in partitions 0, 4 and 1 only, with fixed hit-port release times.
- A probe traffic pattern is slow though not deadlocked: with each ray's references sent back to back to distinct one-triangle leaves and 72 references to slot 255 of every partition, one partition's credits hold the shared leaf port for 1,500 to 3,000 cycles at a time, the saturation flush issues the whole table into a full issue queue, and the four-place hit queue caps one-triangle tests in flight at four against a 56-cycle latency. The run needed 48,586 cycles where the bench allowed 30,000 for that phase; the pattern is not in the bench.
- The cell counts are well over the plan: the partition is 1.7 times its 28,000 at three lanes (48,448 synthesized), mostly the FP32 arithmetic and ray state, and the top 1.5 times its 14,000 (20,676 synthesized).

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean clone of the release commit with an empty build folder, which takes more than one session on this machine by the stage times of runs 17 to 30. The partition passes its sign-off on the current RTL (run 33); the top does not, since it has not been laid out on it. The items open today stand in `signoff/pending`, each with its figure and run: the top's layout and sign-off on the current RTL (`top_layout`), and the own port-skew window on both sides of the partition ports (2,102 register checks at SS and 1,324 at FF outside 30 ps, run 30, on the previous RTL).
