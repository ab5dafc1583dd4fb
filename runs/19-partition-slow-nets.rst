19 Partition ECO rounds with buffers on the nets that extraction shows slow
==========================================================================

Run 17's partition passed every sign-off check but ``electrical``: 6 pins over the Liberty slew at SS (worst ``_47903_/B2``, 0.349 ns against 0.32) and 19 at FF. This run repeats the two ECO rounds and the final stage on run 17's detailed route (``5_2_route``), with the flow of commit 5405a39 on eight threads.

Cause
-----

A session on run 17's first-round database and its extraction (``5_3_eco``), before the second round's repair, listed the pins over 288 ps at SS on four nets:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - load span (half perimeter)
     - worst slew at SS
   * - ``_00892_``
     - ``SDFHx1`` (scan flop, QN)
     - 4
     - 27.1 um
     - 349.3 ps
   * - ``net3804``
     - ``BUFx2``
     - 5
     - 62.5 um
     - 340.0 ps
   * - ``net6880``
     - ``BUFx16f``
     - 29
     - 63.6 um
     - 328.7 ps
   * - ``net3708``
     - ``BUFx3``
     - 8
     - 56.5 um
     - 313.2 ps

Three of them were already over 320 ps before the second round. That round's ``repair_design`` (with a slew margin of 20%) was run again alone in a scratch session on the same database and extraction, with and without the incremental global route started: both times it repaired 21 nets and left ``_00892_`` at 362.7 ps and ``net3804`` at 355.6 ps, and it brought ``net6880`` to exactly 320.0 ps. The repair works from its own wire estimate, not from the extraction, so it does not see these nets as slow. The full reroute of each round, which replaced the incremental route in run 17, was not the main cause.

Change
------

Each ECO round now reads the slew of every input pin on the extraction after ``repair_design`` and buffers every net whose slowest pin is over 280 ps at SS (``buffer_slow_nets`` in ``flow/scripts/eco.tcl``): one ``BUFx6f`` beside the driver when fewer than 12 loads lie within 40 um, or else the loads are cut along the longer side of their box into groups of at most 12, each with a buffer at its centre. Clock nets, nets that must not be touched and nets whose driver the round has just added (whose slew has no extracted wire yet) are left out. A first version put one buffer beside the driver of every slow net, which would have weakened the ``BUFx16f`` and ``BUFx24`` drivers of nets with 52 to 64 loads; it was stopped in the first round's detailed route and the grouping added.

