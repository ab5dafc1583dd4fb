Integration notes for Mandalgovi-RBU
====================================

Mandalgovi-RBU (``rbu_top``) is one ray bundle unit of a shader cluster, built in ASAP7 for a 1.0 GHz main clock at SS (0.63 V, 100 C). It holds eight placed copies of the hardened partition ``rbu_part`` (``u_part0`` to ``u_part7``) and the top's own logic in the spine, the two edge columns and the three channels. Chip integration places the unit as one block and works from the set that ``make handoff`` writes into ``build/handoff``.

The unit is not signed off. Figures below that will change with the final run name the run that made them (the run table in ``runs/``). Every power and drop figure is an estimate, because the memories are the kit's abstract SRAM models.

Outlines and placement
----------------------

Both outlines were fixed at RTL freeze from 52% utilization of the partition, and the plan derives them (Floorplan, Outlines at RTL freeze).

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
     - routing layers
     - supply layers
   * - ``rbu_part``
     - 159.84 x 128.79
     - 20,586
     - M2 to M5
     - M1 rails, M5 straps
   * - ``rbu_top``
     - 699.408 x 284.04
     - 198,660
     - M2 to M7, only M6 and M7 over a partition
     - M8 and M9, bumps on M9

The top's floorplan computes the partition positions from the abstract's size. In the top's DEF the partitions stand as follows, with the south row upright and the north row mirrored about the x axis, so that every pin edge faces the spine:

.. list-table::
   :header-rows: 1

   * - instances
     - x (um)
     - y (um)
     - DEF orientation
     - pin edge in the top
   * - ``u_part0`` to ``u_part3``
     - 11.952, 183.744, 355.536, 527.328
     - 1.08
     - N
     - north
   * - ``u_part4`` to ``u_part7``
     - 11.952, 183.744, 355.536, 527.328
     - 153.9
     - FS
     - south

The spine between the rows is 24.03 um tall. The edge columns and the channels are 11.952 um wide. The partitions block M1 to M5 except a strip of 1.08 um along their pin edge.

Pins
----

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layers
   * - west
     - L1 request (``l1_req_*``), L1 return (``l1_rsp_*``), node-fetch entry (``nf_in_*``)
     - 565
     - M4 and M6
   * - east
     - ray load (``ray_*``), leaf reference (``leaf_*``), hit (``hit_*``), node-fetch exit (``nf_out_*``)
     - 639
     - M4 and M6
   * - north
     - APB (``apb_*``), ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[355:0]``, ``scan_out[355:0]``
     - 799
     - M7, one pin every 0.512 um

The node-fetch pins on both side edges stand in the band of M6 that the grid keeps free of via stacks, 5.0 to 27.5 um above the north row's lower edge. The other side pins stand below that band. On the west edge the L1 return pins come first from the south, and the L1 request pins, data and handshake together, stand at the spine's west end beside the request stage. On the north edge APB, ``clk`` and ``rst_n`` stand over channel 2, each column's partition scan pins above that column, and the top's own scan pins over the gaps. The exact pin positions are those of the top's GDS, and the pin order of the side edges is still being changed (``flow/scripts/rbu_top_settings.tcl``).

Partition pins
~~~~~~~~~~~~~~

All 509 signal pins (363 inputs, 146 outputs) lie on the partition's north edge, alternately on M3 and M5, between x = 2.3 and 157.7 um in the partition's frame. ``clk`` is on M5 at the centre (x = 79.92 um). West of it come ``fill_*``, ``fetch_*``, ``scan_in*``, ``scan_en``, ``test_mode`` and ``rst_n``, and east of it ``cfg_*``, ``flush_req``, ``idle``, ``error_pulse*``, ``test_done``, ``bundle_issued``, ``scan_out*``, ``cmd_*`` and ``hit_*``. The top owns this placement and writes it (``make partition-interface``). The hand-off's ``port_budgets.txt`` lists every pin of every instance in that order, with its layer and its position in both frames.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - uncertainty
     - reaches
   * - ``clk``
     - north, over channel 2
     - 1,000 ps
     - 10,000 ps
     - 30 ps setup, 8 ps hold
     - every partition and the top's logic
   * - ``apb_clk``
     - north, beside ``clk``
     - 10,000 ps
     - 10,000 ps
     - 30 ps setup, 8 ps hold
     - the APB half of the register block in the spine centre

``apb_clk`` is asynchronous to ``clk``, and the two trees are not balanced to each other. The crossings between them are handshakes through two-flop synchronizers, and the SDC bounds each by ``set_max_delay`` of 1,000 ps with no hold check. Timing uses 5% OCV on cells and nets at every corner, and 10% on the memory macros, which have a typical view only.

