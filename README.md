# Mandalgovi-RBU

Mandalgovi-RBU (`rbu_top`) is the deferred-intersection ray bundle unit of one shader cluster of a ray-tracing GPU, in ASAP7 at a 1.0 GHz main clock (SS, 0.63 V, 100 C). Eight copies of one hardened bundle partition (`rbu_part`) each own 256 rays, collect leaf references into per-leaf bundles, fetch each leaf once and test every ray of a bundle against every triangle with an FP32 Moller-Trumbore datapath. The top level distributes rays and references, merges and multicasts leaf fetches over the L1 port, collects hit records, carries the traversal unit's 256-bit node-fetch bus across the die in four cycles and holds the APB registers.

![Placed top: eight partitions in two rows, the spine between them](doc/images/rbu_top_place.png)

The placed partition, with its seven SRAM macros at the west and east edges and the pin edge at the top, is in `doc/images/rbu_part_place.png`.

The design is **not signed off**. It stands at the trial netlist: full-size RTL, testbench, constraints and placement of both levels. Clock trees, routing, GDS and the whole sign-off run are the next stage, and RTL freeze has not been declared. Every open sign-off item is listed in `signoff/pending`.

## Targets and results

Each figure names the run that made it; the runs and their commits are in `runs/runs.rst`. Placed timing is at SS with 5% OCV, 10% on the SRAM macros and 30 ps setup uncertainty, from each level's own placement report; it is not sign-off timing.

| target | specification | measured | run |
| --- | --- | --- | --- |
| main clock | 1.0 GHz at SS | placed WNS +4.9 ps in the partition, -33.4 ps at the top (target for the trial netlist: -50 ps) | runs 06, 07 |
| lane count | 3 to 6, nearest 28,000 cells a partition | 3 (52,708 cells at four lanes, 47,715 at three) | run 01 |
| partition cells | about 28,000 | 46,156 placed, taps aside | run 06 |
| top cells | about 14,000 | 24,359 placed, taps aside | run 07 |
| sustained test rate | at least 90% of peak | 99.08% in the steady state, 91.96% over the whole run | sign-off bench, `workload` (commit 640a6dd and before) |
| node-fetch latency | 4 cycles, every bit | 4 cycles in RTL simulation; flat timing not yet run | bench `nfbus` |
| SLVT share | at most 25% | 13.5% of the partition's and 4.0% of the top's synthesized cells | run 01 |
| scan chains | at most 250 flops | 40 partition chains, longest 244; 32 top chains | runs 03, 07 |
| static IR drop | 3% (1% partition, 2% top) | not analysed at sign-off; the partition's placed estimate is 0.96% and rests on the abstract SRAM models | run 03 |
| sign-off | SIGNOFF PASS at both levels | lock, design and bench pass at both levels; the rest is open | landing checks |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file (`common`, `mem` wrappers and macro models, `part`, `top`) |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the case generator |
| `tests/` | generated cases, the four-state reset simulation and the scan shift simulation |
| `flow/` | ORFS configurations, constraints by mode, and the floorplan, power grid and placement stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | landing checks, floorplan check and generators |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command is

    make ci

which runs the model's self-test, the generated-case check, the four-state reset simulation and the scan shift simulation (each also on a deliberately broken input), `signoff run --only lock,design,bench` at both levels, the partition flow through placement with the floorplan and scan check, and `signoff run --early` at both levels. Other targets: `synth-part`, `synth-top`, `place-part`, `part-views`, `place-top`.

build/ may be a link to a folder outside the checkout; every result rebuilds from the committed files.

## Open items

- The cell counts are well over the plan: the partition is 1.6 times its 28,000 at three lanes, mostly the FP32 arithmetic (about 5,800 cells a lane) and ray state, and the top 1.7 times its 14,000. Both stay under the sign-off ceilings (56,000 and 28,000).
- The top still misses placed timing by 33 ps on `l1_req_ready` and on the merged main-domain reset synchronizer (run 07).
- No clock tree, routing, GDS, hand-off views beyond the placed partition's, flat timing, IR analysis or whole sign-off run yet.
- Mutants, coverage and gate-level simulation are not yet judged (see `signoff/pending`).
- A probe traffic pattern is slow though not deadlocked: with each ray's references sent back to back to distinct one-triangle leaves and 72 references to slot 255 of every partition, one partition's credits hold the shared leaf port for 1,500 to 3,000 cycles at a time, the saturation flush issues the whole table into a full issue queue, and the four-place hit queue caps one-triangle tests in flight at four against a 56-cycle latency. The run needed 48,586 cycles where the bench allowed 30,000 for that phase; the pattern is not in the bench.
- The bench's lone-partial-bundle check in the `bundles` run passes through a table conflict rather than through ageing, so it does not show that ageing alone issues a bundle.
- Outlines: the partition is 159.84 x 129.33 um and the die 711.5 x 290.5 um at the present cell count, larger than the plan's first estimate; both become final at RTL freeze.
