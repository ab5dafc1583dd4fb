# Mandalgovi-RBU

Mandalgovi-RBU (`rbu_top`) is the deferred-intersection ray bundle unit of one shader cluster of a ray-tracing GPU, in ASAP7 at a 1.0 GHz main clock (SS, 0.63 V, 100 C). Eight copies of one hardened bundle partition (`rbu_part`) each own 256 rays, collect leaf references into per-leaf bundles, fetch each leaf once and test every ray of a bundle against every triangle with an FP32 Moller-Trumbore datapath. The top level distributes rays and references, merges and multicasts leaf fetches over the L1 port, collects hit records, carries the traversal unit's 256-bit node-fetch bus across the die in four cycles and holds the APB registers.

![Routed top of run 22: the eight partitions in two rows, the spine between them and the node-fetch bus over the north row](doc/images/rbu_top_route.png)

The routed partition, with the memory columns at the west and east edges and the ray lists and the bundle table at the centre, is in `doc/images/rbu_part_route.png`, and the placed views of both levels are in `doc/images/`.

The partition is **signed off**; the top is **not**, so the design is not signed off. The partition of run 21 (run 17's detailed route after four ECO rounds, flow of commit 5eadb4c) gives `SIGNOFF PASS rbu_part` in its whole `signoff run` with 28 checks passing: setup +8.8 ps at SS, hold +1.7 ps at FF, port registers within 46.1 ps of the mean, clock pins at most 42.3 ps at TT, static drop 0.82% (an estimate on the abstract SRAM models), DRC, LVS, rtl, gatesim and mutants. The top of run 22 was rebuilt from its floorplan on run 21's partition views, with a second set of M5 straps in the channels and the top's registers over each partition column on that column's clock tap, and then went through one ECO round (flow of commit 17c45a5). Its whole `signoff run`, with run 21's partition in its GDS, ends `SIGNOFF OPEN rbu_top (not signed off): 26 passed; open: slack, clocks, electrical`; among the checks that pass are IR, routing, DRC, LVS, gatesim, rtl, equivalence, crossings, macros and `levels`. The static drop now passes at 1.78% on both nets (run 21: 3.05%). Open at the top: setup -59.3 ps at SS (`l1_req_ready`) and -130.6 ps at the output `l1_req_valid`, which the west edge's reset synchronizer holds low during reset from 350 um away; hold -16.3 ps at FF (164 endpoints); 31 clock pins up to 77.1 ps against 60 at TT; and 336 pins over the slew limit at the node-fetch bus. Run 21's partition and run 22's top are recorded in `runs/signoff.csv`, and `signoff/pending` says for each open item which run its figure comes from. Run 23 (flow of commit 68db115) holds the edge reset synchronizers at their edges in placement and adds a second top ECO round that moves them on an older route, strengthens slow clock leaves and takes out surplus hold buffers again; its round on run 22's first round did not finish its detailed route (6 violations left when it was stopped), so no layout of run 23 was signed off and run 22's figures stand. Run 24 (flow of commit 2d2d7ff) ran that round again: the same repair, and a detailed route that kept six M3 spacing markers at the west edge column from its 30th iteration and had written no database when it was stopped in its 58th. It also found the global router's share in the bus slew: the 3D router (`global_route -use_cugr`) keeps all but 5 to 41 nets of each bus hop in the band over the north row, and a reroute of the hops alone on run 22's route, with every other wire kept, takes the pins over the slew limit from 336 to 72 on its own extraction, though 67 hop nets then detour by the die's south edge.

## Targets and results

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. Sign-off figures come from `signoff run` (SS and FF with extracted parasitics, 5% OCV, 10% on the SRAM macros, 30 ps setup and 8 ps hold uncertainty).

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock, partition | 1.0 GHz at SS, hold at FF | setup +8.8 ps at SS, hold +1.7 ps at FF, met in every mode and corner (sign-off, `SIGNOFF PASS`) | 21, sign-off |
| main clock, top | 1.0 GHz at SS, hold at FF | sign-off of run 22: setup -59.3 ps at SS (239 endpoints, `l1_req_ready` into the L1 request stage) and -130.6 ps at the output `l1_req_valid` (4 endpoints, from `u_west_reset_sync` at x 352 um); hold -9.7 ps at SS, -13.6 ps at TT and -16.3 ps at FF (164 endpoints, `u_fill_serializer` into `u_spine_node0` and the bus stages' scan inputs); removal passes. Run 21 had setup -83.1 ps, output -36.5 ps and hold -22.8 ps (757 endpoints) | 22, sign-off |
| top clock tree | port registers within 50 ps of the mean, clock pins at most 60 ps at TT | sign-off of run 22: every port register within the window at every corner; clock pins up to 77.1 ps at TT, 31 pins over 60 (`u_spine_node2` queue pointers); mean insertion 677.7 ps at SS and 432.1 ps at FF (final stage's report). Run 21: 2 pins at 60.096 ps | 22, sign-off |
| flat timing | setup and hold in every mode | func: setup -150.2 ps at SS (56 endpoints, `l1_req_valid`) and +114.1 ps at FF, hold -22.5 ps at SS (54 endpoints) and -18.5 ps at FF (304), worst at the scan inputs and the bus entry; no partition-to-spine path among the worst; shift: setup met, hold -22.5 ps at SS and -18.5 ps at FF | 22, own check |
| node-fetch latency | 4 cycles, every bit | 4 cycles in RTL simulation (bench `nfbus`); in flat timing every bit passes exactly four registers in stage order; the entry segment misses setup at SS by up to 31.1 ps (4 bits) and hold at FF by up to 17.8 ps, and the fourth segment misses hold at FF by up to 12.5 ps | 22, own check |
| lane count | 3 to 6, nearest 28,000 cells a partition | 3 (52,708 cells at four lanes, 47,715 at three) | 01 |
| partition cells | about 28,000, ceiling 56,000 | 52,029 placed with taps (49,455 synthesized, 45,689 logic cells with buffers and ties aside) | 21 |
| top cells | about 14,000, ceiling 28,000 | the size check passes (buffers and ties aside); 38,205 placed with taps | 22, sign-off |
| sustained test rate | at least 90% of peak | 92.56% in the steady state, 88.34% over the whole run, with one bundle-table entry per leaf and parked references (99.08% with the alternate entry that broke the specification) | sign-off bench `workload` |
| SLVT share | at most 25% at each level | 6.41% of the partition's routed cells (run 21) and 3.37% of the top's (run 22) | 21, 22, own check |
| partition utilization | 52% at RTL freeze | the outline is frozen at 159.84 x 128.79 um; 52.46% of it at the floorplan and 58.8% routed | 21 |
| scan chains | at most 250 flops, one domain | 40 partition chains re-formed by clock leaf after the tree (234 to 250 flops), 32 top chains (longest 232); shift simulation passes through all 352 chains of the unit on run 10's and 11's netlists, and through the 40 chains of run 21's final partition netlist (at most 250 a chain, 314 cycles) | 10, 11, 21 |
| static IR drop | 3% in all (1% partition, 2% top) | sign-off: partition VDD 0.77% and VSS 0.82% in run 21 (3.25% and 1.87% in run 10); top VDD and VSS 1.78% in run 22 (3.05% in run 21, 5.71% in run 11), worst at the partitions' current nodes, with each partition counted at the 52.8 mW of its own run; the two levels add to 2.55% and 2.60% (`make ir-sum`); all rest on the abstract SRAM models and are estimates (drop map of runs 21 and 22 in `doc/images/rbu_top_drop.png`) | 21, 22 |
| coverage | 90% of lines and branches | partition 99.8% / 99.3%, top 99.9% / 99.5% | sign-off, RTL of 07e9c6e |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 18, top 28 / 15 | sign-off, RTL of 07e9c6e |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks (run 21); top: 26 checks pass, among them IR, routing, DRC, LVS, gatesim, rtl, equivalence, crossings, macros and levels; open: slack, clocks and electrical, each on the pending list (run 22) | 21, 22 |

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

rebuilds both levels from the committed files to GDS (the partition with four ECO rounds on its routed database and the top with two, each of which routes every net globally again and ends its detailed route at the 35th iteration), simulates scan shift through the partition's final netlist, runs `signoff run` at both levels, runs the own checks (`make own-checks`: flat timing, node-fetch bus latency, port skew, SLVT share, utilization, chain lengths and the summed static drop), shows each of them failing on its bad input (`make own-checks-bad`), and writes the hand-off set (`make handoff`, below) with its manifest, which `make handoff-verify` checks again. It takes hours. Other targets: `synth-part`, `place-part`, `route-part`, `gds-part`, `part-views`, `synth-top`, `place-top`, `route-top`, `gds-top`, `partition-sources`, `partition-interface` (writes the partition's pin placement and budget lines from the top's `flow/rbu_top/partition_interface.tcl`), `scan-shift-top` (15 minutes) and its broken variant. `PARTITION_VIEWS=folder` lets a trial top read another partition build.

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
- The top of run 22 was built stage by stage outside `make`, each stage with its own script and the environment of `flow/stages.mk`, in a build folder of its own that then took the place of `build/rbu_top`, on run 21's partition views. `make` runs the same stages; the record in `runs/22-top-channel-straps-and-column-taps.rst` names the threads of each.
- Top setup and hold (run 22): the outputs that an edge reset synchronizer holds low during reset miss most, `l1_req_valid` by 130.6 ps and `leaf_ready` by 107.5 ps in the final stage's own extraction, because global placement put all three synchronizers beside `rst_n`'s pin at the north edge's middle, next to the test-mode bypass gates that synthesis shares among them, 350 um from the L1 pins (run 22's record named the bus stages as the pull, which was wrong; run 23's record gives the reading). The placement stage now holds the west synchronizer with the L1 request stage and the east one in the east edge column, and the top's second ECO round moves them on a database placed without that. `l1_req_ready` misses by 59.3 ps into the L1 request stage behind two hold buffers of the global-route stage that the path does not need for hold (83 ps of hold slack at FF). Hold misses by up to 16.3 ps at FF on 164 endpoints, the fill serializer into `u_spine_node0` and the bus stages' scan inputs. Taking out the tree stage's surplus hold buffers cleared the node-fetch entry (-83.1 ps in run 21). The round's incremental global route stopped after `remove_buffers` (GRT-0703), so the top's one ECO round routes every net globally again (`ECO_FULL_ROUTE=1`).
- Run 23's second top ECO round on run 22's first round (`runs/23-top-edge-synchronizers-and-second-round.rst`) moved both edge synchronizers to their gates, took out 123 surplus hold buffers, strengthened 15 clock leaves and repaired setup to +5.1 ps and hold to +8.0 ps before its reroute, but its detailed route stayed at six markers (five M3 spacing, one M2 short) from the 30th iteration to the 49th and was stopped without a database; a second try was stopped early. The placement regions were tried up to global route only (setup -45.0 ps after repair against -189.9 ps in run 22, with hold repair stopped at its buffer ceiling on a placement made on other thread counts).
- Run 24 ran the second round again on twelve threads with the router's markers written every five iterations (`runs/24-top-second-round-again-and-bus-reroute-trial.rst`). The six markers are M3 spacing between five nets and the rails' M3 landing pads under the west edge column's M5 straps (x 2.9 to 5.7 um, y 185 to 187 um); the 51st iteration took 24 minutes and the 53rd 98, each on one thread, and the round was stopped in its 58th without a database. The top's ECO rounds now end their detailed route at the 35th iteration, and `flow/scripts/route_cleanup.tcl` (not yet run) routes again the nets that a stage's markers name.
- Top bus slew: 336 pins over the Liberty slew at SS (run 22; 325 in run 21) are at the node-fetch bus stages and repeaters. The hops from channel 1 to the repeaters in channel 2 cross a partition, where the top has only M6 and M7, and part of the bits leave M6 for M2 to M5 and run through the spine (`bus_repeated_8717922`: 56 um of M6 and 78 um of M2 on a 170 um hop). The bus keeps the same stages and repeaters for every bit, so the ECO leaves it alone; the cause is in the corridor's routing. On run 22's route 168 to 248 of each hop's 256 data nets have wire in the spine, 28.8 to 44.2 mm of each hop's 51.4 to 58.4 mm (`scripts/bus_route_share.py`), though the band over the north row carries no via stacks; the global router already sends them there (run 23, guides of run 22's tree stage: 166 to 244 nets a hop), with the band nearly empty, and `-resistance_aware` does not change it. The cause is the 2D router: the 3D router keeps all but 5 to 41 nets of each hop in the band (run 24, same database), but leaves overflow elsewhere (6,512 by its count). Rerouting only the hops on the 3D router's guides (`flow/scripts/bus_reroute.tcl`, outside the chain to GDS) on run 22's route left no router violation and 72 pins over the slew limit on its extraction (336 on run 22's), but 67 hop nets that found no way up to M6 from the repeater columns past the wires held in place run by the die's south edge, and the worst pin reads 1,233.9 ps. Next is a full ECO route with the 3D router's guides for the hop nets and the 2D router's for the rest (`flow/scripts/bus_guides.tcl` and `scripts/merge_guides.py`).
- Top drop: met at 1.78% on both nets in run 22 (run 21: VDD 2.86%, VSS 3.05%). Channel 3 had a single pair of the top's M5 straps under the bus band, fed from stacks 27 um apart, and read 21.3 mV; the channels and edge columns now take a second set of pairs. The worst nodes are the partitions' current nodes (12.5 mV). The figures are estimates on the abstract SRAM models.
- Top clocks: every port register is inside the window at every corner in run 22. 31 clock pins read up to 77.1 ps at TT against 60 after the round's full reroute (`u_spine_node2` queue pointers; run 21: 2 pins at 60.096 ps).
- The first whole top sign-off of run 22 was stopped by the kernel's out-of-memory killer while four flat-timing sessions ran beside it; the recorded run ran alone.
- Own checks on run 22 (`runs/22-top-channel-straps-and-column-taps.rst`): flat timing misses setup by 150.2 ps at SS (`l1_req_valid`) and hold by up to 22.5 ps at SS and 18.5 ps at FF (304 endpoints), worst at the scan inputs and the bus entry, and no partition-to-spine path is among the worst (run 21: -31.1 ps, 1,508 endpoints at FF); the port-skew check on both sides of the partition ports finds 2,116 register checks at SS and 888 at FF outside its 30 ps window, the top side of `u_part4`'s fill port up to 93.5 ps after the mean (run 21: 123.9 ps); the bus check passes its four-register count and misses setup at the entry by 31.1 ps and hold at FF by 17.8 ps; the summed drop passes (2.55% and 2.60% against 3%); SLVT share and chain lengths pass. `make own-checks-bad` on the same data then saw every own check fail on its bad input (`every bad case caught`).
- Of the two findings from the crossing entries (run 13), the APB-domain scan chain's ports are now timed against `apb_clk` in both modes: the SDC finds them from the clock of the flops that they reach (against `clk` the chain's input read -71.4 ps at SS in run 20). `main_up` in the APB domain is a reset-domain crossing that the check does not judge, and stays open.
- The top grid's extra M8 straps at the partition straps' middles follow the sign-off's model, which puts each partition's current at those middles; the same stretch of strap also counts in the partition's own drop, so the sum of the two counts it twice.
- The partition's fast Liberty view gives each output the late path's clock-to-output (`write_timing_model` writes one delay an arc; 192 ps where the early path is 176 ps at FF for `hit_data[18]`), so the top's sign-off reads hold at the partition outputs about 12 ps better than flat timing does. Flat timing judges those paths.
- Mutant survivors that the bench does not catch, each argued by reading only in the design review (Mutants that the bench does not catch): at the partition 16, 18 and 19 (memory wrapper read registers and the table macro's clock edge, whose changes no read sees), 28 (`ref_waiting` stuck at 0, which parked references cover), control 96 (walk order) and 102 (a reset that the idle output masks); at the top 3 and 28, control 93, 95, 96, 98 and 107. Control 107 only delays a test start after a wait, and moves the workload's rate by under 0.1 point, so the bench's 90% rate check cannot see it.
- A probe traffic pattern is slow though not deadlocked: with each ray's references sent back to back to distinct one-triangle leaves and 72 references to slot 255 of every partition, one partition's credits hold the shared leaf port for 1,500 to 3,000 cycles at a time, the saturation flush issues the whole table into a full issue queue, and the four-place hit queue caps one-triangle tests in flight at four against a 56-cycle latency. The run needed 48,586 cycles where the bench allowed 30,000 for that phase; the pattern is not in the bench.
- The cell counts are well over the plan: the partition is 1.7 times its 28,000 at three lanes (48,448 synthesized), mostly the FP32 arithmetic and ray state, and the top 1.5 times its 14,000 (20,676 synthesized).

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean clone of the release commit with an empty build folder, which takes about six hours on this machine by the stage times of runs 17 and 18, and both levels to pass first. The items that it would leave open today stand in `signoff/pending`, each with its figure and run.
