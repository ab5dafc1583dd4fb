32 North-row fetches and command queues by partition
=====================================================

Two RTL faults, mended together before one new layout of both levels. The build folders of runs 21 and 31 were not kept, so the new layout starts from synthesis.

North-row fetches
-----------------

The fetch arbiter formed its round-robin candidate as ``pending[3'(int'(last_pick) + k)]``. The sum is a signed ``int``, the size cast keeps its sign, and every candidate with bit 2 set (partitions 4 to 7) becomes the index -4 to -1, outside ``pending[7:0]``. By the language rules the read is x and the pick never takes it, so in Icarus every ray of the north row hung. Verilator reads the index as unsigned and Yosys resolved it in synthesis, which is why the bench and the gate-level runs passed. The index is now ``last_pick + 3'(k)``. No other signed size cast in the RTL is used as an index or in an unsigned compare; the spine node's ``(int'(start) + step) % 3`` stays non-negative.

The four-state simulation now sends a load, one reference, the end marker and ``COMMAND.flush`` for a ray in partition 1 and in each of partitions 4 to 7, and checks each L1 request and final record against values worked out from the interface note:

::

    partition 5, ray 0x0511: L1 request 0x080000000200 and final record 0x00010000001040a000000511, 68 and 157 clk cycles after the flush
    OUTPUTS PASS: 14527 checks, no control output unknown, every fetch as expected
    FOURSTATE PASS

``make fourstate-broken-arbiter`` puts the old index back in a copy of the RTL; partition 1 passes, partition 4 gets no L1 request in 1,000 cycles, and the target passes only on that failure.

Command queues by partition
---------------------------

On coherent traffic (4,000 rays, more than the 2,048 slots, two or three references a ray from a window of eight leaves that drifts through a pool of 64, references in random order) the steady-state rate at three lanes was below 90%. The east column sent every command in one in-order stream and held the command at its head until its partition had a credit. A partition whose head reference found no park group behind a full issue queue took no command for up to one bundle time, its eight credits ran out, and the leaf port then stopped for all eight partitions while their work waited in partial bundles.

The east column now sorts commands into a four-command queue for each partition (``rbu_fifo``, now of any power-of-two depth) and dispatches round robin among the queues whose partition has a credit. A ray load enters its partition's queue as a marker behind the references accepted before it, and goes straight out when that queue is empty, so loads keep their two-cycle rate. A flush waits in the east column until every command accepted before it has left its queue. The leaf port now stops only when the command at its head finds its partition's queue full.

The depth was chosen on copies of the RTL that differ only in it, each running the bench's new ``workload`` with the bench's random sequences 1 to 13 (Verilator, 25 s a run):

.. list-table::
   :header-rows: 1

   * - queue a partition
     - ``test_rate_pct`` lowest / median / highest
     - mean bundle (median)
     - east column cells (generic)
   * - none (one stream, the previous RTL)
     - 79.57 / 84.17 / 88.71
     - 6.99
     - 992
   * - 2
     - 91.89 / 96.49 / 98.67
     - 10.89
     - 3,001
   * - 4 (built)
     - 93.41 / 96.81 / 99.07
     - 10.99
     - 4,395
   * - 8
     - 93.52 / 95.60 / 98.77
     - 11.04
     - 8,814

The whole bench at a depth of 4 passes its 16 runs (``signoff run signoff/rbu_top.toml --only bench``). A first synthesis of the top at a depth of 8 gave 27,102 logic cells (buffers and ties aside) against the ceiling of 28,000, which a depth of 4 halves in the east column.

Layout
------

A synthesis of the partition from this RTL gives a netlist identical, byte for byte, to the one from the RTL of runs 21 and 31, so the partition is laid out as before. ``make gds-part part-views STAGE_THREADS=8`` started from synthesis in an empty build folder, with the committed flow:

::

    5_2_route   detailed route from the guides: 20,087, 2,405, 1,527, 79, ..., 10, 0 violations, 1 h 32 min
                after routing: setup worst -26.5 ps, total -141.6 ps; hold worst -0.9 ps
    5_3_eco     first ECO round (17 hold buffers), every signal wire routed again: 20,116, 2,492, 1,637, ..., 12, 0
                after routing: setup worst +5.3 ps, total 0.0 ps; hold worst +2.7 ps

    5_4_eco     second round (6 hold buffers, 4 slew buffers): 20,587, 2,568, 1,756, 54, 16, 7, 0; 1 h 37 min
                its extraction, read by the third round: setup worst -7.6 ps, hold worst +3.8 ps
    5_5_eco     third round (one far clock-sink buffer, 3 hold buffers): 20,439, 2,398, 1,658, 55, 7, 7, 0; 1 h 36 min
                its extraction, read by the fourth round: setup worst -1.2 ps, hold worst -0.9 ps
    5_6_eco     fourth round (5 hold buffers), then the final stage, GDS and the three views, one corner a session

The make ended at 06:42 (threads 8). ``make synth-part`` from the RTL with 36 top chains (below) gives the same partition netlist, byte for byte, and a ``make gds-part part-views`` after it rebuilt nothing. ``make scan-shift-part-final`` passes (``SCAN PASS: 40 chains, 314 cycles``) and its broken run fails as it must.

``signoff run signoff/rbu_part.toml --record`` (alone, 24 min) ends ``SIGNOFF PASS rbu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``:

::

    setup/func/SS     0.020599 ns, u_test_seq.flight_last to u_ray_state.state_q[1]
    hold/func/FF      0.003958 ns (figure hold_slack_ns)
    port_skew/func/SS 0.043544 ns (at most 0.05), 0 of 489 port registers over
    slew/func/TT      41.421 ps (at most 60) at the clock pins
    drop/VDD 0.76871 %, drop/VSS 0.81714 % (at most 1), an estimate on the abstract SRAM models
    bench test_rate_pct 98.45, whole run 91.63; gatesim 24 of 24, mutants and coverage pass

Its figures replace run 21's partition rows in ``runs/signoff.csv``.

Top: scan chains
----------------

The top, synthesized from this RTL, counts 24,306 logic cells with buffers and ties aside (20,676 before), under the ceiling of 28,000, and 8,548 flops. A first trial of the top's placement on views written from the partition's first ECO round (``build/part_trial``, not the flow's) ended right after global placement's report, where the scan stitch runs: 32 chains of at most 250 flops hold 8,000. ``TOP_CHAINS`` is now 36 (``SCAN_CHAINS`` 356), and the stitch gives ``scan_stitch: 8530 flops in 36 chains over 2 clock domains`` (35 chains of 238 or 239 on ``clk``, 179 on ``apb_clk``). ``tests/scan/scan_shift.py rbu_top`` on trial A's stitched netlist (below) with the partition's passes: ``SCAN PASS: 356 chains, 308 cycles`` (26 min). The chain pins follow the flops nearest each gap in that placement (680, 1,622, 2,193, 2,364 and 1,671 from west to east: 3, 7, 9, 10 and 7 pairs). The trial floorplan first stopped with ``top_scan_pairs places 32 chains, the top has 36``, and with nine pairs in the east column with ``north pins from 688.824 to 698.040 um overlap their neighbours``.

Top: global placement
---------------------

The next trial stopped in global placement after its sixth routability iteration, at 101% inflation: ``[ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.`` Two trials from the same grid, three threads each: with ``-max_phi_coef 1.03`` the placer converged after seven iterations at 49.6% inflation, setup -19.4 ps after detailed placement (estimates at SS); without routability-driven placement, -97.9 ps. The flow takes 1.03.

Top: findings of the trials
---------------------------

On provisional partition views, trial A (the committed flow with the old pin pairs) read after the tree setup -99.0 ps and hold -1.0 ps, and after global route and its repair setup -131.7 ps with 16 endpoints short, hold -57.6 ps before hold repair (run 22 read -189.9 ps after its global route, which its ECO rounds closed). The worst endpoint is the enable of the ray buffer's clock gate (``u_east_column.u_ray_gate.u_icg/ENA``): the gate is clocked at about 404 ps, the port registers at 717 ps, and ``ray_valid`` reaches it through a NAND2 and an inverter that placement put 260 um west of the pin with the command queues that share them. Next come the east column's dispatch into ``u_spine_node3.cmd_out_data`` (-45 ps after the tree, 16 logic levels from a queue count through the round-robin pick) and ``l1_req_ready`` into the L1 request stage (-78 ps).

A trial that gave the clock gate a copy of its two enable gates, held with it in a 24 um region at the spine's east end, took the gate off the list of worst paths, but its placement read -145.1 ps after the tree with 20,746 ps in all, led by the main reset's distribution to ``u_spine_node3`` (-142.9 ps) and the hit queue's read pointer to ``hit_data`` (-145.1 ps); trial A had had neither. With placement this sensitive, one trial does not show the region to help, and the flow does not take it.

Not yet done
------------

The top's layout on the final partition views has not started. Its later stages (the bus band, the SLVT hop drivers, the LVT hold buffers and ``flow/scripts/scan_hold.tcl``) were written against runs 29 to 31 and must be judged again on its route, and the ray buffer's clock-gate enable, the east column's dispatch and the L1 request input need closing there. The own checks and flat timing have not been run on this RTL.
