15 ECO rounds and top routing
=============================

The partition was built again from the placement of run 14's RTL (commit 07e9c6e) with the flow of commits d5804e5 to the ECO rounds below, and trial tops were taken through the tree and global route on run 14's and run 15's partition views. The runs used eight threads for the partition and four or six for the trial tops.

Partition causes and fixes
--------------------------

Run 14's sign-off subset left four misses, each traced to its cause:

- Port registers 62 ps from the mean. The late ones (``cmd_data_q``, ``fill_data_q`` and ``fetch_leaf`` at the north-west) all hung below one level-3 tree net, ``clknet_3_2_0_clk``. The driver copies that split the clock gates' nets had all been fed from that net, which then had 32 loads, 84 fF, 83 ps of slew and 34 ps of wire delay ahead of the free flops under it. A tree net whose loads are all buffers or gates is now split by location into groups of at most ten, each with a copy of its driver fed from the same input, so that no sink changes depth.
- Clock pins over 60 ps at TT. The worst leaf spanned 23 x 12 um and read 49 ps at its driver and 90 ps at its far sinks at SS. The leaves' diameter went from 40 to 25 um.
- Static drop at the bundle table. The table's current enters at the middle of its M4 supply bars, and that middle lay 1.5 um of bar from the nearest strap, so the bars carried most of the table's 8.1 mV. The table now stands with its middle between the VSS and VDD straps of one pair (1.5 um further east).
- Setup -10.6 ps and hold -7.7 ps. The ECO stage now runs in the chain to GDS.

The first global route of the rebuild stopped in its incremental pass after repair (GRT-0229, an edge usage of 65,535). The repaired design is now routed again in full. Detailed route went from 20,762 violations after the first pass to none in 38 minutes.

The first ECO round, on the detailed route's extraction, added 27 buffers for slew, resized one cell and added 71 hold buffers, and routed 99 nets again to no violation. Sign-off then passed slack and IR, and the port-skew items, but found 7 pins of one net at 0.362 ns against 0.32 (a rerouted wire behind ``wire7950``), three inputs (``cmd_data[51]``, ``scan_in[29]``, ``scan_in[38]``) that met logic with no buffer, since setup repair had taken their buffers out, and 3 clock pins at 61.3 ps at TT. The ECO now runs in two rounds, each on the extraction of the stage before it. The first puts a buffer at every bare port, keeps the buffers that exist, and gives a leaf driver the next size when its sinks see more than 55 ps at SS. A held clock cell that takes a larger size is freed for legalization; without that the first try stopped on four overlaps (DPL-0033).

.. list-table::
   :header-rows: 1

   * - partition
     - run 14
     - run 15
   * - clock tree: driver copies on crowded nets, hold buffers at the tree
     - none, 2,441
     - 8, 3,137
   * - global route: setup / hold after repair
     - -5.9 / -1.7 ps
     - -13.6 / -8.9 ps
   * - detailed route, extracted: setup / hold
     - -10.6 / -7.7 ps
     - +4.7 / -10.0 ps
   * - ECO round 1: leaf drivers upsized, port buffers, nets routed again
     - -
     - 7, 112, 228 (1,677 violations after the first pass, then none)
   * - ECO round 2: slew repairs, nets routed again
     - -
     - 2 buffers on 7 nets, 4
   * - final, extracted: setup / hold
     - -10.6 / -7.7 ps
     - +8.2 / +4.1 ps
   * - mean insertion at SS / FF, extracted
     - 228.2 / 138.5 ps
     - 221.4 / 132.9 ps

Top trials
----------

A trial top on run 14's views took the moved L1 request pins and stage. Before, ``l1_req_data`` stood at the south-west corner, ``l1_req_ready`` 130 um north of it, and the stage's flip-flops were spread over the west half of the die. The request pins now stand together at the spine's west end, with the stage held there, and ``l1_req_ready`` went from -176.3 to -55.9 ps at the tree.

Its global route still overflowed in 485 gcells, all horizontal. With ``-verbose`` the router showed why:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M4         Horizontal    1207944      74384692          -6057.96%

The region adjustments on M2 and M4 over the spine wrapped capacities around below zero (1,001 GRT-0113 warnings, ``reducedCap: 0, 65534``), so run 14's trials had planned on false M4 capacity (run 11 had no region adjustment, and its overflow of 1,203 gcells came before the bus band). With the M6 band's adjustment alone, 41 gcells still wrapped and 464 overflowed (421 on M6). With no region adjustment and M6 at its full capacity, the same trial routed with no overflow in 1 minute 52 seconds:

