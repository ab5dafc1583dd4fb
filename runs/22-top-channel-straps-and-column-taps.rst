22 Top rebuilt with channel straps and column taps
==================================================

Run 21 left three top misses whose cause lies before routing, so the top was built again from its floorplan on run 21's partition views (build folder ``rbu_top_r22``, flow of commit 66d4a63).

Causes read on run 21
---------------------

- Static drop (VSS 3.05%, VDD 2.86% against 2%): the worst nodes lay in channel 3 under the node-fetch bus band (21.3 mV at 517.4, 166.6 um). The top's M5 straps come in pairs every 5.4 um, and the partitions' halos left channel 3 a single pair, which the grid feeds only from the via stacks at 155.4 and 182.3 um, above and below the band. That pair carried 0.62 mA into the stack at the band's top edge, and a strap of 0.12 um (3.86 ohm/um) fed at both ends over 27 um drops about 14 mV at its middle under that load. Channels with two pairs read 12 to 13.6 mV. The partitions' current nodes read 10.5 mV (south row) and 12.5 mV (north row, inside the band).
- Flat hold (-28.7 ps at FF, 1,508 endpoints) and the flat port skew at the partition ports (up to +123.9 ps at SS): the worst path runs from ``u_part3``'s hit queue into ``u_spine_node3``'s partition queue. ``u_part3`` takes its clock from the tap of column 3 (x 607.3 um), and the queue register from the east edge tap (x 679.2 um), which stands over column 3 at the spine's end. Every top sink joined the tap nearest to it in x, so the spine registers east of x 643 um went to the edge tap, whose line and delay buffers brought them 84 ps after the partition's registers at FF. The two paths share only the clock's drop from the pin.
- The top's sign-off reads the same path at -15.3 ps through the partition's fast view, whose clock-to-output for ``hit_data[18]`` is 192 ps at 5 fF where the partition's own early path at FF is 176 ps (167.4 ps with the 5% early derate). ``write_timing_model`` writes one delay for each arc, that of the late path, and a run of the view stage without derates wrote the same tables, so the view hides about 12 ps of hold at every partition output. Flat timing, which reads the partition's netlist, stays the judge of those paths.

Changes
-------

- Grid (``flow/rbu_top/pdn.tcl``): the channels and edge columns take a second set of M5 pairs halfway between the first (channel 3 now has three pairs, channel 2 four). Over the spine between two partitions the second set is taken out again after pdngen with its vias and stack pads (239 strap pieces), since it would stand in front of the partitions' M5 pins. The M8 and M9 mesh, the stacks and the bumps are unchanged, and ``make partition-sources`` writes the same source files.
- Clock (``flow/scripts/top_clock_procs.tcl``): a top sink whose x lies over a partition column joins that column's tap; the others join the nearest tap as before.

Placement, tree and global route
--------------------------------

