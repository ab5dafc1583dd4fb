33 Flush for each partition and east port clock gates
=====================================================

One RTL fault of the top mended before the new layout, the partition laid out again because run 32's build folder was not kept, and trials of the top's placement and clock tree on provisional partition views.

Flush for each partition
------------------------

The east column released a software flush only when the commands accepted before it had left the queues of all eight partitions. A partition whose head reference finds no park group takes no command until a bundle leaves its issue queue, so its older commands stay in the top for several bundle times, and every other partition's flush waited with them. Another partition's partial bundle was requested 8,566 to 17,349 cycles after ``COMMAND.flush`` at three lanes, against 64 to 113 cycles with no partition stalled.

Each partition now has its own flush (``flush_out[7:0]``, and the spine nodes' ``flush`` and ``part_flush_req`` are one bit a partition). A partition's flush leaves once the commands for that partition accepted before the write have left the ray buffer, the leaf queue and the partition's own queue. A first version counted the leaf queue's entries by partition from ``leaf_data`` at acceptance; trial B below read -33.4 ps from ``leaf_data[9]`` into those counters after detailed placement. The references accepted before the flush are the first ``leaf_before`` entries of the two-entry leaf queue, so the head's partition and that of the last reference accepted now tell which partitions still have one, from registers only.

The bench's ``flush`` run gained a case with partition 5 stalled at its head (both park groups full, the eighth leaf held, three of its commands still in the top's queue) and the L1 held. Partition 2's partial bundle must be requested within 400 cycles of the flush write, and every reference of partition 5 must still issue from that flush with ``FLUSH_IDLE`` at 65535:

::

    commit 3377112 (one flush)   BENCH FAIL stalled flush: partition 2's bundle of leaf 080840 was not requested within 400 cycles of the flush
    commit daa709d               flush: partition 2's bundle requested 93 cycles after the flush write with partition 5 stalled
                                 BENCH PASS (seeds 1 to 4)

The whole top bench passes on daa709d (12 tests, ``test_rate_pct`` 98.45 as before). An east column that sends each partition its flush at once, ignoring the commands still queued for it, also passes the case, because the partition's second flush walk after its parked references bin covers the references that waited in the top; README lists this.

Partition
---------

``make gds-part part-views STAGE_THREADS=8 NUM_CORES=8`` from synthesis, on the same RTL and flow as run 32. Synthesis gives 49,455 cells (45,689 logic cells with buffers and ties aside), as in run 32, but the detailed route does not repeat run 32's:

::

    5_2_route   run 32: 20,087, 2,405, 1,527, 79, ..., 10, 0 violations
                run 33: 20,321, 2,528, 1,689, 73, 7, 6, 6, 0 violations (49 min)

So the partition of this run is a new layout that needs its own sign-off. Its ECO rounds read on the extraction of the database before each of them:

::

    5_3_eco  on 5_2_route: setup -39.1 ps, -745.1 ps in all; hold -0.6 ps
    5_4_eco  on 5_3_eco:   setup -54.2 ps, -1,070.4 ps in all; hold +2.2 ps
    5_5_eco  on 5_4_eco:   setup +6.5 ps; hold -1.2 ps

The fourth round, the final stage (extraction +8.8 ps setup and +1.7 ps hold), the GDS and the views followed. ``signoff run signoff/rbu_part.toml --record`` (alone, 25 min) ends ``SIGNOFF PASS rbu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``:

::

    slack setup/func/SS 0.008808 ns, u_test_seq.flight_last to u_ray_state.state_q[6]
    hold at FF 0.001746 ns (runs/signoff.csv)
    clocks port_skew/func/SS/clk 0.046125 ns (at most 0.05), 0 of 489 port registers over
    clocks slew/func/TT 42.284 ps (at most 60)
    ir drop/VDD 0.76871 %, drop/VSS 0.81714 % (at most 1; estimates on the abstract SRAM models)

``make scan-shift-part-final`` passes (``SCAN PASS: 40 chains, 314 cycles``) and its broken run fails as it must. ``runs/signoff.csv`` takes the partition's figures from this run.

Top trials
----------

Views for the trials come from the partition's clock-tree database with placement parasitics (``write_timing_model`` and ``write_abstract_lef``, a script outside the tree), in a separate worktree and build folder, with ``STAGE_THREADS=6``. Figures are estimates at SS after each stage's repair:

.. list-table::
   :header-rows: 1

   * - trial
     - RTL, flow
     - after detailed placement
     - after the tree, setup
     - after the tree, hold
   * - A
     - b18a768, flow of b18a768
     - -1.6 ps
     - -165.6 ps, -5,698 ps in all
     - -0.5 ps, 10,083 hold buffers
   * - B
     - b18a768, east port gates
     - -33.4 ps (``leaf_data`` into the first version's counters)
     - -97.6 ps, -1,958 ps in all
     - -65.2 ps, repair stopped at 2,515 buffers (RSZ-0064)
   * - C
     - daa709d, east port gates
     - -6.5 ps
     - -97.5 ps, -5,020 ps in all
     - -3.7 ps, 10,308 hold buffers
   * - C2
     - daa709d, flow of 4d4f8c1
     - -57.6 ps
     - -81.1 ps, -2,086 ps in all
     - -2.9 ps, 9,788 hold buffers

In trial A the worst endpoints after the tree were the clock-gate enables behind the east ports: ``ray_valid`` into ``u_east_column.u_ray_gate.u_icg/ENA`` (-165.6 ps), ``leaf_valid`` into the leaf queue's entry gates (-139.5 and -126.9 ps), and the leaf queue's read pointer into the command queues' entry gates (-92.5 ps). The gates are clocked at about 532 ps, 390 ps ahead of the port register that the input delays count from (921 ps), and placement had put the ray buffer, its gate and the leaf queue near x = 417 to 432 um, 260 um from their pins. Next came ``l1_req_ready`` into the L1 request stage (-77.8 ps), whose port net carries two hold buffers (126 ps at SS), which the second ECO round's removal of surplus hold buffers addresses.

The placement stage now holds the three gates in a 24 um region at the spine's east end, each with its own copy of the gates between its port and its enable (``copy_enable_cone``; a gate whose output has no other load moves instead of being copied). In trial C none of the enables is among the ten worst endpoints, and the worst is the east column's dispatch from ``u_main_regs.cfg_unit[2]`` through the unit check and the round-robin pick into ``u_spine_node3.cmd_out_data`` (-97.5 ps), which the flow's ECO rounds must close. Before their repair, the global routes read -367.6 ps setup and -196.4 ps hold in trial B, and -426.4 ps setup and -123.5 ps hold in trial C2. Both repairs were stopped, and trial C did not go past the tree. Trial A's global route ran for an hour beside trial B in the same build folder and was stopped, so it gives no figure. Trial C left the original NOR of one leaf queue gate without a load. Trial C2 repeats it from the placement stage with the committed form, which takes such a gate itself instead of copying it. Its placement differs, and both its worst path after detailed placement (-57.6 ps) and after the tree (-81.1 ps) are the same dispatch, from ``u_east_column.ray_buffer[10]`` (the load's partition) through the direct-load test and the pick into ``u_spine_node3.cmd_out_data``. Over trials A, C and C2 the dispatch lies between -45 and -98 ps after the tree, depending on placement. Run 22 read -189.9 ps after its global route, and its ECO rounds closed that.

Not yet done
------------

The top's layout on run 33's partition views, its sign-off, the own checks and flat timing. The top's later stages (the bus band, the SLVT hop drivers, the LVT hold buffers and ``flow/scripts/scan_hold.tcl``) were written against runs 29 to 31 and must be judged again on the new route.
