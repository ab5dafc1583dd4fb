# Mandalgovi-RBU

Mandalgovi-RBU (`rbu_top`) is the deferred-intersection ray bundle unit of one shader cluster of a ray-tracing GPU, in ASAP7 at a 1.0 GHz main clock (SS, 0.63 V, 100 C). Eight copies of one hardened bundle partition (`rbu_part`) each own 256 rays, collect leaf references into per-leaf bundles, fetch each leaf once and test every ray of a bundle against every triangle with an FP32 Moller-Trumbore datapath. The top level distributes rays and references, merges and multicasts leaf fetches over the L1 port, collects hit records, carries the traversal unit's 256-bit node-fetch bus across the die in four cycles and holds the APB registers.

![Routed partition: the memory columns at the west and east edges, the pin edge at the top](doc/images/rbu_part_route.png)

The routed top is in `doc/images/rbu_top_route.png`, the placed views of both levels in `doc/images/`.

The design is **not signed off**. Both levels have been taken through every stage to GDS once and through the whole `signoff run`; the figures below come from the runs made with the files of commit 180ba03 (RTL of c52d167). The partition is routed with 3 router markers left, and its timing misses by 19 ps of setup and 10 ps of hold. The top's global route still overflows, so its detailed route was stopped after two passes with its violations left, and its hold repair stopped at its cell cap. Every open item is listed in `signoff/pending` with its figure, and the RTL is frozen (see below).

## Targets and results

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. Sign-off figures come from `signoff run` (SS and FF with extracted parasitics, 5% OCV, 10% on the SRAM macros, 30 ps setup and 8 ps hold uncertainty).

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock, partition | 1.0 GHz at SS, hold at FF | setup -19.1 ps (5 endpoints), hold -10.2 ps at FF (26 endpoints) | 10, sign-off |
| main clock, top | 1.0 GHz at SS, hold at FF | setup -72.0 ps inside the top (44 endpoints) and -101.2 ps at `l1_req_data`; hold -116.3 ps at SS and -82.2 ps at FF (1,593 and 2,443 endpoints, the port paths) | 11, sign-off |
| flat timing | setup and hold in every mode | func: setup -107.8 ps at SS and +29.2 ps at FF, hold -118.1 ps at SS and -80.5 ps at FF; shift: setup met, hold as in func; the hold misses are the top's port paths | 11, own check |
| node-fetch latency | 4 cycles, every bit | 4 cycles in RTL simulation (bench `nfbus`); in flat timing every bit passes exactly four registers in stage order and meets setup (+127.8 ps at SS), and the input segment misses hold by up to 118 ps | 11 |
| lane count | 3 to 6, nearest 28,000 cells a partition | 3 (52,708 cells at four lanes, 47,715 at three) | 01 |
| partition cells | about 28,000, ceiling 56,000 | 55,368 routed, taps and fill aside (48,448 synthesized) | 10 |
| top cells | about 14,000, ceiling 28,000 | 28,915 routed, taps and fill aside (20,676 synthesized); over the ceiling by the port paths' hold buffers | 11 |
| sustained test rate | at least 90% of peak | 99.08% in the steady state, 91.96% over the whole run | sign-off bench `workload` |
| SLVT share | at most 25% at each level | 5.55% of the partition's and 4.35% of the top's routed cells | own check |
| partition utilization | 52% at RTL freeze | 52% of the synthesized netlist sets the outline; 60.3% routed | 10 |
| scan chains | at most 250 flops, one domain | 40 partition chains (longest 244), 32 top chains (longest 230); shift simulation passes through all 352 chains of the unit | 10, 11 |
| static IR drop | 3% in all (1% partition, 2% top) | partition VDD 3.25%, VSS 1.87% (an estimate on the abstract SRAM models); top VDD 5.71%, VSS 5.42% at the bumps, also estimates; 8.96% summed on VDD | 10, 11 |
| coverage | 90% of lines and branches | partition 99.8% / 99.2%, top 99.8% / 99.5% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 18, top 28 / 17 | sign-off |
| sign-off | SIGNOFF PASS at both levels | partition: 22 checks pass in the repeat of run 10, open: rtl, routing, ir, slack, clocks, electrical; top: 10 checks pass (bench, coverage and mutants among them) and 10 more, equivalence, rtl, placement, grid, power and corners among them, failed only on pending rows that had nothing under them, since removed; open: slack, clocks, electrical, routing, DRC, LVS, IR, gatesim, crossings, macros, structure and levels | 10, 11 |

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

which runs the model's self-test, the generated-case check, the four-state reset simulation and the scan shift simulation of the partition (each also on a deliberately broken input), `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition flow through placement with the floorplan and scan check, and `signoff run --early` at both levels.

    make signoff