.. code-block:: text

   M6             2879433        415858           14.44%             0 /  0 /  0
   Total         11478215       1487797           12.96%             0 /  0 /  0

Tree variants of the same placement, after hold repair:

.. list-table::
   :header-rows: 1

   * - tree
     - hold buffers
     - hold after repair
   * - tree builder's balancing, cap 12% (run 14's flow)
     - 4,357
     - -75.8 ps
   * - no insertion delay, gates lifted within 60 um
     - 4,378
     - -214.6 ps
   * - no insertion delay, gates lifted without a limit
     - 4,360
     - -346.9 ps
   * - tree builder's balancing, input-port leaves 22 ps ahead of the mean, cap 30%
     - 9,166
     - -0.1 ps

The last variant is kept. The size check counts the top's cells with buffers aside, so the cap was only the flow's own. The input-port registers had come 2 to 20 ps after the mean; 27 leaves moved up the tree by 28.4 ps on average.

A trial on run 15's first views with these changes added 11,247 hold buffers at the tree and met hold there, but setup repair after global route took out 332 of them, which left 882 hold misses (-40.8 ps). The top's global route now keeps them (``-skip_buffer_removal``), and the cap is 45%. Its detailed route was stopped at half of the first pass, at 10,642 violations after 14 minutes on six threads.

The tree's worst setup path is unchanged by the wire length: ``u_main_regs.cfg_unit`` runs 300 um to the east column's unit compare and 150 um back to spine node 3's command gate (-127.4 ps), whose clock arrives 317 ps before the launching register's, because the tree builder balances the register tree 220 ps behind the gates.

The rtl check
-------------

The partition's whole sign-off run on run 15 ends SIGNOFF OPEN, with 26 checks passing and two open: ``clocks`` (3 clock pins at 61.3 ps at TT, on one leaf that also carries the origin memory's clock pin) and ``rtl`` (71 of 9,746 next states differ). All 71 follow from bits 0, 1, 7 and 8 of ``u_fetch_ctrl.last_row``. The RTL only ever writes them with 1 and gives them no reset, and after technology mapping ``opt_dff`` replaces such a flop by the constant, ``keep`` or not:

.. code-block:: text

   Setting constant 1-bit at position 0 on ... ($_DFFE_PP_)

The check starts registers without a reset at 0 and leaves those four RTL bits free, so ``fill_last`` differs, and with it ``fill_row``, ``filling``, ``stage_ready``, the request logic, ``fetch_leaf``, ``u_issue_queue.fetch_ptr``, ``u_test_seq`` and ``idle``. ``stage_ready`` pairs by name. It is printed as having no partner only after its pair's next state failed. A power-up value of 0 on the four bits, seen by synthesis alone, keeps the flops. On a synthesized netlist the check then passes with every point proved, where the current script leaves 70 differing. The change is in synthesis (commit 1e01368), and the partition has not been built with it.

.. list-table::
   :header-rows: 1

   * - netlist
     - rtl check
     - next states differing
   * - run 15, final layout
     - open
     - 71 of 9,746
   * - synthesized, previous script
     - fail
     - 70 of 9,747
   * - synthesized, four bits kept
     - pass
     - 0

With the change synthesis gives 9,738 flops and 49,455 cells (9,734 and 48,992 before), since the mapping moves with any change.

Not run
-------

The top was built again on run 15's final partition views through global route (no overflow, 11,185 hold buffers at the tree, setup -95.1 ps and hold -72.1 ps after repair and the second global route, on its estimate), and its detailed route was under way when this record was written. Its first pass, 18 minutes on twelve threads, left 18,299 violations, mostly on M2 to M4 in the spine and channels:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   2071     86    506      8    801     19    102
   eolKeepOut           0   3150      0    959      0   1166      0    117

No sign-off run was made at the top. After this run the partition's global route also keeps every buffer in its repair (commit f911dd8), which no build has used yet. The partition has not been built with the synthesis change above, nor with the memories' own clock buffers, which were tried through the tree stage on run 15's placement (seven memory clock pins, each on a copy of its nearest leaf driver, 3.3 to 26.7 um away).
