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

SIGNOFF_PART_RESULT
