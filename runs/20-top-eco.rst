20 Top ECO round on run 18's detailed route
===========================================

Run 18's top routed to no router violation, but its final stage read setup -166.8 ps and hold -41.1 ps in the flow's extraction. A sign-off run of only ``slack``, ``clocks`` and ``electrical`` on it (``--only``, on run 17's partition views) gave:

.. list-table::
   :header-rows: 1

   * - check
     - run 18, sign-off parasitics
   * - setup
     - -168.5 ps at SS, ``nf_in_data[175]`` to ``u_nf_west.out_data[175]`` (221 endpoints); -21.1 ps at the output ``leaf_ready`` from the east reset synchronizer
   * - hold
     - -31.1 ps at SS and -41.1 ps at FF (199 endpoints, scan inputs of the fill serializer and spine node 3); removal -104.5 ps in shift from ``rst_n`` to the main reset synchronizer (8 endpoints)
   * - clocks
     - port registers within 50 ps of the mean but for ``u_nf_channel3.out_valid`` (75.0 ps early at SS, 59.1 at TT) and ``u_nf_west.out_valid`` (57.2 ps late at FF); 3 clock pins over 60 ps at TT (84.2 ps, ``u_nf_channel3.out_valid``)
   * - electrical
     - 376 pins over the Liberty slew at SS, 124 of them bus repeater inputs and 191 the stage registers' data pins behind the hops (worst 0.888 ns at ``bus_repeater_11118010/A``); 320 ports with no buffer

Causes read from the paths
--------------------------

- **Node-fetch entry.** ``nf_in_data[175]`` passes nine ``BUFx2`` hold buffers (425 ps at SS) that the tree stage's hold repair placed, zigzagging over 25 um of the crowded west column, and its port wire carries 49.7 fF. At FF the same path had 179.5 ps of hold slack on the routed database, while bits 0, 100 and 239 had 26 to 45 ps: the chains were sized against the clock arrivals of the tree stage, and after routing most of them are surplus.
- **Port-budget reference.** The budgets take the register nearest the mean at every corner as their reference (the sign-off's ``at_mean_arrival``). On the routed top that register is ``u_spine_node3.cmd_out_data[83]``, clocked at 724.3 ps at SS, 47 ps after the SS mean of 677.5 ps, because no register lies nearer the mean at SS and FF at once. Inputs that their stage registers capture at the west tap (about 635 ps at SS) lose that difference from their budget.
- **Bus hops.** The hop nets from channel 1 to the repeaters in channel 2 carry 2.1 to 9.3 kOhm of wire. In the DEF, a fast bit runs 166 um on M6 with 10 vias; ``bus_repeated_11118009`` (0.888 ns) runs 53 um on M6 and 303 um on M2 to M7 with 108 vias, and over all 257 such nets 30,800 of 58,500 um lie on other layers than M6. The ECO does not touch them, since every bit keeps the same stages and repeaters.
- **Clock pins.** ``u_nf_channel3.out_valid`` lies far from its leaf driver, a ``BUFx16f`` with no larger size in the ECO's list (85.5 ps of slew at SS, 25 ps of wire).

ECO round
---------

The top's final stage now reads a ``5_3_eco`` stage (``flow/scripts/eco.tcl`` with ``flow/scripts/rbu_top_eco.tcl``) on the detailed route and its extraction. It was run on run 18's database with run 17's partition views (LEF identical to run 15's), seven threads, beside run 19's partition rounds. Ahead of the repair, the top's edits:

- take out hold buffers on every path that misses setup, from the start of the path, as long as the endpoint keeps 30 ps of hold slack (each buffer's share counted from its input to its load's input): 86 buffers on 32 of 211 paths;
- put a ``BUFx4`` clock buffer at each register whose clock pin is over 70 ps at SS behind a leaf driver that has no larger size: ``u_nf_channel1.out_valid``, ``u_nf_channel3.out_valid`` and ``u_nf_west.out_valid``.

``remove_buffers`` takes each instance name as an argument of its own; given the whole list as one argument it took out every buffer of the design in a trial session (setup -1,372 ps). The edit now counts the cells before and after and stops on a difference. The shared round then buffered 655 bare ports, ``repair_design`` 174 buffers in 152 nets, 17 slow nets (18 buffers), ``repair_timing`` resized 149 cells (139 by threshold voltage) and left -49.5 ps only at the APB-domain scan input (a flow-mode path that sign-off's modes do not time), and hold repair added 569 buffers. 352 cells were moved off the partitions, 34,463 cells held through legalization, and 37,961 nets routed again from the guides. A first start stopped when ``insert_buffer`` was asked for a buffer on a bus hop; slow-net buffering now leaves don't-touch nets alone.

Detailed route: 18,209, 3,464, 2,790, 277, 94, 84, 84, 1, 1, 0 violations, in 111 minutes on seven threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 20
   * - flow's extraction, setup / hold (flow mode)
     - -166.8 / -41.1 ps
     - -149.6 / -34.0 ps
   * - worst setup path
     - ``nf_in_data[175]`` to ``u_nf_west.out_data[175]``
     - ``l1_req_ready`` to ``u_l1_request_port.l1_req_data[23]`` (-149.6 ps)
   * - pins over the slew limit (flow's report)
     - -
     - 318
   * - cells with taps, flops, mean insertion at SS / FF
     - 36,046, -, 677.5 / 440.1 ps
     - 37,379, 7,387, 675.1 / 438.0 ps

The node-fetch entry no longer leads the list. ``l1_req_ready`` now does: its path to ``l1_req_data[23]`` passes a new port buffer and five hold buffers, three of them added by this round's hold repair (165 ps at SS), which worked on nets that the round had just made and that had no extracted wire yet. Its budget of 550 ps starts at the reference register (724.7 ps at SS), and the capturing register is clocked at 651.7 ps.

Sign-off
--------

One whole ``signoff run`` of run 20 (``-j 7``, 59 minutes, 45 of them in ``mutants`` and DRC; the top's GDS merged with run 19's second-round partition GDS, and run 19's second-round partition views), not recorded:

.. code-block:: text

   SIGNOFF FAIL rbu_top (not signed off): 24 passed; failed: record; open: ir, slack, clocks, electrical, levels
   fail setup/func/SS: -0.14826 ns (at least 0), l1_req_ready to u_l1_request_port.l1_req_data[23]$_DFFE_PP_/D; 55 of 17682 endpoints miss
   fail output_setup/func/SS: -0.05725 ns (at least 0), u_east_reset_sync.stage2$_DFF_PN0_/QN to leaf_ready; 3 of 777 endpoints miss
   fail hold/func/FF: -0.034013 ns (at least 0), u_spine_node2.fetch_out_leaf[94]$_DFF_P_/QN to u_spine_node2.cmd_out_data[216]$_DFF_P_/SI; 20 of 17676 endpoints miss
   fail removal/shift/SS: -0.063636 ns (at least 0), rst_n to u_main_reset_sync.stage1$_DFF_PN0_/RESETN; 6 of 10 endpoints miss
   fail port_skew/func/FF/clk: 0.076366 ns (at most 0.05), u_nf_west.out_valid$_DFF_P_/CLK at 0.5144, mean 0.438; 3 of 1361 port registers over
   fail slew/func/SS: 318 pins over; worst bus_repeater_11118010/A 0.8884 ns (at most 0.32)
   fail drop/VDD: 2.8456 % (at most 2), 19.9 mV at u_nf_channel3.out_data[80]$_DFF_P_ (517.347, 166.32)
   fail drop/VSS: 3.025 % (at most 2), 21.2 mV at _22851_ (517.428, 166.59)
   fail rbu_part: no run of its own has judged this GDS
   PASS  drc          3 of 3 items passed, 3526 s
   PASS  lvs          7 of 7 items passed, 725 s

.. list-table::
   :header-rows: 1

   * - check
     - run 18 (``--only``)
     - run 20
   * - setup at SS
     - -168.5 ps, 221 endpoints
     - -148.3 ps, 55 endpoints
   * - hold at FF
     - -41.1 ps, 199 endpoints
     - -34.0 ps, 20 endpoints
   * - removal in shift at SS
     - -104.5 ps
     - -63.6 ps
   * - port registers outside 50 ps
     - 1 at SS, 2 at TT, 1 at FF
     - 1 at SS and TT, 3 at FF (``u_nf_west.out_valid``)
   * - clock pins over 60 ps at TT
     - 3 (84.2 ps)
     - 0
   * - pins over the slew limit at SS; ports with no buffer
     - 376; 320
     - 318 (317 at the bus stages and repeaters); 0

The clock buffer at ``u_nf_west.out_valid`` moved a register that was already late at FF (57.2 ps) to 69.7 to 76.4 ps after the mean: the edit buffers by slew and does not look at the register's arrival, which it should. The drop is the grid of run 16 and moves little. ``levels`` waits for a partition run that judges the GDS in the top, and ``record`` compares with rows of an older top run. The top's power in this run is 13.0 mW at TT with no power for the partitions (macro power 0), so the drop analysis leaves their current out.
