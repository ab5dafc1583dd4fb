16 Top on the partition of run 15
=================================

The top was built again from its synthesis to GDS on the final views of run 15's partition, with the flow of commit 6a43c53 on twelve threads: the L1 request pins and stage at the spine's west end, no region adjustments in global route, repair after global route that keeps the tree's hold buffers, input-port leaves ahead of the mean, a hold cap of 45% and a full detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 16
   * - clock tree
     - hold buffers, hold after repair (estimate)
     - 11,185, -1.1 ps
   * - global route
     - overflow
     - none
   * - global route
     - setup / hold after repair and the second route (estimate)
     - -95.1 / -72.1 ps
   * - detailed route
     - violations after each pass
     - 18,299, 3,233, 2,206, 159, 73, 3, 0
   * - final, extracted
     - setup / hold in the flow's report
     - -71.1 / -34.1 ps
   * - final
     - cells with taps, mean insertion at SS / FF
     - 38,812, 642.4 / 409.7 ps

The detailed route took 70 minutes, and its first pass 18.

Sign-off
--------

A run of every layout check but DRC and one of DRC alone (``--only``, so each verdict is partial), on the routed top:

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 16
   * - routing
     - open, 3,635 router violations
     - pass
   * - drc
     - open, 16 rules
     - pass (406 of 2,030 windows, the deck's sample)
   * - lvs
     - open, 168 shorts
     - pass
   * - gatesim
     - open, stopped on partition assertions
     - pass
   * - macros, structure, rtl, equiv, crossings, grid, corners, power
     - open or failed
     - pass
   * - slack
     - setup -72.0 ps, hold -116.3 ps at SS
     - setup -71.1 ps (338 endpoints), hold -26.7 ps at SS, -34.6 ps at FF (888 endpoints), removal -179 ps in shift at the east reset synchronizer
   * - clocks
     - port registers up to 171 ps from the mean
     - up to 191 ps at SS (364 of 1,361 over 50 ps), clock slew up to 167.8 ps at TT (88 pins)
   * - electrical
     - 1,050 pins over the slew limit
     - 330 pins, worst 0.638 ns at the node-fetch bus repeaters
   * - IR, an estimate
     - VDD 5.71%, VSS 5.42%
     - VDD 2.82%, VSS 2.99%, worst in channel 3 beside the bus band

The setup misses are spine node 2's west queue (count into the entries' data, -71.1 ps) and the ready and valid outputs that the reset synchronizers drive. The ten worst hold paths at FF that the check reports are listed in its report; the worst is a partition scan input (scan_in[34] into u_part0). The bus repeaters' slew and the port skew are the next causes to work at, together with the tree's 642 ps of insertion.

Own checks
----------

Flat timing, the bus and port skew ran on the two sign-off runs' netlists and parasitics (``TOP_SIGNOFF`` pointed at the top's run):

.. code-block:: text

   FAIL flat-timing func_SS: setup WNS -95.0 ps, TNS -13408.3 ps, 370 violating endpoints
   FAIL flat-timing func_FF: hold WNS -37.3 ps, TNS -10984.5 ps, 1556 violating endpoints
   FAIL flat-timing shift_SS: hold WNS -164.1 ps, TNS -1224.3 ps, 52 violating endpoints
   PASS bus-latency func_SS: all 257 bits pass exactly 4 registers in u_nf_west u_nf_channel1 u_nf_channel3 u_nf_east
   FAIL bus-latency func_FF: nf_in_data[0] segment 1 misses hold by 8.1 ps
   port-skew: FAIL, 6781 failures

Not run
-------

The SLVT share, utilization, chain-length and IR-sum checks were not run on the rebuilt levels, and no hand-off was written from them.