Global placement, the resize stage and the tree stage ran with the stage scripts and environment of ``flow/stages.mk`` on eight threads (3, 2 and 6 minutes). From ``reports/4_cts_taps.rpt`` (estimates at SS on placement, partition insertion from run 21's view):

::

    tap at x 20.0 um: 514 top registers at 644.1 ps, mean of all 648.1 ps
    tap at x 91.9 um: 1028 top registers at 652.0 ps, partition clk pins at 442.2 ps, partition registers at 661.6 ps
    tap at x 263.7 um: 1604 top registers at 651.9 ps, partition clk pins at 444.8 ps, partition registers at 664.2 ps
    tap at x 435.5 um: 1995 top registers at 650.7 ps, partition clk pins at 442.8 ps, partition registers at 662.2 ps
    tap at x 607.3 um: 1309 top registers at 640.2 ps, partition clk pins at 438.0 ps, partition registers at 657.4 ps
    tap at x 679.2 um: 732 top registers at 644.5 ps, mean of all 648.1 ps
    slow: 1931 port registers from 613.1 to 660.1 ps, mean of all registers 648.0 ps, 96 outside 30 ps
    fast: 1931 port registers from 380.1 to 429.5 ps, mean of all registers 406.5 ps, 0 outside 30 ps

Column 3's tap now holds 1,309 top registers and the east edge tap 732 (run 18: 459 and 1,582). Global route had no overflow on the first pass or after repair (no congestion report written), with the second set of M5 straps in the channels. Its own timing after repair read setup -189.9 ps and hold -11.1 ps (run 18: -132.8 and -19.8). The worst setup paths were the node-fetch entry (``nf_in_data[113]``, eight ``BUFx2`` hold buffers from the tree stage in series, the last driving 33 fF at 271 ps of slew into ``u_nf_west``) and the main reset's synchronous distribution (``u_main_reset_sync.stage2`` to ``u_spine_node0``, a ``BUFx16f`` with 237 ps of delay on its wire).

Detailed route on twelve threads went 20,737, 4,316, 3,530, 794 and on to 0 violations in 97 minutes (36 iterations). The final stage's own extraction of the route reads setup -248.4 ps and hold -30.5 ps.

Reading before the ECO round
----------------------------

A final stage on the detailed route (scratch folder ``rbu_top_r22a``) and a partial sign-off run of it (``--only grid,power,ir,parasitics,slack,clocks,electrical,routing``, a scratch configuration that differs from ``signoff/rbu_top.toml`` only in its ``[files]``) gave:

::

    PASS  ir           2 of 2 items passed
    Percentage drop  : 1.78 %          (VDD and VSS, worst at u_part2 and u_part5, 12.5 mV)
    fail setup/func/SS: -0.2561 ns, nf_in_data[113] to u_nf_west.out_data[113]$_DFF_P_/D; 248 of 17682 endpoints miss
    fail hold/func/FF: -0.028547 ns, scan_in[351] to u_nf_east.out_data[130]$_DFF_P_/SI; 475 of 17676 endpoints miss
    fail removal/shift/SS: -0.096203 ns, rst_n to u_west_reset_sync.stage1$_DFF_PN0_/RESETN
    fail slew/func/TT: 179.69 ps (at most 60), u_spine_node0.fetch_out_leaf[0]$_DFF_P_/CLK; 39 of 7379 pins over
    fail slew/func/SS: 419 pins over; worst bus_repeater_6017896/A 0.9059 ns (at most 0.32)

The drop is met at 1.78% on both nets (run 21: VDD 2.86%, VSS 3.05%). The worst nodes are now the partitions' current nodes, and channel 3 no longer shows. With the partition's 0.77% and 0.82% the two levels add to 2.55% and 2.60% against 3%. All figures rest on the abstract SRAM models and are estimates.

The project's flat timing on the same data (``make flat-timing bus-latency port-skew TOP_SIGNOFF=build/so_r22_early``, run 21's partition):

::

    FAIL flat-timing func_SS: setup WNS -237.4 ps, TNS -3047.6 ps, 101 violating endpoints
    FAIL flat-timing func_SS: hold WNS -23.2 ps, TNS -604.6 ps, 86 violating endpoints
    FAIL flat-timing func_FF: hold WNS -32.4 ps, TNS -5076.6 ps, 609 violating endpoints
    note port-skew func_SS: partition_ports top side, 3893 registers, -30.3 to +84.8 ps from the mean

No path from a partition output into a spine queue is among the worst hold paths any more. The worst flat hold misses are at the scan inputs into ``u_nf_east`` and ``u_part7`` (up to -32.4 ps at FF) and at the bus's last hop, which the ECO round's hold repair sees. The spine registers at the partition ports now span -30.3 to +84.8 ps of the mean (run 21: -18.7 to +123.9 ps); the latest are ``u_spine_node0.fill_out_data`` at ``u_part4``'s fill port.

ECO round
---------

The round (``5_3_eco``) first ran with the incremental global route, as run 20's first round had on run 18's route. It stopped twice about a minute in with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``. Trial sessions showed that the start of the incremental route and a timing query after it pass, and that the stop comes inside ``remove_surplus_hold_buffers``, after ``remove_buffers`` has taken out the surplus hold buffers; taking the joined nets' detailed wires off did not help, nor did moving the clock-leaf upsizing behind the start. The round therefore runs with ``ECO_FULL_ROUTE=1``, as run 21's second round did, and the top's chain in ``flow/stages.mk`` is now one such round before the final stage.

