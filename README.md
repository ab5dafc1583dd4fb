# Mandalgovi-RBU

Mandalgovi-RBU (`rbu_top`) is the deferred-intersection ray bundle unit of one shader cluster of a ray-tracing GPU, in ASAP7 at a 1.0 GHz main clock (SS, 0.63 V, 100 C). Eight copies of one hardened bundle partition (`rbu_part`) each own 256 rays, collect leaf references into per-leaf bundles, fetch each leaf once and test every ray of a bundle against every triangle with an FP32 Moller-Trumbore datapath. The top level distributes rays and references, merges and multicasts leaf fetches over the L1 port, collects hit records, carries the traversal unit's 256-bit node-fetch bus across the die in four cycles and holds the APB registers.

![Routed partition of run 17: the memory columns at the west and east edges, the ray lists and the bundle table at the centre, the pin edge at the top](doc/images/rbu_part_route.png)

The routed top of run 16, with the eight partitions, the spine between the rows and the node-fetch bus band over the north row, is in `doc/images/rbu_top_route.png`, and the placed views of both levels are in `doc/images/`.

The design is **not signed off**. The partition's whole `signoff run` on run 17 (files of commit 316647c) passes 25 checks, among them slack (setup +6.5 ps, hold +2.8 ps), rtl (all 9,792 registers proved against the RTL), clocks (port registers within 44 ps of the mean, clock pins at most 51.8 ps at the typical corner), IR (0.82% against 1%), routing, DRC and LVS. It ends SIGNOFF FAIL only because the pending rows of rtl and clocks, which now pass, were still listed (they are removed since) and because `electrical` finds 6 pins over the Liberty slew at SS and 19 at FF after the ECO rounds routed every net again. The top's clock is now the plan's trunk with a tap at each partition column and at each end of the spine (run 18): at the tree stage its registers meet their partitions' registers within 10 ps at every tap and its port registers lie within 32 ps of the mean at SS. Run 18's top routed to no router violation, but its final stage reads setup -166.8 ps and hold -41.1 ps in the flow's own extraction, worst at the node-fetch entry, and it has no GDS or sign-off run yet, so the top's last sign-off figures are run 16's: setup -71.1 ps, hold -34.6 ps at FF, port registers up to 191 ps from the mean, 330 pins over the slew limit at the bus repeaters and 2.99% of drop against 2%. `signoff/pending` says for each item which run its figure comes from.

