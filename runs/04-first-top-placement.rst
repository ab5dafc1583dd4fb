04 First top placement
======================

The top was placed with the eight partitions as macros from the placed partition's abstract and timing views (ideal clocks), the north row mirrored about x. Placed timing missed by 3.3 ns:

.. code-block:: text

   setup_wns_ps -3330.5
   -3330.5  apb_rst_n  apb_ready
    -590.7  u_nf_west.out_data[253]$_DFF_P_/QN  scan_out[321]
    -505.6  rst_n  l1_rsp_ready
    -346.7  u_spine_node1.cmd_out_data[30]$_DFF_P_/QN  scan_out[337]
     -61    u_nf_channel1.out_data[255]  u_nf_channel3.out_data[255]

The causes, in order of size:

- The ready and valid outputs are forced low through the reset synchronizers' asynchronous clear. The SDC bounded every path from the reset ports by one period, and at an output port that bound also counts the port's output delay (4 ns at ``apb_ready``), so it could never be met. The clear-to-output arcs of the synchronizer flops are to be disabled, with the release still bounded at the synchronizers and the outputs timed from them as clocked paths.
- The top's own scan chains ended at flops far from their north-edge pins, and the locked limits time scan ports in the functional mode at 40% of the period. The stitch is to end chains near their pins.
- Repair put about 6,000 buffers on nets that cross the partitions, and legalization moved them off the partitions, which took 19 of the stage's 22 minutes.
- The node-fetch hop from channel 1 to channel 3 (304 um with one repeater per bit) missed by 61 ps.

The other register-to-register paths had positive slack. The fixes are in run 07.