::

    After routing: setup worst -248.4 ps, total -4371.8 ps; hold worst -30.5 ps, total -3414.8 ps
    Surplus hold buffers taken out: 177 on 77 of 119 paths that miss setup
    Clock sink buffers: 3
    Late port registers moved to another leaf: 11 of 12
    Reset release buffers: 30
    setup repair: -74.1 ps over 70 endpoints to +5.1 ps
    hold repair: 1,087 buffers, -48.6 ps to +2.0 ps

Detailed route from the new guides on fourteen threads went 17,620, 3,969, 3,043, 509 and on to 0 violations in 72 minutes (28 iterations). The final stage's own extraction reads:

::

    After extraction: setup worst -137.9 ps, total -2335.1 ps; hold worst -16.3 ps, total -650.2 ps
        -137.9  u_west_reset_sync.stage2$_DFF_PN0_/QN  l1_req_valid
        -107.5  u_east_reset_sync.stage2$_DFF_PN0_/QN  leaf_ready
         -61.4  u_west_reset_sync.stage2$_DFF_PN0_/QN  l1_rsp_ready
         -52.0  l1_req_ready  u_l1_request_port.l1_req_data[29]$_DFFE_PP_/D
    slow mean_insertion_ps 677.7
    fast mean_insertion_ps 432.1

Taking out the surplus hold buffers cleared the node-fetch entry, whose endpoints had up to 190 ps of hold slack at FF. The worst paths are now the outputs that the edge reset synchronizers hold low during reset. Global placement put ``u_west_reset_sync`` at x 352 um, in channel 2 beside the bus repeaters and 350 um from the L1 pins on the west edge, because its output also resets the bus stages across the die; ``l1_req_valid`` then crosses half the die through five wire buffers. ``u_east_reset_sync`` is placed in the same way.

Sign-off
--------

The final stage, the GDS merge with run 21's partition and ``signoff run signoff/rbu_top.toml --record -j 14`` ran on the round's database. The first sign-off run was stopped by the kernel's out-of-memory killer while four flat-timing sessions ran beside it, and the recorded run ran alone. The pending row ``rbu_top:ir`` was taken out ahead of it on the reading above. The run ends ``SIGNOFF OPEN rbu_top (not signed off): 26 passed; open: slack, clocks, electrical``; IR, routing, DRC (34 minutes), LVS, gatesim, rtl, equivalence, crossings, macros, ``levels`` and the rest pass, and its figures are in ``runs/signoff.csv``.

::

    fail setup/func/SS: -0.05933 ns, l1_req_ready to u_l1_request_port.l1_req_data[29]$_DFFE_PP_/D; 239 of 17682 endpoints miss
    fail output_setup/func/SS: -0.13061 ns, u_west_reset_sync.stage2$_DFF_PN0_/QN to l1_req_valid; 4 of 777 endpoints miss
    fail hold/func/FF: -0.016334 ns, u_fill_serializer.fill_mask[1]$_DFF_P_/QN to u_spine_node0.fill_out_mask[5]$_DFF_P_/SI; 164 of 17676 endpoints miss
    fail slew/func/TT: 77.114 ps (at most 60), u_spine_node2.g_part_queue[0].u_queue.read_pointer[0]$_SDFFE_PN0P_/CLK; 31 of 7379 pins over
    fail slew/func/SS: 336 pins over; worst bus_repeater_8717923/A 0.5369 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 22
   * - setup at SS
     - -83.1 ps, 221 endpoints (``nf_in_data[143]``)
     - -59.3 ps, 239 endpoints (``l1_req_ready``)
   * - output setup at SS
     - -36.5 ps (``l1_req_valid``)
     - -130.6 ps (``l1_req_valid``, 4 endpoints)
   * - hold at FF
     - -22.8 ps, 757 endpoints (bus hops)
     - -16.3 ps, 164 endpoints (fill serializer into ``u_spine_node0``)
   * - port registers in the window
     - every one
     - every one
   * - clock-pin slew at TT
     - 60.096 ps, 2 pins over 60
     - 77.1 ps, 31 pins over 60
   * - pins over the Liberty slew at SS
     - 325 (bus)
     - 336 (bus)
   * - static drop (estimates)
     - VDD 2.86%, VSS 3.05%
     - VDD 1.78%, VSS 1.78%
   * - placed cells
     - 37,488
     - 38,205

