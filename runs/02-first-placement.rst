02 First placement of the partition
===================================

The partition at four lanes was floorplanned at the planned outline, its flops swapped for scan flops (9,406 in 40 chains of 235 or 236), placed, stitched and repaired. Placed timing at SS missed by 185 ps:

.. code-block:: text

   setup_wns_ps -184.6
   setup_tns_ps -60739.7
   -184.6  u_isect.phase[0]$_SDFF_PP0_/QN  u_isect.g_lane[1].u_add.s1_total[26]$_DFF_P_/D
   -182.8  u_isect.step[11]$_SDFF_PN0_/QN  u_isect.g_lane[0].u_add.s1_total[26]$_DFF_P_/D
   -181.9  u_isect.g_hold[28].load$_SDFF_PN0_/QN  u_isect.g_lane[3].u_add.s1_total[25]$_DFF_P_/D

Every path among the worst is the same shape: a schedule phase flop, the operand-select decode, two levels of placement buffers, the operand multiplexer and then the adder's whole first stage (classify, compare, align) into its stage register. Alone and with ideal wires the datapath had 189 ps of slack; the select decode fans out to several hundred multiplexer bits spread over the datapath, and placement added about 300 ps of buffering and wire. The fix is in the RTL: register the operand multiplexers' outputs with the select decoded a cycle earlier, so that no stage holds decode, a wide multiplexer and arithmetic together.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
   * - WNS
     - -184.6 ps
   * - TNS
     - -60,740 ps
   * - cells after repair
     - 58,377
   * - utilization
     - 58.3%
