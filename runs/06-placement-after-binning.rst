06 Partition placement after the binning and multiplier changes
===============================================================

The partition was built again from a clean copy of commit cc46404, which adds the alternate bundle-table entry (run 05) and the multiplier's vector-wide carry-save tree, through synthesis, floorplan, power grid, placement with scan, repair and detailed placement. Placed timing at SS is met:

.. code-block:: text

   setup_wns_ps 4.9
   setup_tns_ps 0.0
   4.9  u_cmd_queue.head_key[14]$_DFF_P_/QN  u_binning.u_table.u_macro/ce_in
   14.1 u_cmd_queue.head_key[14]$_DFF_P_/QN  u_binning.u_table.u_macro/addr_in[3]
   24.4 u_isect.g_lane[2].u_mul.s1_carry[10]$_DFF_P_/QN  u_isect.g_lane[2].u_mul.product[10]$_SDFF_PP0_/D

The worst path moved from the adder (run 03) to the bundle-table address, which now also selects between the home and the alternate entry. It has 4.9 ps; the clock tree and the macro's 10% derate will take more, so this path is the first to watch after the tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 06
   * - WNS / TNS
     - -2.1 / -4.6 ps
     - +4.9 / 0 ps
   * - cells (taps aside)
     - 46,913
     - 46,156
   * - flops
     - 9,727 with scan
     - 9,353
   * - utilization placed
     - 55.5%
     - 55.7%

Not checked: hold, clock tree, routing.