The partition's tree is its own, and its mean insertion from the ``clk`` pin to its registers is the figure that the top balances against. It is handed off as ``rbu_part/rbu_part_clock.rpt``.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run
   * - partition mean insertion in its final stage
     - 219.4 ps
     - 131.4 ps
     - 21
   * - mean clock arrival at the top's registers, from the ``clk`` port, at the tree stage (estimate)
     - 628.2 ps
     - 396.7 ps
     - 18
   * - mean clock arrival at the top's registers, routed, in the flow's final stage
     - 658.5 ps
     - 417.8 ps
     - 26

The top's clock is a trunk with six taps. A buffer next to the ``clk`` pin and repeaters every 100 um bring it down channel 2 to the spine centre, and one line of repeaters runs from there to each tap: one at each partition column's centre and one at each end of the spine. A tap drives its column's two partition ``clk`` pins through a buffer of their own and the root of the top's registers over its column, whose tree the flow's tree builder builds. Registers in the channels and edge columns join the tap nearest to them. The taps' registers are leveled with each other, and each column's partitions get delay buffers (``BUFx4``, about 20 ps each at SS) ahead of their driver until their registers, the partition's mean insertion after the pin, meet the tap's registers plus 10 ps. The top reads the insertion from the partition's clock report, so a partition with a new tree needs the top's tree built again. The clock is common to a partition and the top's registers down to the column's tap. The stage reports each tap's figures in ``build/rbu_top/reports/4_cts_taps.rpt``.

Resets
------

Each reset asserts asynchronously and is released inside the unit through a synchronizer of its own clock. Both clocks must run while either reset is low. Every ready and valid output is 0 while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``apb_clk`` cycles
     - the main domain, every partition included, but none of the APB configuration registers
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles and 16 ``clk`` cycles
     - the APB configuration registers and the APB side of the handshakes

The environment must reset the L1 and the traversal unit with ``rst_n`` and must hold ``nf_in_valid`` low while ``rst_n`` is low, because the node-fetch stages have no reset. ``ray_ready`` and ``leaf_ready`` rise within 16 ``apb_clk`` cycles of the later release of ``rst_n`` and ``apb_rst_n``, once the main domain has reloaded its configuration copies (``ray_ready`` also needs ``CONTROL.enable``). In ``func`` the reset ports are bounded by ``set_max_delay`` of 1,000 ps with no hold check. In ``shift`` the reset synchronizers are bypassed and both resets are timed as inputs of their own clock. The interface note gives the full reset behaviour (Resets).

Power
-----

Grid and bumps
~~~~~~~~~~~~~~

The supply nets are ``VDD`` and ``VSS``. The partition has M1 rails under every row and M5 straps of 0.12 um, a VDD and VSS pair every 5.4 um, and those straps are its supply pins. The top's grid is built by ``flow/rbu_top/pdn.tcl`` with the procedures in ``flow/scripts/top_pdn_procs.tcl``:

- M8 straps of 1.6 um, one of each net every 5.39 um, mirrored about the spine's centre, so that both rows of partitions see the same feed sites in their own frame. Narrower straps of 0.64 um stand at the middles of the partition straps.
- A via stack from M8 down to M5 at every crossing of an M8 strap with a partition strap of the same net. The partition's own drop analysis is fed at the 600 sites a net that every copy has (``signoff/rbu_part_sources.toml``).
- No stack in the M6 band of the node-fetch bus over the north row. The partition straps beneath it are fed from the stacks on either side.
- The top's own M5 straps of 0.12 um in VDD and VSS pairs every 5.4 um, and in the channels and edge columns a second set halfway between, so that the top's cells under the bus band draw on three or four pairs a channel.
- M9 straps of 2.0 um in VDD and VSS pairs, four pairs to a bump pitch.
- 184 bumps of 16 um on a checkerboard of about 30.7 um, VDD and VSS alternating, each over M9 straps of its own net. The pitch is fitted so that a row of bumps lies over the middle of the partition straps in both rows. The top's drop analysis is fed at 16 points under each bump, 1,472 a net (``signoff/rbu_top_sources.toml``).

The routed tops of runs 22 and 25 have this grid. The tops of runs 16 to 21 had it without the channels' second set of M5 straps.

Static drop
~~~~~~~~~~~

The drops of the two levels add, so the specification's 3% is shared out in the limits of each level. The IR runs use the typical corner, 0.7 V.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``rbu_part``
     - 1% (7 mV)
     - 0.77%
     - 0.82%
     - 21, whole sign-off run
   * - ``rbu_top``
     - 2% (14 mV)
     - 1.78%
     - 1.78%
     - 22, whole sign-off run
   * - ``rbu_top``
     - 2% (14 mV)
     - 2.86%
     - 3.05%
     - 21, whole sign-off run, without the channels' second set of M5 straps
   * - unit
     - 3% (21 mV)
     - 2.55%
     - 2.60%
     - ``make ir-sum`` on runs 21 and 22

