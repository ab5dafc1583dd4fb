11 Top first pass to GDS
========================

The top was synthesized at commit c52d167 (20,676 cells) and taken through every stage to GDS with the partition views written from the partition's global route of run 10c, because the partition's detailed route was still running. Its mean insertion there was 286 ps; the routed partition reads 297 ps, so the partitions' registers sit about 10 ps later than the balance below aimed at. Sign-off reads the routed partition's views.

Three findings came before the first route and were fixed in this run:

- A rehearsal on earlier views stopped in pin access with 885 pins that had no access point (DRT-0074), every pin on the west and east edges. Their shapes were 0.5 um tall on horizontal layers, across several tracks. They now run 0.5 um into the die along their layer, and pin access finds every pin.
- The L1 beat register's clock gate took its enable from ``l1_rsp_valid``. After the tree the gate's clock arrives well ahead of the registers, and the 550 ps input delay left -234 ps. The gate now takes the registered ``l1_rsp_ready`` (commit c52d167).
- Hold repair with the kit's HB delay cells fixed the node-fetch inputs at FF with five HB4 cells a bit, which cost 945 ps of setup at SS (-600 ps). Hold repair uses buffers only.

Clock tree, from the tree report and the balance loop:

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 118
   Clock balance round 0: top 612.6 ps, partitions 586.9 ps
   Clock balance round 3: top 609.7 ps, partitions 662.7 ps
   Clock delay buffers: 3
   Clock delay buffers for early subtrees: 14
   [INFO RSZ-0046] Found 3254 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4280 hold buffers.
   Hold repair stopped: RSZ-0060

The tree builder adds 118 delay buffers, about 18 of them in a chain ahead of the ungated registers, so the top's registers are clocked at 610 ps. With 5% OCV on the reference register and on the capture register, every port reads about 60 ps of hold pessimism, and hold repair ran into its cap of 12% of the cells.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - cells
   * - placement (ideal clocks, partitions' arcs with their insertion)
     - -127.6 / -2,287
     - not timed
     - 23,642
   * - clock tree and repair
     - -137.9 / -3,067
     - -117.4 / -49,088
     - 28,915
   * - global route, no repair
     - -119.6 / -2,599
     - -116.2 / -49,938
     - 28,915
   * - detailed route (two passes, 3,635 violations left), extracted
     - -105.4 / -2,912
     - -112.3 / -55,712
     - 28,915

The worst setup paths after the tree run from the L1 request stage's read pointer through its output multiplexer to ``l1_req_data`` (-138 ps against the 500 ps output budget), so the stage's output needs a register.

Global route with 30 rounds had not ended after 40 minutes; the maze router was still working on overflow. After 3 rounds the congestion report lists 1,203 gcells over capacity, in two places. The node-fetch bus over the north row runs on M6, where the top grid's via stacks onto the partitions' M5 straps leave 0 to 3 tracks in a gcell (capacity 0 at y = 254, 179 and 168 um, capacity 3 with usage 4 at y = 217 um). The spine near spine node 1 overflows by one track in places (capacity 17, usage 18 at x = 332 um). Global route was therefore stopped after 3 rounds with the overflow left, and detailed route after two passes (23 and 40 minutes on eight threads), to give a database for the whole sign-off run. Repair after global route was left out. The routed top holds 109,258 fill cells, and the GDS merges the routed partition's GDS of run 10.

Not done in this run: repair after global route, detailed-route convergence, an ECO, and the rework of the spine and of the via stacks under the bus.
