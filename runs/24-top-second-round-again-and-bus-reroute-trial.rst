24 Top second ECO round again, and the node-fetch bus on the 3D router's guides
==============================================================================

Run 23's second top ECO round had stopped in its detailed route without a database. This run runs that round again on run 22's first round, now with the router's markers written every five iterations, and tries two things at global route and after it for the bus slew misses: the 3D global router (CUGR) on run 22's tree-stage database, and a reroute of only the bus hops on run 22's detailed route (flow of commit 2d2d7ff; build folder ``rbu_top_r23``, scratch folder ``diag24``).

Second ECO round on run 22, again
---------------------------------

The round ran with the stage's script and environment (``ECO_FULL_ROUTE=1 ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco``) on twelve threads. Its edits and repair gave the same counts as in run 23: both edge synchronizers moved (313.7 and 349.3 um), 15 clock leaves strengthened, 134 surplus hold buffers out over the three removal steps, setup repaired from -61.2 ps over 226 endpoints to +5.1 ps, and 2,416 hold buffers that take hold from -34.3 ps to +8.0 ps, all before the reroute.

The detailed route's violations after each iteration:

::

    19413 4913 3621 516 411 375 291 211 211 195 167 136 136 107 91 51 50 728 197 83
    57 57 23 23 13 13 13 10 10 6 6 6 ... (6 from the 30th iteration to the 53rd), 10 after the 57th

The markers at the 35th iteration (``reports/5_4_eco_drc.rpt-35.rpt``) are six M3 metal-spacing markers, all in the west edge column at x 2.9 to 5.7 um and y 185.4 to 187.4 um, each between a wire of one of five nets (``net25303``, ``net25501``, ``net25944``, ``net27746``, ``net28004``) and an M3 landing pad of the rails' via stacks under the column's two M5 straps at x 2.83 and 5.53 um (``VIA23`` and ``VIA34`` at every rail, 0.54 um apart). The repair iterations work in tiles around each marker with the other wires in place and did not clear them in 23 iterations. The 51st iteration took 24 minutes and the 53rd 1 hour 38 minutes, each on one thread; the 57th left 10 markers, and the round was in its 58th iteration, 5 hours 30 minutes after it started, without a database, when this run's time for it ran out. The round's counts and markers are from its log and its iteration reports.

Flow changes for the next run, both made after this round started and not yet run:

- The top's ECO rounds end at the 35th iteration (``eco_detail_route_args`` in ``flow/scripts/rbu_top_eco.tcl``), five after the round reached its six markers, so that a round writes its database with the markers in its report.
- ``flow/scripts/route_cleanup.tcl`` reads a stage's marker report, takes out the wires of the signal nets that the markers name and routes them again with every other wire in place. It stops on a missing report or on one without markers. It is outside the chain to GDS until it has run once.

Bus hops at global route: the 3D router
---------------------------------------

Global route alone on run 22's tree-stage database, with the global-route stage's layers and adjustments and ``-use_cugr`` (two threads, 22 seconds), counted on its guides with ``scripts/bus_route_share.py --guides`` (spine from 129.87 to 153.9 um), against run 23's count for the stage's own router:

::

                         nets   with >5 um in the spine     length in all / in the spine (um)
                                2D router   3D router       2D router         3D router
    bus_repeated         257    222         17              72191 / 45422     51164 / 3308
    nf_channel1_data     256    199         13              61353 / 39956     51630 / 2738
    nf_channel3_data     256    166          5              53808 / 29553     46088 /  861
    nf_west_data         256    244         41              59622 / 45589     48792 / 8060

    3D router: Total wire overflow: 6512, Min resource: -7.78

The 3D router keeps the hops in the band over the north row, which confirms run 23's reading that the 2D router's merged layers, not the band's capacity, send the bits into the spine. It leaves overflow, though (6,512 by its own count), which the 2D router clears in its extra iterations; where the overflow lies was not read. It is therefore not used for all nets.

