18 Top clock tree as a trunk and taps
=====================================

Run 16's top had 642 ps of insertion at SS, its port registers lay up to 191 ps from the mean, and 11,185 hold buffers were needed. The tree builder had built one tree for the whole top and treated the clock gates as sinks with a tree of their own, so it delayed the free registers about 220 ps behind them, and the partitions joined branches of it wherever the arrival fitted. This run replaces it with the plan's trunk and taps (plan, Clocking, Top) and builds the top again on run 15's partition views, since run 17's partition was not yet routed.

Trials at the tree stage
------------------------

The trials ran the tree stage alone on run 16's placement (build folder ``ttop17``) and read the tap report that the stage now writes. Each row names what changed and what it showed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result at SS (estimate)
   * - 1
     - trunk of ``BUFx16f`` every 60 um, the same number of stages on every line, tree builder below each tap
     - taps at 355 ps; registers 300 ps below them, because the tree builder again delayed the free registers behind the gates; partitions delayed to match, 650 to 730 ps in all
   * - 2
     - ``-no_insertion_delay``
     - 234 delay buffers to level the free registers, mean 720 ps; dropped
   * - 3
     - ``BUFx24`` every 100 um, stages by length
     - the lines cost about 0.55 ps a um whatever the spacing; taps still at 355 ps; the early-subtree step delayed a trunk line, since it started at the clock pin
   * - 4
     - early subtrees only below the tap roots; gates moved to the centre of their registers
     - the fill serializer's beat gate had lain 200 um from its 256 registers in the west column, and the tree builder had copied it there with two wire buffers, 100 ps late; moved, it is on time
   * - 5
     - late gates and leaves move up the tree; taps' registers leveled with each other
     - mean 579 ps, port registers 546 to 617 ps (mean 579), 5,812 hold buffers, hold met after repair

On this run's first placement, which had buffers at every port and the largest hop drivers, trial 5's settings put the partitions 65 to 90 ps after their tap's registers: each delay buffer was counted at 20 ps but cost 25 to 57 ps where legalization spread the chain, and several were added at once. The delay buffers now go in one a round with the arrivals measured again, the partitions get a driver of their own so that the buffers ahead of it leave their pins' slew alone, and the edge taps stand at the spine's ends, since the edge columns were too full for their buffers. A second move of late gates then put the east column's ray gate at its tap's root, 116 ps early, because its 240 registers span the column's height; a gate or leaf now moves up only as far as its earliest register allows.

Tree stage of run 18
--------------------

The buffers at every port overflowed the west column's global route at the bus band (1,023 overflow after five iterations of a trial global route), so the placement was made again without them, and with the largest drivers only on the hops from channel 1, which left 15. The figures are from that placement.

From ``reports/4_cts_taps.rpt`` (estimates at SS on placement, partition insertion 221.4 ps from run 15's view):

.. code-block:: text

   tap at x 20.0 um: 677 top registers at 623.7 ps, mean of all 628.4 ps
   tap at x 91.9 um: 858 top registers at 606.1 ps, partition clk pins at 391.9 ps, partition registers at 613.3 ps
   tap at x 263.7 um: 1541 top registers at 630.6 ps, partition clk pins at 419.1 ps, partition registers at 640.5 ps
   tap at x 435.5 um: 2059 top registers at 633.1 ps, partition clk pins at 418.3 ps, partition registers at 639.7 ps
   tap at x 607.3 um: 459 top registers at 631.7 ps, partition clk pins at 415.5 ps, partition registers at 636.9 ps
   tap at x 679.2 um: 1582 top registers at 633.2 ps, mean of all 628.4 ps
   slow: 1931 port registers from 596.6 to 654.4 ps, mean of all registers 628.2 ps, 56 outside 30 ps
   fast: 1931 port registers from 371.7 to 435.4 ps, mean of all registers 396.7 ps, 39 outside 30 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18, tree stage
   * - mean insertion at SS / FF
     - 642.1 / 407.6 ps
     - 628.2 / 396.7 ps
   * - port registers from the mean at SS / FF
     - -39 to +115 ps at SS (run 15's trial)
     - -32 to +26 ps / -25 to +39 ps
   * - hold buffers after the tree
     - 11,185
     - 773

The insertion fell little: the trunk reaches the taps at about 350 ps, of which the lines along the spine take 220 ps, and the partitions need their 221 ps below the tap, so the top's registers cannot come much before 570 ps at SS with this pin position. What the trunk gained is the structure: the partitions and the top's registers share the clock down to their column's tap and meet within 10 ps there, and the port registers lie inside the window at both corners.

Route
-----

Global route had no overflow. Its repair left setup at -132.8 ps and hold at -19.8 ps (estimates). Detailed route on ten threads went 17,973, 3,396, 2,644, 41, 39, 10, 10 and 0 violations in 86 minutes. The final stage's own extraction reads:

.. code-block:: text

   After extraction: setup worst -166.8 ps, total -4979.7 ps; hold worst -41.1 ps, total -1609.9 ps
   slow mean_insertion_ps 677.5
   fast mean_insertion_ps 440.1
       -166.8  nf_in_data[175]  u_nf_west.out_data[175]$_DFF_P_/D
        -66.0  l1_req_ready  u_l1_request_port.l1_req_data[35]$_DFFE_PP_/D
        -51.9  scan_in[332]  u_apb_regs.leaf_base[6]$_SDFFE_PN0P_/SI

The routed tree reads 49 ps more than the tree stage's estimate at SS. The worst paths are the node-fetch entry's inputs, where hold repair at the tree stage strung up to nine ``BUFx2`` on each input, and the first of them drives 41 fF. After global route the port budgets' reference register read 697.6 ps at SS against 644.3 ps at the capturing register, so the window that those buffers were sized for had moved. No GDS was written and no sign-off run was made on this run; the top's sign-off figures stay run 16's.

