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

The top, synthesized from this RTL, counts 24,306 logic cells with buffers and ties aside (20,676 before), under the ceiling of 28,000.

Not yet done
------------

The partition's second to fourth ECO rounds, its final stage, GDS and views were still running, and the top's layout had not started. Neither level has a sign-off on this RTL, and the own checks and flat timing have not been run on it.
