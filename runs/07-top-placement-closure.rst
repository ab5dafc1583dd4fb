07 Top placement closure
========================

Starting from run 04 (-3,330 ps), four placement runs of the top were made, one change at a time, each judged on its worst paths and the layout picture. The partitions came from the placed partition's views with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS / TNS (ps)
     - repair and detailed placement
   * - 04
     - first placement
     - -3,330 / -23,841
     - 22 min
   * - 07a
     - reset synchronizers' clear arcs disabled in func, reset-to-output setup left to shift mode in the flow-only mode, scan pins above their columns and top chains stitched toward their pins, node-fetch hops driven by x8 inverters with a BUFx12f repeater per bit in channel 2, repair buffers moved only to points that rows cover
     - -107.6 / -6,385
     - 3 min 12 s
   * - 07b
     - L1 handshake pins moved to spine height (``l1_req_ready`` was at y = 26 um)
     - -66.0 / -1,696
     - 3 min 24 s
   * - 07c
     - L1 port registers fenced to the west column
     - -221.7 / -8,930
     - reverted: the enable logic that depends on ``l1_req_ready`` stayed at the spine centre
   * - 07d
     - 07b with ``repair_design -max_wire_length 250``, because output ports carry no slew limit and 300 um wires from the spine centre to an edge pin were left unbuffered (slews of 686 to 1,223 ps)
     - -33.4 / -81.0
     - 3 min 9 s

Worst paths of run 07d:

.. code-block:: text

   -33.4  l1_req_ready -> u_fetch_arbiter.l1_req_data[23]/D
   -21.3  u_east_reset_sync.stage2/QN -> ray_ready
   -16.4  l1_req_ready -> u_fill_serializer.u_request_queue.count[0]/D
    -8.8  u_east_reset_sync.stage2/QN -> leaf_ready

Two causes remain. Synthesis merged the three identical main-domain reset synchronizers into one flop at the spine centre, which now drives the ready outputs at both edges; the synchronizers need to be kept apart. The fetch arbiter's L1 side is placed at the spine centre, about 300 um from the west-edge L1 pins, so ``l1_req_ready`` crosses half the die before its register; the arbiter's L1 handshake logic should be kept in the west column. The node-fetch hops now have +447 ps (channel 1 to channel 3) and more. Legalization fell from 19 min to 73 s once about 1,540 bus repeaters were kept in their channels.

Not checked: hold, clock tree, the top's scan shift simulation on the new chain order.
