13 Clock gates, scan order and the first checks of the closure pass
==================================================================

These runs took run 10's placed partition (``build/rbu_part/3_place.odb`` of commit 180ba03) through the clock tree stage with each change, so that every figure below compares one tree with another on the same placement. The top's gate-level stop, the ``rtl`` pairing and the crossings were worked on run 11's netlists.

Clock gates
-----------

Run 10's tree builder put the 293 clock gates on a tree of their own, two or three buffer levels under each gate, and then delayed the ungated registers by five buffers:

.. code-block:: text

   u_cmd_queue.write_ptr[2]$_SDFFE_PN0P_/CLK: 11 levels
      clkbuf_leaf_100_clk_regs  clkbuf_4_15__f_clk_regs  clkbuf_3_7_0_clk_regs  clkbuf_1_1_0_clk_regs
      clkbuf_0_clk_regs  clkbuf_regs_0_clk  delaybuf_40_clk ... delaybuf_36_clk

``-balance_levels`` and ``-delay_buffer_derate 0`` left the 41 delay buffers in place. With ``-no_insertion_delay`` the gates are clustered as plain sinks and no delay buffer is inserted, but the gated flops then reach the clock up to 200 ps after the free ones. The stage now changes the tree afterwards (plan, section Clocking): small gates drive their flops themselves, every gate moves up the tree by the depth of its branch, and nets crowded with gates get driver copies. Moved up alone, the 256 slot gates landed 65 to a net and their clock pins saw the clock at 166 ps, after their own leaves. Split six to a driver they do not.

The first measurements of the new tree were made with the clock still ideal when the parasitics were estimated, which leaves the tree's nets without wires. They read 141 ps. Read with the clock propagated first, the same trees give:

.. list-table::
   :header-rows: 1

   * - tree on run 10's placement
     - mean insertion at SS (ps)
     - flops, 5th to 95th percentile (ps)
     - hold buffers at the tree
     - chain hops between leaves
   * - run 10 (delay chains, chains by location)
     - 311.0 (297 in run 10's extraction)
     - 289.3 to 328.2
     - 3,379
     - 6,370
   * - gates lifted, chains by leaf
     - 246.9
     - 225.9 to 275.8
     - 1,009
     - 681
   * - with the driver copies six to a net and the clock drivers strengthened
     - 250.3
     - not measured
     - 2,127
     - 681

Clusters of 30 within 50 um, or a buffer list of BUFx8 to BUFx16f, gave 246 to 251 ps, so the depth is set by the sink count and not by these settings. The third row is the one the flow keeps, because the second left 39 clock pins over 60 ps at the typical corner on placement estimates, among them eight gates on the root net at 88 ps, where the third leaves two at 65 ps. Its hold buffers rose with the spread of the split gates, and were not traced further.

Scan order
----------

``flow/scripts/scan_reorder.tcl`` re-forms the chains from whole clock leaves after the tree. Taken in order along the old chains, the leaves still changed 2,850 times, since a 4 um strip cuts leaves of 40 um. Formed from whole leaves cut at leaf boundaries, the 40 chains hold 234 to 250 flops with 681 changes of leaf. The first version took each chain's head net after earlier chains had already moved scan inputs, which left ``scan_in[12]`` unconnected in the first partition build of run 14. The project's chain check traces every chain of the fixed version through the netlist (40 chains, longest 241, on run 10's placement).

Top gate-level simulation
-------------------------

The top's ``gatesim`` stopped every run on ``a_reserved`` in the hit queue. A trace of the synthesized top with random initial state shows the cause. The partition's internal reset comes from the top's synchronizer through three registers without reset (``part_rst_n`` in the spine node, ``reset_pin_n`` and ``reset_n`` in the partition), so for the first three edges it is random:

.. code-block:: text

   time_ns clk rst_n | p2.rst_n p2.reset_pin_n p2.reset_n p2.used
     0.001  0  0     | 1 1 1 12
     0.500  posedge clk: p2 samples reset_n=1 used=12
     1.500  posedge clk: p2 samples reset_n=1 used=12
     2.500  posedge clk: p2 samples reset_n=1 used=11
     3.501  1  0     | 0 0 0  0

Every partition register then gets a full reset of over 100 cycles, so the design is sound and the assertions judged state before the reset had arrived. ``a_reserved`` and the four assertions of ``rbu_hit_update`` and ``rbu_ray_state`` with the same exposure now start once ``rst_n`` has been low at eight edges in a row. A single low edge was not enough, since a random start gave one low edge ahead of the real reset. With all five qualified, 96 runs of the synthesized and final netlists passed with no assertion error. A broken copy with the queue count's reset value set to 5 still fails, at the first edge after the reset. The same trace found the four spine nodes' ``part_rst_n`` merged into one register that drove all eight partitions, which is now kept apart.

Register pairing
----------------

The partition's ``rtl`` check could not pair 771 RTL registers. Yosys's memory pass widened arrays that are written together (``u_isect.captured``, 15 words of 32 bits, into words of 256 and 224 bits), and synthesis merged equal registers (``cmd_credit`` with ``u_ray_intake.pop_seen``, a 53-bit delay line with ``u_isect.issued``). With the arrays mapped one register per element and every flop kept, the check on a synthesized netlist of the frozen RTL gives:

.. list-table::
   :header-rows: 1

   * - netlist
     - outputs
     - next states differing
     - memory inputs
     - registers without a partner (RTL / netlist)
   * - run 10, final
     - 1 of 106 differ
     - 735 of 8,768
     - 14 of 517 differ
     - 771 / 642
   * - synthesized with the change
     - 106 of 106 proved
     - 70 of 9,490
     - 517 of 517 proved
     - 6 / 2

The 70 left form one loop around ``u_fetch_ctrl.stage_ready`` and ``u_fetch_ctrl.last_row``. Bits 0, 1, 7 and 8 of ``last_row`` are always written with 1 and become constants in spite of ``keep``. ``stage_ready`` has three names in the RTL, and renamed to the one the check prints it still found no partner. Which of the two drives the loop was not settled.

Crossings
---------

The top's ``crossings`` check found 817 crossings without an entry. Ten ``[[crossing]]`` entries now cover the reset synchronizers of both domains, the APB transfer's request and acknowledge with their bundled data, the two status levels and the APB scan chain's end, and the check finds none left on run 11's netlist. Two deliberately wrong entries (the request data as a synchronizer, the status levels as qualified data) were each rejected by the check. The bundled data's stability rests on the RTL structure (``u_xfer_gate`` opens only while request and acknowledge are both low), and no assertion checks it. Two findings stay open:

- The APB-domain chain (chain 332, 179 flops) ends on ``u_apb_regs.apb_ready``, and its scan ports are timed against ``clk``, which is right only if the tester drives both clocks in phase.
- ``main_up`` in the APB domain falls at once with ``rst_n`` and feeds APB-domain logic directly, a reset-domain crossing that the check does not judge.