The power that these rest on is 52.8 mW a partition (run 21) and 435.7 mW for the unit (run 22), 422.4 mW of it in the partitions, both from the sign-off's workload run at TT. The analysis figures of the macros are 3 mW for the 256x128, 2 mW for each other 256-word macro and 1 mW for each smaller one. The hand-off's ``power/power_ir.txt`` lists the figures of the sign-off reports that it was made from.

Port budgets
------------

Partition ports
~~~~~~~~~~~~~~~

One budget set holds for every instance. It counts from the mean arrival of ``clk`` at the partition's registers, and the top writes it into the partition's SDC between the budget markers. The plan derives the split of the period (Port budgets).

.. list-table::
   :header-rows: 1

   * - ports
     - ``-max`` in ``func``
     - ``-min``
     - ``-max`` in ``shift``
   * - every input but ``clk`` (``set_input_delay``)
     - 650 ps
     - 20 ps
     - 4,000 ps
   * - every output (``set_output_delay``)
     - 650 ps
     - -20 ps
     - 4,000 ps

The top side of a partition path therefore has 620 ps at SS (650 ps less 30 ps of skew), and it must not change a partition input earlier than 20 ps after the mean arrival. A partition output changes no earlier than 20 ps after it. ``port_budgets.txt`` gives these budgets for every pin of every placed instance, generated from ``flow/rbu_part/pins.tcl`` and ``flow/constraints/rbu_part.sdc`` by ``scripts/port_budget_table.py``, which fails if a pin of the abstract differs from the placement by layer or by more than 0.1 um.

Top ports
~~~~~~~~~

The top's own ports take the specification's budgets, also from the mean clock arrival. The minimum budget of every top port is 0. Port registers must lie near the mean arrival, within 30 ps in our own flat check (``make port-skew``) and within 50 ps in the sign-off's ``clocks`` check.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``l1_*``
     - ``clk``
     - 550 ps
     - 500 ps
   * - ``nf_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``ray_*``, ``leaf_*``, ``hit_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``apb_*``
     - ``apb_clk``
     - 4,000 ps
     - 4,000 ps
   * - ``scan_*``, ``test_mode``
     - ``clk``
     - 400 ps
     - 400 ps

In ``shift`` every port takes 4,000 ps, 40% of the 10 ns period, from its own clock. The node-fetch bus has no ready, and a beat presented at the entry in cycle k leaves the exit in cycle k + 4, every bit through exactly four registers.

Scan
----

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops a chain
     - run
   * - ``u_part<p>``
     - 40 (``PART_CHAINS``)
     - 40p to 40p + 39
     - 234 to 250, re-formed by clock leaf after the tree
     - 14
   * - top
     - 36
     - 320 to 355
     - 238 or 239 on ``clk`` (35 chains) and 179 on ``apb_clk``, 8,530 flops in all
     - 32
   * - unit
     - 356 (``SCAN_CHAINS``)
     - 0 to 355
     - at most 250
     -

Each chain holds flops of one clock domain only, and the ``apb_clk`` flops have chains of their own. The reset and crossing synchronizers are the only flops outside the chains. The kit's scan flop has only an inverted output, and each stage takes the previous flop's ``QN``, so ``scan_out`` shows the bit shifted in LENGTH cycles earlier, inverted when LENGTH is odd. The chain lists with their lengths are written by the flow (``build/rbu_part/scan_chains_tree.txt``, ``build/rbu_top/scan_chains.txt``) and are not in the hand-off.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - behaviour
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``apb_clk`` 100 MHz
     - normal operation, ``scan_out`` carries no function
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz
     - every scan flop takes its scan input, clock gates are open and reset synchronizers are bypassed

Both SDCs choose the mode from ``SIGNOFF_MODE`` (``func`` or ``shift``), as the sign-off configurations read them.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1

   * - target
     - builds
   * - ``make partition-interface``
     - the partition's pin placement and budget lines, from the top's ``flow/rbu_top/partition_interface.tcl``
   * - ``make gds-part``
     - the partition from synthesis to its routed database and GDS
   * - ``make part-views``
     - the partition's LEF abstract and its Liberty at SS, TT and FF, one corner a session
   * - ``make handoff-part``
     - the partition's views in ``build/handoff/rbu_part`` with its pin order
   * - ``make gds-top``
     - the top on the partition's views, to its routed database and the merged GDS
   * - ``make signoff-part``, ``make signoff-top``
     - the sign-off run of each level, whose reports give the mode constraints and the power and drop figures
   * - ``make own-checks``
     - flat timing, the node-fetch bus latency and port skew in ``build/flat``, and the other own checks
   * - ``make handoff``
     - the whole hand-off folder and its manifest, after the steps above
   * - ``make handoff-verify``
     - checks every file of the folder against its manifest
   * - ``make handoff-bad``
     - shows each hand-off step failing on a bad input, a tampered folder among them (``make handoff-verify-bad``)