## Targets and results

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. Sign-off figures come from `signoff run` (SS and FF with extracted parasitics, 5% OCV, 10% on the SRAM macros, 30 ps setup and 8 ps hold uncertainty).

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock, partition | 1.0 GHz at SS, hold at FF | setup +6.5 ps at SS, hold +2.8 ps (sign-off, every mode and corner) | 17, sign-off |
| main clock, top | 1.0 GHz at SS, hold at FF | sign-off of run 16: setup -71.1 ps (338 endpoints, spine node 2's west queue) and -24.9 ps at `l1_req_valid`; hold -26.7 ps at SS and -34.6 ps at FF (888 endpoints); removal -179 ps in shift at the east reset synchronizer. Run 18, routed, in the flow's own extraction: setup -166.8 ps at the node-fetch entry, where a chain of hold buffers starts with one driving 41 fF, hold -41.1 ps | 16, sign-off; 18, flow |
| top clock tree | port registers within 50 ps of the mean, clock pins at most 60 ps at TT | sign-off of run 16: port registers up to 191 ps from the mean, 88 clock pins over 60 ps. Run 18, trunk and taps, at the tree stage (estimate): port registers from -32 to +26 ps of the mean at SS and -25 to +39 ps at FF, every tap's registers within 14 ps of the mean and within 10 ps of their partitions' registers, mean insertion 628 ps, 773 hold buffers after the tree | 16, sign-off; 18, flow |
| flat timing | setup and hold in every mode | func: setup -95.0 ps at SS and +154.2 ps at FF, hold -26.7 ps at SS and -37.3 ps at FF (1,556 endpoints); shift: setup met, hold -164.1 ps at SS and -113.6 ps at FF | 15 and 16, own check |
| node-fetch latency | 4 cycles, every bit | 4 cycles in RTL simulation (bench `nfbus`); in flat timing every bit passes exactly four registers in stage order and meets setup (+17.2 ps at SS), and 36 segment checks of the input segment miss hold at FF by up to 8.1 ps | 15 and 16, own check |
| lane count | 3 to 6, nearest 28,000 cells a partition | 3 (52,708 cells at four lanes, 47,715 at three) | 01 |
| partition cells | about 28,000, ceiling 56,000 | 52,000 placed with taps (49,455 synthesized, 45,689 logic cells with buffers and ties aside) | 17 |
| top cells | about 14,000, ceiling 28,000 | the size check passes (buffers and ties aside); 38,812 placed with taps, 11,185 of them hold buffers | 16, sign-off |
| sustained test rate | at least 90% of peak | 92.56% in the steady state, 88.34% over the whole run, with one bundle-table entry per leaf and parked references (99.08% with the alternate entry that broke the specification) | sign-off bench `workload` |
| SLVT share | at most 25% at each level | 5.55% of the partition's and 4.35% of the top's routed cells | own check |
| partition utilization | 52% at RTL freeze | the outline is frozen at 159.84 x 128.79 um; 52.46% of it at the floorplan and 58.8% routed | 17 |
| scan chains | at most 250 flops, one domain | 40 partition chains re-formed by clock leaf after the tree (234 to 250 flops), 32 top chains (longest 230); shift simulation passes through all 352 chains of the unit on run 10's and 11's netlists, and through the 40 chains of run 17's final partition netlist (9,738 flops, at most 250 a chain) | 10, 11, 17 |
| static IR drop | 3% in all (1% partition, 2% top) | sign-off: partition VDD 0.77% and VSS 0.82% (3.25% and 1.87% in run 10); top VDD 2.82% and VSS 2.99% (5.71% and 5.42% in run 11), in channel 3 beside the bus band; all rest on the abstract SRAM models and are estimates | 17, 16 |
| coverage | 90% of lines and branches | partition 99.8% / 99.3%, top 99.9% / 99.5% | sign-off, RTL of 07e9c6e |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 18, top 28 / 15 | sign-off, RTL of 07e9c6e |
| sign-off | SIGNOFF PASS at both levels | partition: 25 checks pass, electrical open (the stale rtl and clocks rows made the run SIGNOFF FAIL); top, in a run of every layout check but DRC and one of DRC alone: routing, DRC, LVS, gatesim, macros, structure, rtl, equivalence, crossings, grid, corners and power pass, open: slack, clocks, electrical, IR and levels | 17, 16 |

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

rebuilds both levels from the committed files to GDS (the partition with two ECO rounds on its routed database), simulates scan shift through the partition's final netlist, runs `signoff run` at both levels, runs the own checks (`make own-checks`: flat timing, node-fetch bus latency, port skew, SLVT share, utilization, chain lengths and the summed static drop), shows each of them failing on its bad input (`make own-checks-bad`), and writes the hand-off set (`make handoff`, below) with its manifest, which `make handoff-verify` checks again. It takes hours. Other targets: `synth-part`, `place-part`, `route-part`, `gds-part`, `part-views`, `synth-top`, `place-top`, `route-top`, `gds-top`, `partition-sources`, `partition-interface` (writes the partition's pin placement and budget lines from the top's `flow/rbu_top/partition_interface.tcl`), `scan-shift-top` (15 minutes) and its broken variant. `PARTITION_VIEWS=folder` lets a trial top read another partition build.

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

- The partition's `electrical` check finds 6 pins over the Liberty slew at SS (worst 0.349 ns against 0.32) and 19 at FF (run 17). The ECO rounds now route every net again from the guides, because routing only the changed nets stopped on scan-enable pins of unchanged flops that the router found no access point for (DRT-1231), and the repair in each round works on the extraction of the wires that the round then takes out. Run 15, with incremental ECO routing, passed this check.
- The top of run 18 was placed on run 15's partition views while run 17 routed; run 17's LEF is the same, line for line, and its insertion (219.5 ps at SS) is within 2 ps of the 221.4 ps that the top's tree was balanced to. Its trunk and taps meet the port-skew window at the tree stage, but after global route setup misses by 132.8 ps at the node-fetch entry, where hold repair has strung nine `BUFx2` on each input and the first one drives 41 fF, and hold by 19.8 ps. The port budgets take the register nearest the mean as their reference, and after global route that register read 697.6 ps at SS against 644.3 ps at the capturing stage register, so the input budget's window moved against the buffers that hold repair had placed at the tree stage. Run 18 routed to no router violation in 86 minutes, and its final stage reads setup -166.8 ps and hold -41.1 ps in the flow's own extraction (no GDS or sign-off run yet), with a mean insertion of 677.5 ps at SS, 49 ps more than the tree stage's estimate.
- The top of run 16 misses setup by 71.1 ps in spine node 2's west queue and hold by up to 34.6 ps at FF, 88 clock pins exceed 60 ps at the typical corner, the node-fetch bus repeaters see up to 0.638 ns of slew, and the drop reads 2.99% against 2% beside the bus band in channel 3. Run 18 gives the hops from channel 1 and their repeaters the largest drivers for that slew. Buffers at every top port, for the `port_buffers` item of `electrical`, overflowed the west column's global route at the bus band and were taken out again (run 18). Flat timing on runs 15 and 16 misses setup by 95.0 ps at SS and hold by up to 164.1 ps in shift, the port-skew check finds 4,220 registers outside its 30 ps window at SS, and the two levels' drops add to 3.81% against 3%.
- Two findings from the crossing entries stay open: the APB-domain scan chain's ports are timed against `clk`, and `main_up` in the APB domain is a reset-domain crossing that the check does not judge (run 13).
- The top grid's extra M8 straps at the partition straps' middles follow the sign-off's model, which puts each partition's current at those middles; the same stretch of strap also counts in the partition's own drop, so the sum of the two counts it twice.
- Mutant survivors that the bench does not catch, each argued by reading only in the design review (Mutants that the bench does not catch): at the partition 16, 18 and 19 (memory wrapper read registers and the table macro's clock edge, whose changes no read sees), 28 (`ref_waiting` stuck at 0, which parked references cover), control 96 (walk order) and 102 (a reset that the idle output masks); at the top 3 and 28, control 93, 95, 96, 98 and 107. Control 107 only delays a test start after a wait, and moves the workload's rate by under 0.1 point, so the bench's 90% rate check cannot see it.
- A probe traffic pattern is slow though not deadlocked: with each ray's references sent back to back to distinct one-triangle leaves and 72 references to slot 255 of every partition, one partition's credits hold the shared leaf port for 1,500 to 3,000 cycles at a time, the saturation flush issues the whole table into a full issue queue, and the four-place hit queue caps one-triangle tests in flight at four against a 56-cycle latency. The run needed 48,586 cycles where the bench allowed 30,000 for that phase; the pattern is not in the bench.
- The cell counts are well over the plan: the partition is 1.7 times its 28,000 at three lanes (48,448 synthesized), mostly the FP32 arithmetic and ray state, and the top 1.5 times its 14,000 (20,676 synthesized).

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean clone of the release commit with an empty build folder, which takes about six hours on this machine by the stage times of runs 17 and 18, and both levels to pass first. The items that it would leave open today stand in `signoff/pending`, each with its figure and run.