The first round was also started once more after the script had been edited while the round ran: OpenROAD reads a script as it runs it, and the round ended with an error on a line that the edit had moved. Its database was not used.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 17
     - run 19
   * - first ECO round
     - bare ports buffered, leaf drivers upsized, slow nets buffered (buffers), hold buffers
     - 112, 3, -, -
     - 112, 3, 7 (18), 17
   * - first ECO round
     - detailed route violations by pass
     - 20,286 after the first, 0 at the end
     - 20,496, 2,511, 1,599, 74, 18, 18, 0
   * - second ECO round
     - setup / hold on the first round's extraction
     - -
     - -54.2 / +2.2 ps (the table macro's address pins)
   * - second ECO round
     - slow nets buffered (buffers), setup after repair (estimate), hold buffers
     - -
     - 1 (3, on ``net6880`` at 316.0 ps), +6.4 ps, 7
   * - second ECO round
     - detailed route violations by pass
     - 0 at the end
     - 20,460, 2,509, 1,655, 66, 14, 13, 13, 0
   * - final, the flow's extraction
     - setup / hold (flow mode, scan enable free), pins over the slew limit
     - +6.5 / +2.8 ps, 25
     - +6.5 / -1.2 ps, 0
   * - final
     - cells with taps, flops, utilization, mean insertion at SS / FF
     - 52,000, 58.8%, 219.5 / 131.6 ps
     - 52,021, 9,745, 58.8%, 218.7 / 130.6 ps

Each round's detailed route took about 40 minutes while the top's ECO routed beside it on seven threads.

Sign-off of the second round
----------------------------

The partition's whole ``signoff run`` on the second round's final stage (``--record``, ``-j 7``, 16 minutes) passed 25 checks, ``electrical`` among them; its only fail there was the pending row, which nothing failed under any more. It ended SIGNOFF FAIL on two items of one clock leaf:

.. code-block:: text

   fail hold/func/FF: -0.001201 ns (at least 0), u_test_seq.g_row[3].row_value[9]$_DFF_P_/QN to u_isect.captured[5][17]$_DFFE_PP_/SI; 1 of 20279 endpoints miss
   fail slew/func/TT: 87.762 ps (at most 60), u_isect.captured[5][3]$_DFFE_PP_/CLK; 9 of 9738 pins over

The leaf ``clknet_leaf_227_clk`` drives 20 registers in two groups about 16 um apart, from a driver beside the nearer group. The second round found its far pins at 56.4 ps at SS, over the round's bound of 55 ps, and gave the driver the largest size (``BUFx12f`` to ``BUFx16f``), which legalization moved 0.54 um; after the round's route the far group read 90.0 ps at SS. The late, slow edge at the far group also made the one hold miss.

Third round
-----------

A third round (``5_5_eco``, ``ECO_CLOCK_SINKS=1``) puts a ``BUFx4`` clock buffer at the centre of the clock pins over the bound behind a leaf buffer that has no larger size; clock gates are left out, since the first try also picked the gated slot clocks of the ray state (a clock gate and eight registers each), which pass at TT, and was stopped before routing. The round ran by hand on the second round's database, with the flow of commit 1414a82 on fourteen threads. Rounds one and two were made by ``make`` before the third round was added; their scripts have changed since only in what the third round uses, so a ``make`` runs all three again.

Its first two starts routed to no violation but left the new clock net unrouted (``ODB-0232 Net clock_sink_16958 is not routed``): the edit ran before the incremental global route started, which then gave the new net no guide. The edits now follow the start of the incremental global route, and a round that leaves a net unrouted keeps its database under another name and lists the nets before it stops.

The third start routed to no violation (20,222, 2,484, 1,619, 64, 16, 15, 15, 0) in 29 minutes. The round buffered no slow net and added 3 hold buffers; its final stage reads setup +6.6 ps and hold -6.6 ps in the flow's extraction, with no pin over the slew limit, 52,028 cells with taps and a mean insertion of 219.1 ps at SS and 131.2 ps at FF.

Sign-off of the third round
---------------------------

``signoff run --record`` (``-j 14``, 14 minutes):

.. code-block:: text

   SIGNOFF FAIL rbu_part (not signed off): 27 passed; failed: slack
   fail hold/func/FF: -0.006645 ns (at least 0), u_test_seq.g_row[3].row_value[9]$_DFF_P_/QN to u_isect.captured[5][17]$_DFFE_PP_/SI; 1 of 20279 endpoints miss
   pass setup/func/SS 0.006648 ns
   pass port_skew/func/SS/clk 0.043913 ns (at most 0.05), fill_data_q[16]$_DFF_P_/CLK at 0.263, mean 0.2191
   pass slew/func/TT 41.097 ps (at most 60), u_cmd_queue.g_entry[6].entry[109]$_DFF_P_/CLK; 0 of 9738 pins over
   pass drop/VDD 0.769 % (at most 1); drop/VSS 0.81743 % (at most 1)

``electrical`` and ``clocks`` pass. The one hold miss is the endpoint that read -1.2 ps after the second round: the new clock buffer made the far group's clock later, and the round's hold repair ran while the buffer's output net had no extracted wire, so it saw the group's clock early. The miss stays in ``signoff/pending`` as ``rbu_part:slack``. A fourth round's hold repair on this round's extraction, or a split of the leaf at the tree stage, would answer it; neither was run. The scan shift simulation passed through the 40 chains of the second round's final netlist and again of the third round's (314 cycles each), and the broken case failed as it must both times.
