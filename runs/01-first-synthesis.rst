01 First synthesis and the lane count
=====================================

We synthesized both levels at full size with ORFS (flat, LVT RVT SLVT, no adder map, ``-noabc``) with ``LANES`` at the planned four.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - flip-flops
     - clock gates
     - SLVT
   * - ``rbu_part``
     - 52,708
     - 48,632
     - 9,406
     - 293
     - 12.3%
   * - ``rbu_top`` (partitions as black boxes)
     - 20,684
     - 19,579
     - 7,272
     - 62
     - 4.0%

The partition is 1.9 times the planned 28,000 cells. About 30,500 cells are the intersection datapath: four multipliers of about 3,650 cells and four adders of about 2,150 under the ORFS speed script make 23,000 alone, and the capture and hold registers, operand multiplexers and control about 7,400. Ray state is 7,200 and the command queue 5,600.

The plan sets ``LANES`` at the first synthesis to the value that comes nearest 28,000 cells a partition. Each lane is about 5,800 cells of arithmetic, so three lanes give the nearest count. We set ``LANES`` to 3. A test then takes ``ceil(31/3)`` = 11 cycles, the peak unit rate is 8/11 = 0.727 tests a cycle, and the reset value of ``FLUSH_IDLE`` becomes 2 x 16 x 25 x 11 = 8,800 cycles. The throughput goal is a share of the peak of the chosen lane count, so it is unchanged. The top is 1.5 times its planned 14,000, mostly the 32 hit buffers behind four hit credits for each partition and the 1,028 node-fetch stage flops.

Not yet done: the synthesis at three lanes, which follows the datapath's timing fix (run 02).