Own checks
----------

Flat timing of the nine netlists on the recorded layout's parasitics (copied from the first sign-off run of the same layout, ``make flat-timing bus-latency port-skew TOP_SIGNOFF=build/so22_copy``):

::

    FAIL flat-timing func_SS: setup WNS -150.2 ps, TNS -1603.7 ps, 56 violating endpoints
    FAIL flat-timing func_SS: hold WNS -22.5 ps, TNS -202.0 ps, 54 violating endpoints
    PASS flat-timing func_FF: setup WNS 114.1 ps, TNS 0.0 ps, 0 violating endpoints
    FAIL flat-timing func_FF: hold WNS -18.5 ps, TNS -1270.0 ps, 304 violating endpoints
    FAIL flat-timing shift_SS: hold WNS -22.5 ps, TNS -202.0 ps, 54 violating endpoints
    FAIL flat-timing shift_FF: hold WNS -18.5 ps, TNS -1270.0 ps, 304 violating endpoints
    PASS bus-latency func_SS: all 257 bits pass exactly 4 registers in u_nf_west u_nf_channel1 u_nf_channel3 u_nf_east
    FAIL bus-latency func_SS: nf_in_data[114] segment 1 misses setup by 31.1 ps
    FAIL bus-latency func_FF: nf_in_data[113] segment 1 misses hold by 17.8 ps
    note port-skew func_SS: partition_ports top side, 3893 registers, -36.5 to +93.5 ps from the mean
    FAIL port-skew func_SS: u_spine_node0.fill_out_data[39]$_DFF_P_/CLK (top side of u_part4/fill_data[39]) is +93.5 ps from the mean, window 30 ps

Flat hold improved from -31.1 ps (484 endpoints) at SS and -28.7 ps (1,508) at FF in run 21, and the partition-to-spine paths are gone from the worst. The port-skew check finds 2,116 register checks at SS and 888 at FF outside its 30 ps window (run 21: 3,084 and 2,036). The latest spine registers are now the fill data registers of ``u_spine_node0`` at ``u_part4``, which take their clock through that node's fill gate; why that branch comes late was not read. The rest of ``make own-checks`` on the same data: the summed drop passes (``PASS ir VDD: partition 0.769% + top 1.783% = 2.552% of the supply, at most 3%``, VSS 2.601%), SLVT share (3.37% at the top) and chain lengths (top longest 232) pass. The flat sessions' inputs were the copy of the first sign-off run's parasitics, which match the recorded run's line for line below their date header. ``make own-checks-bad`` on the same data then saw every own check fail on its bad input (flat timing, bus latency, port skew, SLVT share, utilization, chain lengths and the summed drop): ``every bad case caught``.

What stays open, and what was not run
-------------------------------------

- The edge reset synchronizers stand where their far loads pull them. Placing ``u_west_reset_sync`` and ``u_east_reset_sync`` at their edges, with their loads across the die buffered from there, is the next change; ``l1_req_valid``, ``leaf_ready`` and ``l1_rsp_ready`` depend on it.
- The incremental global route of the ECO round stops after ``remove_buffers``; its cause inside the router was not found.
- The clock-pin slew at TT (31 pins) and the bus slew (336 pins) are open with the causes above.
- ``make`` was not run end to end: every stage ran by hand with its stage script. No ``make signoff`` from a clean clone was made.

The drop maps of the VSS net before and after, run 21 above and run 22 below, full red at 21 mV, are in ``doc/images/rbu_top_drop.png``, made by ``scripts/drop_map.py`` from each sign-off run's ``ir/VSS.voltage.csv`` (``--supply 0.7 --ground --scale-mv 21 --bin-um 2``, the two pictures stacked and doubled by ImageMagick). The layout picture ``doc/images/rbu_top_route.png`` is the final stage's picture of run 22, scaled to 1,800 pixels wide.
