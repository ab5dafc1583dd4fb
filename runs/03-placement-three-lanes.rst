03 Partition placement at three lanes
=====================================

With ``LANES`` at three and the datapath's operand selects and operands registered a cycle ahead (run 02), the partition was floorplanned from its synthesized area at 52% utilization, which gives a larger outline than the plan's estimate, and placed again.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02 (four lanes)
     - run 03 (three lanes)
   * - outline
     - 139.97 x 112.05 um
     - 159.84 x 129.33 um (20,672 um2)
   * - utilization at floorplan / placed
     - 52% / 58.3%
     - 51.9% / 55.5%
   * - WNS / TNS
     - -184.6 / -60,740 ps
     - -2.1 / -4.6 ps
   * - cells (taps aside)
     - 58,377
     - 46,913
   * - scan flops, chains, longest chain
     - 9,406, 40, 236
     - 9,727, 40, 244
   * - global placement with scan / repair and detailed placement
     - 28 min / 5 min
     - 5.0 min / 1.6 min

The worst path is now inside the adder, ``u_isect.g_lane[0].u_add.s1_major[6]`` to ``u_add.sum[7]``, and only a few endpoints miss, by at most 2 ps. That is within the 50 ps that the trial netlist allows before the clock tree. The partition outline of 159.84 x 129.33 um replaces the plan's estimate until RTL freeze, and the die grows to 711.5 x 290.5 um (2.45 to 1).

Not checked here: hold, which needs the clock tree, and the placement on the datapath's later multiplier rewrite and binning change (run 06).
