14 Partition rebuild and top trials
===================================

The partition was built again from the RTL of commit 07e9c6e (one bundle-table entry per leaf with parked references, the qualified assertions) with the flow of commits 8c258b7 to 035409a: the outline frozen at 159.84 x 128.79 um, the top's pin placement and budgets, the lifted bundle table, the gap between stacked memories, the clock tree with lifted gates, the chains re-formed by leaf and the slew margin in repair. The runs used eight threads.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 10
     - run 14
   * - synthesis
     - cells, flops
     - 48,448, 9,346
     - 48,992, 9,734
   * - floorplan
     - utilization of the frozen core
     - 52%
     - 52.46%
   * - placement
     - setup at SS after detailed placement
     - +4.8 ps
     - +18.3 ps
   * - clock tree
     - mean insertion at SS / FF, placement estimate
     - 311 / 184 ps
     - 248 / 146 ps
   * - clock tree
     - hold endpoints and hold buffers at the tree
     - 3,659 and 3,379
     - 887 and 2,441
   * - clock tree
     - setup / hold after repair
     - +6.5 / -2.0 ps
     - +4.4 / +1.4 ps
   * - global route
     - setup / hold after repair, hold buffers
     - -19.1 / -10.2 ps after routing, 866
     - -5.9 / -1.7 ps, 277

The chains were re-formed with 709 changes of leaf along them (6,489 before), at 234 to 250 flops each. Before repair at global route the worst setup path read -116.7 ps, and repair brought it to -5.9 ps.

The first detailed route stalled: 24,008 violations after the first pass, then 3,812, 3,031, 429, 82, 45, 38 and 34 for three passes in a row at about five minutes a pass. The reports of the fifth pass put all of them on M2 and M3 at the clock pins of the slot flops:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:u_ray_state.g_slot\[2\].slot_clk net:u_ray_state.g_slot\[3\].slot_clk
       bbox = (67.4100, 113.0350) - (67.4280, 113.0630) on Layer M3

Each slot gate drives its eight flops itself, and its output net kept the double-spacing rule that the tree builder had given it as the root of the gate's own tree (256 such nets). The detailed-route stage now takes the rule off every net that reaches flip-flop clock pins, and the route was started again from the same global route. It went from 18,888 violations after the first pass through 2,498 to none, in 38 minutes on eight threads, and the final stage and GDS followed:

.. list-table::
   :header-rows: 1

   * - routed partition
     - run 10
     - run 14
   * - router violations at the end
     - 3
     - 0
   * - cells, taps and fill aside / hold buffers
     - 55,368 / 6,736
     - 51,504 / 2,718
   * - utilization
     - 60.3%
     - 58.5%
   * - mean insertion at SS / FF, extracted
     - 297 / 178 ps
     - 228.2 / 138.5 ps
   * - setup / hold in the flow's final report
     - -19.1 / -10.2 ps (sign-off)
     - -10.6 / -7.7 ps

The final report's worst setup paths run from ``u_hit_update.flight_read_q`` to ``u_ray_state.state_q`` (-10.6 ps) and from ``cfg_progress_q`` to ``u_isect.captured`` (-9.0 ps). The views were written from the final database, one corner a session, with the hand-off set and the pin order. The scan shift simulation passes through all 40 re-formed chains of the final netlist in 314 cycles. A run of the sign-off's routing, electrical, slack, clocks and IR checks on the rebuilt partition gave:

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 14
   * - routing
     - open, 3 markers
     - pass
   * - electrical
     - open, 113 pins over the Liberty slew
     - pass
   * - slack
     - setup -19.1 ps, hold -10.2 ps
     - setup -10.6 ps (4 endpoints), hold -7.7 ps at FF (25 endpoints, ``u_binning.op_leaf`` into the table's write data)
   * - clocks
     - 56 pins over 60 ps at TT
     - 9 pins over 60 ps at TT (81.6 ps), port registers up to 62 ps from the mean at SS against 50
   * - IR, an estimate
     - VDD 3.25%, VSS 1.87%
     - VDD 1.16%, VSS 1.18%, at the bundle table

The other checks were not run on the rebuilt partition.

An earlier build of the same partition stopped twice for reasons of our own making. The first chain re-forming left ``scan_in[12]`` without a load (run 13), and an edit of the global-route script while that stage ran broke the stage at its end, since OpenROAD reads its script as it goes.

Top trials
----------

A trial top on run 10's partition views (``PARTITION_VIEWS``) took the new grid, the node-fetch bus band and each tree variant through the tree stage, and two of them through global route. The tree figures are the flow's own report after hold repair, which stopped at its cap of 12% of the cells each time:

.. list-table::
   :header-rows: 1

   * - tree
     - hold endpoints before repair
     - setup / hold after repair (ps)
   * - gates lifted, registers on taps along the spine
     - 3,318
     - -126.9 / -243.2
   * - gates lifted within 60 um, partitions on a branch
     - 2,148
     - -124.6 / -129.4
   * - tree builder's balancing, partitions on a branch
     - 2,833
     - -118.4 / -53.4
   * - as above, after the pin and band changes, with early port leaves delayed ahead of their drivers
     - 2,926
     - -176.3 / -99.3

The top's own trees, unlike the partition's, came out worse with lifted gates. Its gates sit in the narrow edge columns and the spine, far from their flops' branches, and moving them up the tree gave long wires to far gates. The tree builder's own balancing is kept at the top. The setup miss in the last rows is ``l1_req_ready`` into the L1 request stage's head register (about 430 ps of wire and logic against the 390 ps left after its input budget), and the hold misses are the port paths.

Global route of the trial tops:

.. list-table::
   :header-rows: 1

   * - grid and placement
     - gcells over capacity
     - on the bus over the north row
     - in the spine
   * - run 11
     - 1,203
     - 1,177
     - 26
   * - new grid and band, stages within 10 um of the band
     - 500
     - 396
     - 98
   * - stages within the band
     - 325
     - 229
     - 92
   * - stages within the band, M6 at its full capacity there
     - 421
     - 307
     - 101

Most of the remaining overflow lies at x = 250 to 350 um, around channel 2, where the 257 repeaters between channel 1 and channel 3 stood inside the band and their wires met the APB, clock and scan wires that come down the channel. The next trial spreads the repeaters along the channel beyond the band.

Not run
-------

The partition's whole sign-off run; the top on the new partition's views; flat timing and the own checks. The partition's static drop on the new feed sites rests on the one-dimensional estimate in ``signoff/pending``.
