# Mandalgovi-RBU

Mandalgovi-RBU (`rbu_top`) is the deferred-intersection ray bundle unit of one shader cluster of a ray-tracing GPU, in ASAP7 at a 1.0 GHz main clock (SS, 0.63 V, 100 C). Eight copies of one hardened bundle partition (`rbu_part`) each own 256 rays, collect leaf references into per-leaf bundles, fetch each leaf once and test every ray of a bundle against every triangle with an FP32 Moller-Trumbore datapath. The top level distributes rays and references, merges and multicasts leaf fetches over the L1 port, collects hit records, carries the traversal unit's 256-bit node-fetch bus across the die in four cycles and holds the APB registers.

![Routed top of run 21: the eight partitions in two rows, the spine between them and the node-fetch bus over the north row](doc/images/rbu_top_route.png)

The routed partition, with the memory columns at the west and east edges and the ray lists and the bundle table at the centre, is in `doc/images/rbu_part_route.png`, and the placed views of both levels are in `doc/images/`.

The partition is **signed off**; the top is **not**, so the design is not signed off. The partition of run 21 (run 17's detailed route after four ECO rounds, flow of commit 5eadb4c) gives `SIGNOFF PASS rbu_part` in its whole `signoff run` with 28 checks passing: setup +8.8 ps at SS, hold +1.7 ps at FF, port registers within 46.1 ps of the mean, clock pins at most 42.3 ps at TT, static drop 0.82% (an estimate on the abstract SRAM models), DRC, LVS, rtl, gatesim and mutants. The top of run 21 is run 18's route (the plan's clock trunk with a tap at each partition column and at each end of the spine) after two ECO rounds (flow of commit 5eadb4c, SDC of 92d18f7, sign-off configuration of 7bf020c), with run 21's partition in its GDS, and its whole `signoff run` passes 25 checks, among them routing, DRC, LVS, gatesim, rtl, equivalence, crossings, macros and `levels`. Open at the top: setup -83.1 ps at SS at the node-fetch entry (221 endpoints) and -36.5 ps at the output `l1_req_valid`, hold -22.8 ps at FF (757 endpoints, the bus hops from `u_nf_west` to `u_nf_channel1`), two clock pins at 60.1 ps against 60 at TT, 325 pins over the slew limit at the node-fetch bus, and 3.05% of drop against 2% with the partitions' power counted. Both levels' runs of run 21 are recorded in `runs/signoff.csv`, and `signoff/pending` says for each open item which run its figure comes from.

## Targets and results

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. Sign-off figures come from `signoff run` (SS and FF with extracted parasitics, 5% OCV, 10% on the SRAM macros, 30 ps setup and 8 ps hold uncertainty).

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock, partition | 1.0 GHz at SS, hold at FF | setup +8.8 ps at SS, hold +1.7 ps at FF, met in every mode and corner (sign-off, `SIGNOFF PASS`) | 21, sign-off |
| main clock, top | 1.0 GHz at SS, hold at FF | sign-off of run 21: setup -83.1 ps at SS (221 endpoints), `nf_in_data[143]` into `u_nf_west` behind nine hold buffers of the tree stage, and -36.5 ps at the output `l1_req_valid`; hold -18.5 ps at SS and -22.8 ps at FF (757 endpoints, the bus hops from `u_nf_west` to `u_nf_channel1`, rerouted by the second ECO round's full global route); removal in shift passes. Run 20 had setup -148.3 ps at `l1_req_ready`, hold -34.0 ps and removal -63.6 ps | 21, sign-off |
| top clock tree | port registers within 50 ps of the mean, clock pins at most 60 ps at TT | sign-off of run 21: every port register within the window at every corner (at most 42.5 ps from the mean, `u_nf_east.out_valid` at SS); clock pins at most 60.096 ps at TT, 2 pins at `u_main_reset_sync.stage1` over 60; mean insertion 658.6 ps at SS and 423.7 ps at FF. Run 20: `u_nf_west.out_valid` 76.4 ps from the mean | 21, sign-off |
| flat timing | setup and hold in every mode | func: setup -67.3 ps at SS (7 endpoints) and +147.7 ps at FF, hold -31.1 ps at SS (484 endpoints) and -28.7 ps at FF (1,508), worst at the partition hit outputs into the spine queues; shift: setup met, hold -31.1 ps at SS and -28.7 ps at FF | 21, own check |
| node-fetch latency | 4 cycles, every bit | 4 cycles in RTL simulation (bench `nfbus`); in flat timing every bit passes exactly four registers in stage order; the entry segment misses setup at SS by up to 52.3 ps (2 bits) and the second segment (`u_nf_west` to `u_nf_channel1`) misses hold by up to 22.8 ps at FF | 21, own check |
| lane count | 3 to 6, nearest 28,000 cells a partition | 3 (52,708 cells at four lanes, 47,715 at three) | 01 |
| partition cells | about 28,000, ceiling 56,000 | 52,029 placed with taps (49,455 synthesized, 45,689 logic cells with buffers and ties aside) | 21 |
| top cells | about 14,000, ceiling 28,000 | the size check passes (buffers and ties aside); 37,488 placed with taps | 21, sign-off |
| sustained test rate | at least 90% of peak | 92.56% in the steady state, 88.34% over the whole run, with one bundle-table entry per leaf and parked references (99.08% with the alternate entry that broke the specification) | sign-off bench `workload` |
| SLVT share | at most 25% at each level | 6.41% of the partition's and 3.91% of the top's routed cells | 21, own check |
| partition utilization | 52% at RTL freeze | the outline is frozen at 159.84 x 128.79 um; 52.46% of it at the floorplan and 58.8% routed | 21 |
| scan chains | at most 250 flops, one domain | 40 partition chains re-formed by clock leaf after the tree (234 to 250 flops), 32 top chains (longest 232); shift simulation passes through all 352 chains of the unit on run 10's and 11's netlists, and through the 40 chains of run 21's final partition netlist (at most 250 a chain, 314 cycles) | 10, 11, 21 |
| static IR drop | 3% in all (1% partition, 2% top) | sign-off: partition VDD 0.77% and VSS 0.82% in run 21 (3.25% and 1.87% in run 10); top VDD 2.86% and VSS 3.05% in run 21 (5.71% and 5.42% in run 11), in channel 3 beside the bus band, with each partition counted at the 52.8 mW of its own run (435.4 mW in all at TT); all rest on the abstract SRAM models and are estimates | 21 |
| coverage | 90% of lines and branches | partition 99.8% / 99.3%, top 99.9% / 99.5% | sign-off, RTL of 07e9c6e |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 18, top 28 / 15 | sign-off, RTL of 07e9c6e |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks (run 21); top: 25 checks pass, among them routing, DRC, LVS, gatesim, rtl, equivalence, crossings, macros and levels; open: slack, clocks, electrical and IR, each on the pending list | 21 |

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
| `scripts/` | landing checks, floorplan check, own sign-off checks and generators |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command is

    make ci

which runs the model's self-test, the generated-case check, the four-state reset simulation and the scan shift simulation of the partition (each also on a deliberately broken input), `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition flow through placement with the floorplan and scan check, the check that the committed partition pins and budgets are the ones the top's interface writes, and `signoff run --early` at both levels.

    make signoff

rebuilds both levels from the committed files to GDS (the partition with four ECO rounds on its routed database and the top with two), simulates scan shift through the partition's final netlist, runs `signoff run` at both levels, runs the own checks (`make own-checks`: flat timing, node-fetch bus latency, port skew, SLVT share, utilization, chain lengths and the summed static drop), shows each of them failing on its bad input (`make own-checks-bad`), and writes the hand-off set (`make handoff`, below) with its manifest, which `make handoff-verify` checks again. It takes hours. Other targets: `synth-part`, `place-part`, `route-part`, `gds-part`, `part-views`, `synth-top`, `place-top`, `route-top`, `gds-top`, `partition-sources`, `partition-interface` (writes the partition's pin placement and budget lines from the top's `flow/rbu_top/partition_interface.tcl`), `scan-shift-top` (15 minutes) and its broken variant. `PARTITION_VIEWS=folder` lets a trial top read another partition build.

`make handoff` writes `build/handoff/` with:

- the partition's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints
- the top's merged GDS, netlist, SPEF and constraints
- each level's constraints for every mode and corner, as sign-off read them
- `port_budgets.txt`, the partition's pin order and port budgets for every placed instance
- the flat timing reports, and the power and drop figures of both levels, each marked as an estimate
- `sources.txt`, which ties every view to the sign-off run that judged it, and `MANIFEST.sha256`

It stops when a view differs from what sign-off judged, unless `HANDOFF_MIXED=1`, and `make handoff-bad` shows its checks failing on bad inputs. The notes that chip integration works from are in `doc/integration.rst`.

A stage is rebuilt when the content of its inputs changes, not their dates, so build/ may be a link to a folder outside the checkout that a later checkout finds again. Every result rebuilds from the committed files. The runs recorded here were made with `STAGE_THREADS=8` (10 for the partition's detailed route) and the default is 4, so a rebuild at the default can differ in detail.

## RTL freeze

The RTL was frozen at commit c52d167, and the outlines that follow from it, 159.84 x 128.79 um for the partition at 52% utilization and 699.408 x 284.04 um for the die, are derived in the plan (Floorplan, Outlines at RTL freeze). Both outlines stay as frozen, and the partition's floorplan now sets its core instead of sizing it. The RTL has changed since for these reasons, each with its report:

- The alternate bundle-table entry (review row A1) broke the specification's one entry per leaf, as two worked cases showed. The table is direct mapped again, and references that wait on a held entry are parked (rows V2 and A1, plan section Bundle binning).
- `l1_req_data` left the L1 request stage through a multiplexer, 138 ps short of its output budget (run 11). The stage now drives the port from a register (row V1).
- The top's gate-level runs stopped on partition assertions that judged state before the reset had arrived (run 13). Five assertions now start after a reset seen at eight edges, and each spine node keeps its own copy of the partition reset, which synthesis had merged into one register.
- Icarus could not compile the parked references' slot selects, and one group index left reset unknown, which the four-state reset simulation caught. The selects are decoded and the index is reset.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure and the run that made it. The main ones, their causes and what this pass changed:

- The partition's one hold endpoint of run 19 (-6.6 ps at FF at the scan input of `u_isect.captured[5][17]`, behind the clock buffer that the third ECO round put at the far group of its leaf, whose net had no wire when that round repaired hold) is repaired by a fourth round on the third round's extraction (run 21: one hold buffer, +1.7 ps). That margin is under the 4 to 6 ps by which hold inside a block can read worse in flat timing.
- The partition's third and fourth ECO rounds, final stage, GDS and views ran by hand, stage by stage with each stage's script and environment from `flow/stages.mk`, on the second round's database, after rounds one and two had come from `make`; a `make` runs all four again.
- The top of run 21 is run 18's route after two ECO rounds (the stages `5_3_eco` and `5_4_eco` of `flow/stages.mk`), the second run stage by stage outside `make` with the stage's own script and environment. Its ECO and final stage read run 19's partition views and its sign-off run 21's; the two LEFs are the same line for line (as run 15's and 17's), and the Liberty views differ by the fourth round's one hold buffer inside the partition. Run 18 was placed on run 15's views, so `make` would rebuild the top from its floorplan.
- Top setup and hold: the second ECO round's start of the incremental global route stopped on the first round's database (GRT-0703, guides that miss moved pins), so that round routes every net globally again (`ECO_FULL_ROUTE=1`). That rerouted the node-fetch bus hops too, whose nets the ECO does not touch, so that every bit keeps the same stages and repeaters: the hops from `u_nf_west` to `u_nf_channel1` came out faster and miss hold at FF by up to 22.8 ps (757 endpoints), and the wires behind the tree stage's nine hold buffers at the bus entry came out longer (setup -83.1 ps). The round itself cleared `l1_req_ready` (-148.3 ps in run 20), the removal of the reset release in shift (a chain of six buffers at each synchronizer) and `leaf_ready`. Input paths also lose the 5% OCV on the whole clock path, since the budget reference register's clock and the capturing register's share no path that the timer credits (about 70 ps at SS).
- Top bus slew: the 325 pins over the Liberty slew (run 21) are at the node-fetch bus stages and repeaters. In run 20 the hops from channel 1 to the repeaters in channel 2 carried 2.1 to 9.3 kOhm: about half of the bits ran 166 um on M6 with 10 vias, the others left M6 for M2 to M7 (up to 356 um and 108 vias). The bus keeps the same stages and repeaters for every bit, so the ECO leaves it alone; the cause is in the corridor's routing and waits for a rebuild of the top.
- Top drop: 2.86% on VDD and 3.05% on VSS against 2%, beside the bus band in channel 3 (run 21, the grid of run 16), now with each partition counted at the 52.8 mW of its own sign-off run (435.4 mW at TT in all; run 20's 13.0 mW counted no partition power, because the partition's own run had not judged the GDS that the top held). The figure is an estimate on the abstract SRAM models. The grid needs a redesign in a rebuild of the top.
- Top clocks: the far-clock-pin buffer of the first round went by slew alone and made `u_nf_west.out_valid` the one port-skew miss of run 20. The second round moves port registers over 45 ps from the mean onto a nearer leaf of the same gating root and takes out a far-sink buffer that then drives nothing; every port register is inside the window in run 21. Two clock pins of `u_main_reset_sync.stage1` read 60.096 ps at TT against 60 after the full reroute.
- The first whole top sign-off of run 21 failed `crossings` on a `[[crossing]]` entry that the SDC change for the APB chain had left matching nothing, and `levels` on its pending row; both were corrected before the recorded run.
- Own checks on run 21 (`runs/21-partition-hold-round-and-top-second-round.rst`): flat timing misses hold by up to 31.1 ps, worst at the partition hit outputs into the spine queues (`u_part3/u_hit_queue.hit_data` to `u_spine_node3`), which the top's sign-off through the partition's views does not show, and setup by 67.3 ps at `l1_req_valid`; the port-skew check on both sides of the partition ports finds 3,084 register checks at SS outside its 30 ps window, the top side of `u_part7`'s command port up to 123.9 ps after the mean; the summed drop is 3.87% against 3%; the bus check passes its four-register count and misses hold at the second segment. SLVT share and chain lengths pass.
- Of the two findings from the crossing entries (run 13), the APB-domain scan chain's ports are now timed against `apb_clk` in both modes: the SDC finds them from the clock of the flops that they reach (against `clk` the chain's input read -71.4 ps at SS in run 20). `main_up` in the APB domain is a reset-domain crossing that the check does not judge, and stays open.
- The top grid's extra M8 straps at the partition straps' middles follow the sign-off's model, which puts each partition's current at those middles; the same stretch of strap also counts in the partition's own drop, so the sum of the two counts it twice.
- Mutant survivors that the bench does not catch, each argued by reading only in the design review (Mutants that the bench does not catch): at the partition 16, 18 and 19 (memory wrapper read registers and the table macro's clock edge, whose changes no read sees), 28 (`ref_waiting` stuck at 0, which parked references cover), control 96 (walk order) and 102 (a reset that the idle output masks); at the top 3 and 28, control 93, 95, 96, 98 and 107. Control 107 only delays a test start after a wait, and moves the workload's rate by under 0.1 point, so the bench's 90% rate check cannot see it.
- A probe traffic pattern is slow though not deadlocked: with each ray's references sent back to back to distinct one-triangle leaves and 72 references to slot 255 of every partition, one partition's credits hold the shared leaf port for 1,500 to 3,000 cycles at a time, the saturation flush issues the whole table into a full issue queue, and the four-place hit queue caps one-triangle tests in flight at four against a 56-cycle latency. The run needed 48,586 cycles where the bench allowed 30,000 for that phase; the pattern is not in the bench.
- The cell counts are well over the plan: the partition is 1.7 times its 28,000 at three lanes (48,448 synthesized), mostly the FP32 arithmetic and ray state, and the top 1.5 times its 14,000 (20,676 synthesized).

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean clone of the release commit with an empty build folder, which takes about six hours on this machine by the stage times of runs 17 and 18, and both levels to pass first. The items that it would leave open today stand in `signoff/pending`, each with its figure and run.