``make signoff`` runs the steps from ``gds-part`` to ``own-checks`` in order. ``make handoff`` rebuilds the partition if its inputs have changed but never the top, since the top's views only count together with its sign-off run.

Hand-off folder
---------------

``make handoff`` fails if a view, a flat report or a sign-off report is missing, naming the file. It also fails if a view differs from what the sign-off runs and the flat sessions read, unless ``HANDOFF_MIXED=1`` is set for a trial, and ``sources.txt`` then lists each difference.

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - ``rbu_part/rbu_part.gds``, ``.lef``, ``.v``, ``.spef``
     - the partition's GDS, abstract, final netlist and extracted parasitics
   * - ``rbu_part/rbu_part_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - its timing views at SS, TT and FF
   * - ``rbu_part/rbu_part.sdc``, ``rbu_part_views.sdc``
     - the flow SDC with the budgets, and the SDC that the views were written from
   * - ``rbu_part/rbu_part_MODE_CORNER.sdc``
     - the constraints of each mode and corner as the partition's sign-off run read them
   * - ``rbu_part/pin_order.txt``, ``rbu_part_clock.rpt``
     - the pin order from the final database, and the clock report with the mean insertion
   * - ``rbu_top/rbu_top.gds``
     - the top's ``6_final.gds``, the copy of ``6_1_merged.gds`` that holds the partition's GDS in place of its abstract
   * - ``rbu_top/rbu_top.v``, ``.spef``, ``.sdc``
     - the top's final netlist, its parasitics and its flow SDC
   * - ``rbu_top/rbu_top_MODE_CORNER.sdc``
     - the constraints of each mode and corner as the top's sign-off run read them
   * - ``port_budgets.txt``
     - the partition's pin order and budgets for every placed instance
   * - ``flat/``
     - the flat timing, bus and skew summaries and the results and path reports of each session
   * - ``power/power_ir.txt``
     - power and static drop of both levels and their sum, each figure marked as an estimate
   * - ``sources.txt``
     - the sign-off inputs and flat inputs that each view was compared with
   * - ``MANIFEST.sha256``
     - the SHA-256 of every other file, in the format of ``sha256sum -c``

The mode constraints differ by corner because the port budgets are set against the register nearest the mean clock arrival, which the sign-off finds at each corner.

Open items and estimates
------------------------

- The partition of run 21 (run 17's detailed route after four ECO rounds) is signed off: its whole sign-off run gives ``SIGNOFF PASS`` with 28 checks, setup +8.8 ps at SS and hold +1.7 ps at FF.
- The top of run 30 is signed off: its whole sign-off run gives ``SIGNOFF PASS`` with 29 checks, with run 21's partition GDS; setup +4.9 ps at SS, hold +6.4, +7.8 and +4.8 ps at SS, TT and FF, port registers within 45.7 ps of the mean (50 allowed), clock pins at most 54.9 ps at TT (60), no pin over the Liberty slew (worst 308.3 ps against 320, at a node-fetch bus stage), drop 1.78%, and ``levels`` passes. Run 30 is the chain of ECO rounds of runs 22 to 29 followed by the node-fetch bus hops routed again together in their M6 band, the hops' drivers in their SLVT flavor and one hold buffer on each of 72 register inputs short of setup in its LVT flavor.
- Flat timing of run 30 meets setup in every mode and corner (+8.8 ps at SS) and hold at SS (+6.4 ps), and misses hold at FF by 0.2 ps on two top scan inputs that go straight into a partition's scan input (``scan_in[152]`` into ``u_part3``, ``scan_in[96]`` into ``u_part2``), which the top's sign-off on the partition's fast view reads as met; run 31 puts a buffer ahead of each of those two partition pins, and flat timing then passes in every mode and corner (hold +1.6 ps at FF), with the sign-off's timing, clock and electrical checks passing but no whole sign-off yet. The partition's fast view gives each output the late path's clock-to-output, so the top's own sign-off reads hold at the partition ports better than flat timing; flat timing judges those paths. The bus check passes, with every bit through exactly four registers (setup +21.1 ps at SS, hold +4.8 ps at FF). The port-skew check on both sides of the partition ports finds the partition's port registers up to 57.5 ps and the top's up to 72.6 ps after the mean at SS against its 30 ps window.
- The top's sign-off power (435.9 mW at TT, run 30) counts each partition at the 52.8 mW of the partition's own sign-off run; the top's drop figure carries that current at the partition straps' middles.
- Every power and drop figure above is an estimate on the abstract SRAM models.
- The top's extra M8 straps at the partition straps' middles also count in the partition's own drop, so the sum of the two levels counts that stretch twice.
- The hand-off has no abstract and no timing view of the top itself, only its GDS, netlist, parasitics and constraints.
