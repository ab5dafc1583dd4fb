05 Sustained workload
=====================

The bench's ``workload`` run first measured 84.2% of peak over the whole run (28,919 tests in 47,241 cycles at three lanes). Two causes were found.

The figure was taken from the first load to the last final record. Warm-up (first bundles and fetches) and drain (the final flush and the deepest issue queue) are set by one bundle time and the queue depth, not by the rate, and in a run of tens of thousands of cycles the drain alone was 17% of it. The plan now defines the figure as the sustained rate of the steady state, read from ``TESTS`` and ``CYCLES`` every 2,000 cycles, and the bench prints the whole-run rate beside it (plan, section Throughput).

In the steady state the datapaths ran dry. Probes in a scratch copy of the bench showed the sequence: a partition's four-entry issue queue filled, its next full bundle was held in its table entry, binning stalled on the next reference to that entry, the partition's command queue filled, and the one in-order command stream then held back every partition. Partition 2 held an entry in 98% of the cycles between 6,000 and 10,000 while partitions 4 and 5 were idle. A reference whose home entry is held is now binned into an alternate entry, and held entries are retried in rotation (plan, section Bundle binning).

.. list-table::
   :header-rows: 1

   * - figure (1,280 rays, fast-multiplier build)
     - before
     - after
   * - steady-state rate
     - 83.4%
     - 99.1%
   * - whole-run rate
     - 81.6%
     - 92.0%
   * - mean bundle
     - 11.72 entries
     - 12.88 entries
   * - datapath idle without a bundle (mean of 8)
     - 16.8%
     - 8.6%

The measurements ran on a build with a bit-exact behavioural multiplier in place of the RTL one, which then simulated twenty times slower; the RTL multiplier was since rewritten to simulate as fast, and the sign-off bench run on the committed RTL gives the figure in the README. The east column's head is still blocked 60% of the time, which costs nothing while every datapath is busy. Not done: per-partition queues in the east column, which were not needed.
