26 Top third round on the second round's guides, and a round that keeps the wires
===================================================================================

Two more ECO rounds on run 25's second round, then the cleanup stage, the final stage, the GDS merged with run 21's partition, the whole sign-off of the top and the own checks (build folder ``rbu_top_r26``, which then took the place of ``build/rbu_top``; run 25's top kept aside). The third round ran with the flow of commit 40affc7, the fourth round and the stages after it with that of 67fcfa2.

Why the rounds moved
--------------------

In run 25 the round's repair met setup by 5.1 ps and hold by 8.0 ps on the first round's extraction, and the sign-off then read setup -86.6 ps and hold -19.1 ps at FF. Every round took out every signal wire and routed the whole die again from a new global route, so each net's wire after the round had little to do with the wire that the repair had read. Two changes follow from that:

- The third round (``5_5_eco``) gives every net whose pins and cells it leaves unchanged the guide that the second round's detailed route took (``scripts/reuse_guides.py``), and this round's global route only to the nets that it changes. Each full-route round now writes the guides its detailed route took (``<round>_route.guide``); run 25's round predates that, and its merged guide file stood in for it.
- The fourth round (``5_6_eco``, ``ECO_KEEP_WIRES=1``) keeps the wires of every unchanged net and routes only the nets that it changes.

Reading a routed database back
------------------------------

Run 25's record left open why a detailed route of a routed database read back into a new session found 531 markers on wires that nothing had changed. The tree stage gives 160 upper clock nets a non-default rule of double spacing (``CTS_NDR_*``, 36 nm on M1 to M3). The same session as before, on run 25's routed top, with the rules taken off every net first (three threads, 50 minutes):

::

                                  rules kept     rules taken off
    violations, first iteration   531            0
    total wire                    887,829 um     887,829 um

Of the 119 nets in the 531 markers that were looked up, 58 carry the rule, 5 are clock nets without it and 56 are signal nets beside them. So the routed clock wires do not all keep the rule's spacing, which the router in a new session then flags; the sign-off's DRC passes them. A stage that keeps routed wires now takes the rules off first (``clear_nondefault_rules`` in ``flow/scripts/eco_procs.tcl``, used by the fourth round and the cleanup stage), and the nets that it routes again take the default spacing. That the tree's rule is not held everywhere is listed as a weakness.

Third round
-----------

Twelve threads, 1 hour 13 minutes in all. The round's edits and repair on run 25's extraction (setup -85.8 ps, hold -19.1 ps on its own report):

::

    Clock leaf drivers strengthened: 5
    Surplus hold buffers taken out: 37 on 12 of 23 paths that miss setup
    Late port registers moved to another leaf: 15 of 21
    repair_timing: setup +5.2 ps (37 buffers removed, 11 cells resized); hold +8.0 ps, 342 hold buffers
    Nets unchanged by the round: 42176 of 42937
    merge_guides: 994 of 42891 nets from .../5_5_eco_3d.guide (34 hop nets keep the 2D guide)
    reuse_guides: 42104 of 42891 nets take the guide of .../5_4_eco_route.guide
    reuse_guides: 26 unchanged nets matching the pattern keep this round's guide, their old guide reaching below y 129870

Violations after each iteration, against run 25's second round:

::

    run 26   16523 3439 2552 531 369 237 226 129 110 22 8 6 6 0
    run 25   16126 3773 2563 434 359 342 337 328 328 157 126 57 8 5 5 5 2 2 2 2 2 1 0

No violation after the 14th iteration (1 hour 6 minutes of detailed route, 17.7 GB at the peak); 882,140 um of wire. The round's script was edited on disk while it ran, and after its last command, the extraction written in full, the session read the new file's tail and stopped with a Tcl error (``extra characters after close-brace``); its database and extraction are complete, and the stage was counted as done. Scripts are no longer edited in place while a stage runs.

Fourth round
------------

On the third round's extraction its own report reads setup +2.6 ps and hold -0.9 ps, against -85.8 and -19.1 ps on the second round's. The fourth round (twelve threads, 35 minutes):

::

    Non-default rules taken off 160 nets
    Surplus hold buffers taken out: 0 on 0 of 0 paths that miss setup
    Late port registers moved to another leaf: 5 of 7, early ones given a clock buffer: 2
    repair_timing: setup +5.1 ps (14 resized, 1 cloned); hold +8.0 ps, 166 hold buffers
    Nets unchanged by the round: 42728 of 43107
    Nets to route again: 209
    violations after each iteration: 902 127 67 23 22 22 7 4 4 1 1 0

Its first start stopped at the global route on one overflowed gcell (capacity 0, usage 1, ``_06747_`` at x 8 um, GRT-0116); a round that keeps the wires now lets its global route finish with congestion, since the guides serve only the nets it routes again. The second start routed 30 minutes to no violation, 883,252 um of wire. The cleanup stage found no marker and passed the round through. The final stage reads setup +6.3 ps and hold +3.2 ps on its extraction, 41,095 cells besides the taps.

A scratch start of the same round type on run 25's second round (three threads, 397 nets routed again) reached 1,935 violations after its first iteration and was stopped in its second to leave the cores to the sign-off.

Sign-off
--------

``signoff run signoff/rbu_top.toml --record -j 14`` (34 minutes; the scratch session above ran beside it for its first three minutes, and the bus stage's first starts of run 27, eight threads, for most of the rest): ``SIGNOFF FAIL rbu_top (not signed off): 26 passed; failed: slack, clocks; open: electrical``. Slack and clocks fail only because their pending rows now have nothing under them (``nothing fails under the pending row rbu_top:slack: remove the row``); both rows are removed.

::

                                  run 25                         run 26
    setup, func SS                -86.6 ps (25 endpoints)        +3.1 ps (l1_rsp_data[70] into u_fill_serializer)
    hold, SS / TT / FF            met / -6.3 (5) / -19.1 (20)    +7.9 / +11.4 / +3.2 ps
    port registers, 50 ps         1 over (55.0 ps)               none over (42.9 ps at SS)
    clock pins at TT, 60 ps       none over                      none over (54.9 ps)
    pins over the Liberty slew    57 at SS (worst 1.024 ns)      41 at SS, 37 at TT, 36 at FF (worst 1.058 ns)
    wire                          887,829 um                     883,252 um

All 41 slew pins are on node-fetch hop nets. The worst, ``bus_repeated_2717862``, kept its run-25 guide through the third round: 250 um of M3 and 169 um of M4 for a hop of 169 um, up and down the band over the north row; the 3D router of the third round gave it 168 um of M6. Of the hop nets, 70 have more than 100 um of M2 to M4 in the guides the route took, 12 of the 13 slow repeater inputs among them.

Own checks
----------

``make flat-timing bus-latency port-skew OWN_THREADS=2`` (four sessions side by side) and ``make own-checks`` on the sign-off's data:

::

    flat timing      func SS   setup +8.8 ps     hold +0.9 ps
                     func FF   setup +181.2 ps   hold -4.8 ps (24 endpoints, all u_part1/u_hit_queue.hit_data
                                                 into u_spine_node1.g_part_queue[0].u_queue.g_entry[3])
                     shift SS  setup +204.5 ps   hold +0.9 ps
                     shift FF  setup +566.6 ps   hold -4.8 ps (24)
    bus latency      PASS: all 257 bits pass exactly 4 registers; worst setup +18.8 ps at SS, worst hold +7.7 ps at FF
    port skew        FAIL: 2,119 register checks at SS and 1,377 at FF outside 30 ps; top side of the partition
                     ports -47.1 to +79.9 ps at SS
    SLVT share       partition 6.41%, top 3.91%
    chains           partition 40, longest 250; top 32, longest 232
    summed drop      VDD 2.552%, VSS 2.601% (at most 3%), estimates

The bus-latency row leaves the pending list. ``make own-checks-bad`` on the same data then saw every own check fail on its bad input (``every bad case caught``).

CI from a clean clone with an empty HOME at 876c662 (this record's first commit): 16 passed, 0 failed, 27 min 7 s, beside the bus stage's trial and ``make own-checks-bad``.

The layout picture ``doc/images/rbu_top_route.png`` is the final stage's picture of this run, scaled to 1,800 pixels wide.

What this run leaves
--------------------

- The top is not signed off: electrical (41 slew pins on hop nets) stays open. The bus stage of run 27 routes the slow hop nets again on direct guides.
- Flat hold at FF on 24 partition-output paths into ``u_spine_node1`` (-4.8 ps), which the top's sign-off on the partition's fast view reads as met, and the own port-skew window.
- The tree's non-default rule is not held on every clock wire in the routed database.
