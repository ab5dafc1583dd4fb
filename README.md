# Mandalgovi-RBU

Mandalgovi-RBU (`rbu_top`) is the deferred-intersection ray bundle unit of one shader cluster of a ray-tracing GPU, in ASAP7 at a 1.0 GHz main clock (SS, 0.63 V, 100 C). Eight copies of one hardened bundle partition (`rbu_part`) each own 256 rays, collect leaf references into per-leaf bundles, fetch each leaf once and test every ray of a bundle against every triangle with an FP32 Moller-Trumbore datapath. The top level distributes rays and references, merges and multicasts leaf fetches over the L1 port, collects hit records, carries the traversal unit's 256-bit node-fetch bus across the die in four cycles and holds the APB registers.

![Routed top of run 25: the eight partitions in two rows, the spine between them and the node-fetch bus in the band over the north row](doc/images/rbu_top_route.png)

The routed partition, with the memory columns at the west and east edges and the ray lists and the bundle table at the centre, is in `doc/images/rbu_part_route.png`, and the placed views of both levels are in `doc/images/`.

The partition is **signed off**; the top is **not**, so the design is not signed off. The partition of run 21 (run 17's detailed route after four ECO rounds, flow of commit 5eadb4c) gives `SIGNOFF PASS rbu_part` in its whole `signoff run` with 28 checks passing: setup +8.8 ps at SS, hold +1.7 ps at FF, port registers within 46.1 ps of the mean, clock pins at most 42.3 ps at TT, static drop 0.82% (an estimate on the abstract SRAM models), DRC, LVS, rtl, gatesim and mutants. The top of run 25 (flow of commit 4eeb3f8) is run 22's top, rebuilt from its floorplan on run 21's partition views with one ECO round, followed by a second ECO round that moves the edge reset synchronizers to their outputs, takes out surplus hold buffers, strengthens slow clock leaves and routes every net again with the node-fetch bus hops on the 3D global router's guides. Its whole `signoff run`, with run 21's partition in its GDS, ends `SIGNOFF OPEN rbu_top (not signed off): 26 passed; open: slack, clocks, electrical`; IR (1.78%, an estimate), routing, DRC, LVS, gatesim, rtl, equivalence, crossings, macros and `levels` pass. Open at the top: setup -86.6 ps at SS on 25 endpoints at the node-fetch entry, hold -19.1 ps at FF on 20 endpoints and -6.3 ps at TT on 5, one port register 55.0 ps from the mean (50 allowed), and 57 pins over the Liberty slew at SS at the bus (run 22: setup -130.6 ps, hold -16.3 ps on 164 endpoints, 31 clock pins over 60 ps at TT, 336 slew pins). Run 21's partition and run 25's top are recorded in `runs/signoff.csv`, and `signoff/pending` says for each open item which run its figure comes from.

## Targets and results

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. Sign-off figures come from `signoff run` (SS and FF with extracted parasitics, 5% OCV, 10% on the SRAM macros, 30 ps setup and 8 ps hold uncertainty).

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock, partition | 1.0 GHz at SS, hold at FF | setup +8.8 ps at SS, hold +1.7 ps at FF, met in every mode and corner (sign-off, `SIGNOFF PASS`) | 21, sign-off |
| main clock, top | 1.0 GHz at SS, hold at FF | sign-off of run 25: setup -86.6 ps at SS (25 endpoints, worst `nf_in_data[91]` into `u_nf_west` at the node-fetch entry, whose nets detour round the west edge column's hold buffers); hold met at SS, -6.3 ps at TT (5 endpoints) and -19.1 ps at FF (20 endpoints, scan inputs of `u_spine_node1`); removal passes. Run 22 had setup -130.6 ps at the output `l1_req_valid` and -59.3 ps into registers (239 endpoints), hold -16.3 ps at FF (164 endpoints) | 25, sign-off |
| top clock tree | port registers within 50 ps of the mean, clock pins at most 60 ps at TT | sign-off of run 25: no clock pin over 60 ps at TT (run 22: 31, up to 77.1 ps); one port register outside the window, `u_nf_channel1.out_valid` 55.0 ps before the mean at SS; mean insertion 659.3 ps at SS and 418.5 ps at FF (final stage's report) | 25, sign-off |
| flat timing | setup and hold in every mode | func: setup -72.5 ps at SS (17 endpoints, the node-fetch entry into `u_nf_west`) and +184.5 ps at FF, hold -13.7 ps at SS (1 endpoint, `scan_in[345]`) and -19.1 ps at FF (49, `u_spine_node1`'s queue registers, with the partitions' hit-queue outputs into it at up to -9.6 ps); shift: setup met, hold -13.7 ps at SS and -19.1 ps at FF. Run 22: setup -150.2 ps at SS, hold -18.5 ps at FF on 304 endpoints | 25, own check |
| node-fetch latency | 4 cycles, every bit | 4 cycles in RTL simulation (bench `nfbus`); in flat timing every bit passes exactly four registers in stage order; the entry segment misses setup at SS by up to 72.5 ps (5 bits), and the second and fourth segments miss hold at FF by up to 3.3 ps (6 bits) | 25, own check |
| lane count | 3 to 6, nearest 28,000 cells a partition | 3 (52,708 cells at four lanes, 47,715 at three) | 01 |
| partition cells | about 28,000, ceiling 56,000 | 52,029 placed with taps (49,455 synthesized, 45,689 logic cells with buffers and ties aside) | 21 |
| top cells | about 14,000, ceiling 28,000 | the size check passes (buffers and ties aside); 40,598 placed, with 11,014 taps besides (final stage's report) | 25, sign-off |
| sustained test rate | at least 90% of peak | 92.56% in the steady state, 88.34% over the whole run, with one bundle-table entry per leaf and parked references (99.08% with the alternate entry that broke the specification) | sign-off bench `workload` |
| SLVT share | at most 25% at each level | 6.41% of the partition's routed cells (run 21) and 3.89% of the top's (run 25) | 21, 25, own check |
| partition utilization | 52% at RTL freeze | the outline is frozen at 159.84 x 128.79 um; 52.46% of it at the floorplan and 58.8% routed | 21 |
| scan chains | at most 250 flops, one domain | 40 partition chains re-formed by clock leaf after the tree (234 to 250 flops), 32 top chains (longest 232); shift simulation passes through all 352 chains of the unit on run 10's and 11's netlists, and through the 40 chains of run 21's final partition netlist (at most 250 a chain, 314 cycles) | 10, 11, 21 |
| static IR drop | 3% in all (1% partition, 2% top) | sign-off: partition VDD 0.77% and VSS 0.82% in run 21 (3.25% and 1.87% in run 10); top 1.78% in runs 22 and 25 (3.05% in run 21, 5.71% in run 11), worst at the partitions' current nodes, with each partition counted at the 52.8 mW of its own run; the two levels add to 2.55% and 2.60% in run 22 (`make ir-sum`); all rest on the abstract SRAM models and are estimates (drop map of runs 21 and 22 in `doc/images/rbu_top_drop.png`) | 21, 22, 25 |
| coverage | 90% of lines and branches | partition 99.8% / 99.3%, top 99.9% / 99.5% | sign-off, RTL of 07e9c6e |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 18, top 28 / 15 | sign-off, RTL of 07e9c6e |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks (run 21); top: 26 checks pass, among them IR, routing, DRC, LVS, gatesim, rtl, equivalence, crossings, macros and levels; open: slack, clocks and electrical, each on the pending list (run 25) | 21, 25 |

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

rebuilds both levels from the committed files to GDS (the partition with four ECO rounds on its routed database and the top with two, each of which routes every net globally again and ends its detailed route at the 35th iteration, the second with the bus hops on the 3D global router's guides, followed by a cleanup stage for any markers left), simulates scan shift through the partition's final netlist, runs `signoff run` at both levels, runs the own checks (`make own-checks`: flat timing, node-fetch bus latency, port skew, SLVT share, utilization, chain lengths and the summed static drop), shows each of them failing on its bad input (`make own-checks-bad`), and writes the hand-off set (`make handoff`, below) with its manifest, which `make handoff-verify` checks again. It takes hours. Other targets: `synth-part`, `place-part`, `route-part`, `gds-part`, `part-views`, `synth-top`, `place-top`, `route-top`, `gds-top`, `partition-sources`, `partition-interface` (writes the partition's pin placement and budget lines from the top's `flow/rbu_top/partition_interface.tcl`), `scan-shift-top` (15 minutes) and its broken variant. `PARTITION_VIEWS=folder` lets a trial top read another partition build.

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
- The top of run 25 was built stage by stage outside `make`: run 22's top (floorplan to its first ECO round, on run 21's partition views), then the second round, the cleanup stage and the final stage, each with its own script and the environment of `flow/stages.mk`, in a build folder of its own that then took the place of `build/rbu_top`. `make` runs the same stages; the records of runs 22 and 25 name the threads of each.
- Top setup and hold (run 25): the node-fetch entry misses setup by up to 86.6 ps at SS (25 endpoints). Each bit passes eight hold buffers at the west edge, and after the second round's reroute the port's net and the last buffer's run 193.5 and 157.5 um, up to M7, for a straight distance of 23 um, round the 4,992 hold buffers of the west column (x below 25 um; 2,259 on `l1_rsp_data`'s chains and 1,997 on `nf_in_data`'s) and the rail column's straps. The hold buffers follow from the inputs' minimum delay of 0 against a register near the mean and the 5% OCV on the clock tree (mean insertion 659.3 ps at SS and 418.5 ps at FF). Hold misses by up to 19.1 ps at FF on 20 endpoints and 6.3 ps at TT on 5, scan inputs that the reroute after hold repair at +8.0 ps moved. In run 22 the edge reset synchronizers' outputs missed most (`l1_req_valid` by 130.6 ps), with the synchronizers placed 350 um from their pins; the second round moves them to their gates, the placement stage now holds them at their edges, and they no longer miss. The top's rounds route every net globally again (`ECO_FULL_ROUTE=1`), since the incremental global route stopped after `remove_buffers` (GRT-0703, runs 21 and 22).
- Runs 23 and 24 ran the second round with the 2D router's guides for every net; their detailed routes kept six M3 spacing markers at the west edge column, between signal wires and the rails' M3 landing pads under the column's M5 straps, from the 30th iteration on, and were stopped without a database. Run 25's round, on the merged guides, reached no violation after its 23rd iteration (`runs/25-top-second-round-on-merged-bus-guides.rst`). The rounds now end their detailed route at the 35th iteration, and a cleanup stage (`flow/scripts/route_cleanup.tcl`) routes again the nets named in the markers left. On a test input its first iteration found 642 violations across the die with only five nets rerouted, so it does not yet clear markers; a detailed route of run 25's routed database with no wire taken out finds 531 M1 and M2 spacing violations on unchanged wires that the sign-off's DRC passes, so they come from reading a routed database back (521 of them name a clock net, whose wires carry a non-default rule). Run 25 passed the round through the stage unchanged.
- Top bus slew (run 25): 57 pins over the Liberty slew at SS, against 336 in run 22. The 2D global router sent 166 to 244 of each hop's 256 nets into the spine, although the band of M6 over the north row was nearly empty; the second round gives the hop nets the 3D router's guides and every other net the 2D router's (`flow/scripts/bus_guides.tcl`, `scripts/merge_guides.py`), which keeps all but 8 to 42 nets of a hop in the band. The worst pins (up to 1,024 ps) are on 25 hop nets that the 3D router itself sent down a channel and along the die's south edge (`nf_channel1_data[192]`: 532.8 um of wire for a 171 um hop). Such nets now keep their 2D guides (`--min-y`, 26 nets on run 25's guides), which has not yet run in a round. The bus keeps the same stages and repeaters for every bit, so the ECO does not buffer it.
- Top drop: met at 1.78% in runs 22 and 25 (run 21: VDD 2.86%, VSS 3.05%). Channel 3 had a single pair of the top's M5 straps under the bus band, fed from stacks 27 um apart, and read 21.3 mV; the channels and edge columns now take a second set of pairs. The worst nodes are the partitions' current nodes (12.5 mV). The figures are estimates on the abstract SRAM models.
- Top clocks (run 25): no clock pin is over 60 ps at TT (run 22: 31, up to 77.1 ps) after the second round strengthened 15 slow leaves; one port register, `u_nf_channel1.out_valid`, lies 55.0 ps before the mean at SS (50 allowed), and the round found no nearer leaf of its root within 40 um for it.
- The first whole top sign-off of run 22 was stopped by the kernel's out-of-memory killer while four flat-timing sessions ran beside it; the recorded run ran alone.
- Own checks on run 25 (`runs/25-top-second-round-on-merged-bus-guides.rst`): flat timing misses setup by 72.5 ps at SS at the node-fetch entry (run 22: -150.2 ps at `l1_req_valid`) and hold by up to 13.7 ps at SS and 19.1 ps at FF (49 endpoints, run 22: 304), worst inside `u_spine_node1`, with the partitions' hit-queue outputs into it at up to -9.6 ps, which the top's sign-off on the partition's fast view reads as met; the port-skew check on both sides of the partition ports finds 2,000 register checks at SS and 1,217 at FF outside its 30 ps window, the top side of `u_part4`'s fill port up to 76.2 ps after the mean (run 22: 93.5 ps); the bus check passes its four-register count and misses setup at the entry by 72.5 ps and hold at FF by 3.3 ps; the summed drop passes (2.55% and 2.60% against 3%); SLVT share and chain lengths pass. The entry bits that miss setup have 131 to 165 ps of hold slack at FF on the final stage's extraction, with 8 to 10 hold buffers each, so their chains are surplus after the reroute. `make own-checks-bad` on the same data then saw every own check fail on its bad input (`every bad case caught`).
- Of the two findings from the crossing entries (run 13), the APB-domain scan chain's ports are now timed against `apb_clk` in both modes: the SDC finds them from the clock of the flops that they reach (against `clk` the chain's input read -71.4 ps at SS in run 20). `main_up` in the APB domain is a reset-domain crossing that the check does not judge, and stays open.
- The top grid's extra M8 straps at the partition straps' middles follow the sign-off's model, which puts each partition's current at those middles; the same stretch of strap also counts in the partition's own drop, so the sum of the two counts it twice.
- The partition's fast Liberty view gives each output the late path's clock-to-output (`write_timing_model` writes one delay an arc; 192 ps where the early path is 176 ps at FF for `hit_data[18]`), so the top's sign-off reads hold at the partition outputs about 12 ps better than flat timing does. Flat timing judges those paths.
- Mutant survivors that the bench does not catch, each argued by reading only in the design review (Mutants that the bench does not catch): at the partition 16, 18 and 19 (memory wrapper read registers and the table macro's clock edge, whose changes no read sees), 28 (`ref_waiting` stuck at 0, which parked references cover), control 96 (walk order) and 102 (a reset that the idle output masks); at the top 3 and 28, control 93, 95, 96, 98 and 107. Control 107 only delays a test start after a wait, and moves the workload's rate by under 0.1 point, so the bench's 90% rate check cannot see it.
- A probe traffic pattern is slow though not deadlocked: with each ray's references sent back to back to distinct one-triangle leaves and 72 references to slot 255 of every partition, one partition's credits hold the shared leaf port for 1,500 to 3,000 cycles at a time, the saturation flush issues the whole table into a full issue queue, and the four-place hit queue caps one-triangle tests in flight at four against a 56-cycle latency. The run needed 48,586 cycles where the bench allowed 30,000 for that phase; the pattern is not in the bench.
- The cell counts are well over the plan: the partition is 1.7 times its 28,000 at three lanes (48,448 synthesized), mostly the FP32 arithmetic and ray state, and the top 1.5 times its 14,000 (20,676 synthesized).

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean clone of the release commit with an empty build folder, which takes about six hours on this machine by the stage times of runs 17 and 18, and both levels to pass first. The items that it would leave open today stand in `signoff/pending`, each with its figure and run.