Bus hops rerouted on run 22's detailed route
--------------------------------------------

The trial stage ``flow/scripts/bus_reroute.tcl`` on run 22's first round (three threads): the 3D router's guides for every net, the wires of the 1,028 hop nets taken out, and a detailed route with every other wire in place. Violations after each iteration: 5,111, 774, 686, 1, 0. Its detailed route took 3 hours 32 minutes on three threads (10 hours 7 minutes of processor time, most of it in the first two iterations).

On the stage's own extraction, at SS with the top's SDC (``report_check_types -max_slew``), against the same count on run 22's first round, which gives the 336 pins of run 22's sign-off:

::

                                   run 22's route    bus hops rerouted
    pins over the Liberty slew     336               72
    of them at bus stages          312               61
    worst pin                      536.9 ps          1233.9 ps (u_nf_channel3.out_data[230])

    hop nets with more than 5 um in the spine (scripts/bus_route_share.py on the database):
    bus_repeated 22, nf_channel1_data 23, nf_channel3_data 12, nf_west_data 51

    hop nets whose wire is over 1.3 times their span plus 20 um:
                       run 22    rerouted
    bus_repeated       45        27
    nf_channel1_data   16        26
    nf_channel3_data    0         0
    nf_west_data       19        14

Most hops now run in the band, and the east stage's inputs clear (63 of run 22's pins were at ``u_nf_east``, 1 is left). But 67 nets took a long way round: ``nf_channel1_data[230]`` leaves its repeater in the second channel at x 351 um down M3 to the die's south edge, runs 167 um on M4 at y 0.5 um and comes up M7 at x 519 um (537 um of wire for a 167 um hop), and those nets give the worst slews. With every other wire held, the router found no way from the repeater columns up to M6 for them. A reroute of the hops alone does not close the slew; the next trial is the full reroute of an ECO round with the 3D router's guides for the hop nets and the 2D router's for every other net (``read_guides`` on a merged guide file), so that the hop nets take their tracks before the rest.

Merged guides at global route
-----------------------------

``use_3d_guides_for_bus`` (``flow/scripts/bus_guides.tcl``) in one session on run 22's tree-stage database (eight threads): the 2D global route of every net with the stage's settings, its guides written out, the 3D route, the hop nets' guides taken from it (``scripts/merge_guides.py``, which stops on a pattern that matches no net and on a line it does not understand, both tried) and the merged file read back with ``read_guides``. Counted on the merged guides:

::

    merge_guides: 1028 of 36883 nets from build/diag24/mt_3d.guide
    bus_repeated       nets  257, with >5 um in the spine   16, length 54240 um, in the spine 2979 um
    nf_channel1_data   nets  256, with >5 um in the spine   26, length 53073 um, in the spine 5263 um
    nf_channel3_data   nets  256, with >5 um in the spine    7, length 46679 um, in the spine 1202 um
    nf_west_data       nets  256, with >5 um in the spine   35, length 48525 um, in the spine 6997 um

The detailed route then ran one iteration on the merged guides: 15,523 violations after it (35 minutes 51 seconds on eight threads), against 20,737 after the first iteration of run 22's detailed route from its own global route. The session started from the tree stage, without the global-route stage's repair, so the two databases differ by that repair's cells; the trial shows that the router takes the merged guides, not yet how the route ends.

What this run leaves
--------------------

- No new top layout was written or signed off; run 22's sign-off and its figures in ``signoff/pending`` stand.
- The six markers of the second round are located but not cleared; the cleanup stage has not run.
- The bus: the hop-only reroute takes the slew misses from 336 to 72 on the stage's extraction but leaves 67 nets on long detours; the merged guides have been taken by the router for one iteration only, and no ECO round uses them yet.
- Checks run: CI from a clean clone with an empty HOME at 2d2d7ff (16 passed, 0 failed, 42 min 30 s, beside the round's detailed route).