rebuilds both levels from the committed files to GDS, runs `signoff run` at both levels, writes the partition's hand-off set (`build/handoff/rbu_part/`: LEF, Liberty for each corner, GDS, netlist, SPEF, SDC and the pin order with its budgets), runs the own checks (`make own-checks`: flat timing, node-fetch bus latency, port skew, SLVT share, utilization, chain lengths and the summed static drop) and shows each of them failing on its bad input (`make own-checks-bad`). It takes hours. Other targets: `synth-part`, `place-part`, `route-part`, `gds-part`, `part-views`, `synth-top`, `place-top`, `route-top`, `gds-top`, `partition-sources`, `scan-shift-top` (15 minutes) and its broken variant.

A stage is rebuilt when the content of its inputs changes, not their dates, so build/ may be a link to a folder outside the checkout that a later checkout finds again. Every result rebuilds from the committed files. The runs recorded here were made with `STAGE_THREADS=8` (10 for the partition's detailed route) and the default is 4, so a rebuild at the default can differ in detail.

## RTL freeze

The RTL is frozen at commit c52d167. The outlines that follow from it, 159.84 x 128.79 um for the partition at 52% utilization and 699.408 x 284.04 um for the die, are derived in the plan (Floorplan, Outlines at RTL freeze). A later RTL change needs a reason from a report, a review or a failing test. The first such reason is already known: the top's `l1_req_data` leaves the L1 request stage through a multiplexer that its read pointer drives, 138 ps short of the 500 ps output budget after the top's clock tree (run 11), so the stage's output must come from a register.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure. The main ones and their causes:

- Top routing. Global route overflows where the node-fetch bus crosses the north row on M6, because the top grid's via stacks onto every partition strap leave 0 to 3 M6 tracks in a gcell, and in the spine at spine node 1. Fewer via stacks under the bus and a wider spine there are the next changes. The detailed route was stopped with its violations left (run 11).
- Top hold and cell count. The top's registers are clocked at about 610 ps, of which the tree builder's delay buffers are about 360 ps. With 5% OCV a port path reads about 60 ps of hold pessimism, so every port needs hold delay, and repair stopped at its cap with the top at 28,915 cells against the ceiling of 28,000 (run 11). A shorter trunk and partition tree are the remedy.
- `l1_req_data` misses setup by 138 ps through the L1 request stage's output multiplexer (run 11); the stage's output must come from a register, a change to the frozen RTL that this report gives the reason for.
- Partition drop. VDD reads 3.25% and VSS 1.87% against the partition's 1%, with the grid fed only at the top's via stack sites; the figure rests on the abstract SRAM models and is an estimate (run 10).
- Partition timing closes to -19.1 ps of setup and -10.2 ps of hold, with 56 clock pins over the 60 ps slew limit and 113 data pins over the Liberty slew. The ECO stage that should close them is written but failed twice (run 12) and stands outside the chain to GDS.
- The partition's `rtl` check cannot pair 771 RTL registers with the netlist by name (unpacked arrays and merged registers), and its random comparison then reports differences, while the bench passes on the final netlist and equivalence to the synthesized netlist is proved (run 10).
- The partition's cell count includes over 6,000 hold buffers (5,782 cells after the tree, 866 more after global route), most of them on scan inputs between clock leaves; chains reordered by clock leaf after the tree would remove most of them.
- Mutant survivors that the bench does not catch, each argued by reading only in the design review (Mutants that the bench does not catch): at the partition 16, 18 and 19 (memory wrapper read registers and the table macro's clock edge, whose changes no read sees), 28 (`ref_waiting` stuck at 0, which parked references cover), control 96 (walk order) and 102 (a reset that the idle output masks); at the top 3 and 28, control 93, 95, 96, 98 and 107. Control 107 only delays a test start after a wait, and moves the workload's rate by under 0.1 point, so the bench's 90% rate check cannot see it.
- A probe traffic pattern is slow though not deadlocked: with each ray's references sent back to back to distinct one-triangle leaves and 72 references to slot 255 of every partition, one partition's credits hold the shared leaf port for 1,500 to 3,000 cycles at a time, the saturation flush issues the whole table into a full issue queue, and the four-place hit queue caps one-triangle tests in flight at four against a 56-cycle latency. The run needed 48,586 cycles where the bench allowed 30,000 for that phase; the pattern is not in the bench.
- The cell counts are well over the plan: the partition is 1.7 times its 28,000 at three lanes (48,448 synthesized), mostly the FP32 arithmetic and ray state, and the top 1.5 times its 14,000 (20,676 synthesized).
- The architecture changes A1 to A3 in `doc/design_review.rst` have had no independent review.
