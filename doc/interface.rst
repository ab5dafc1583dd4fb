Interface of Mandalgovi-RBU
===========================

Mandalgovi-RBU (``rbu_top``) takes rays and leaf references from the traversal unit, defers each reference into a per-leaf bundle in the partition that owns the ray, fetches each bundle's leaf once from the L1, tests every ray of the bundle against every triangle of the leaf, and returns one final hit record per ray. It also carries the traversal unit's node-fetch bus across the die. This note gives everything that is visible at the ports and registers, so that a testbench can be written from it alone.

Bit numbering is little-endian throughout: field ``[a:b]`` of a bus is ``data[a:b]``, and FP32 values are IEEE 754 binary32 bit patterns.

Ports
-----

All ports other than the APB group are synchronous to ``clk``. The APB group is synchronous to ``apb_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - north
     - main reset, active low, asynchronous assertion
   * - ``l1_req_valid``, ``l1_req_ready``, ``l1_req_data``
     - out, in, out
     - 1, 1, 48
     - west
     - L1 request
   * - ``l1_rsp_valid``, ``l1_rsp_ready``, ``l1_rsp_data``
     - in, out, in
     - 1, 1, 256
     - west
     - L1 return beat
   * - ``nf_in_valid``, ``nf_in_data``
     - in
     - 1, 256
     - west
     - node-fetch bus entry
   * - ``nf_out_valid``, ``nf_out_data``
     - out
     - 1, 256
     - east
     - node-fetch bus exit
   * - ``ray_valid``, ``ray_ready``, ``ray_data``
     - in, out, in
     - 1, 1, 240
     - east
     - ray load
   * - ``leaf_valid``, ``leaf_ready``, ``leaf_data``
     - in, out, in
     - 1, 1, 40
     - east
     - leaf reference or end-of-ray marker
   * - ``hit_valid``, ``hit_ready``, ``hit_data``
     - out, in, out
     - 1, 1, 96
     - east
     - hit record
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1, 1
     - north
     - APB clock (100 MHz) and its reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - in
     - 1, 1, 1, 12, 32
     - north
     - APB request
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - 32, 1, 1
     - north
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - north
     - scan chain ends

``SCAN_CHAINS`` is 356: 40 chains for each partition and 36 for the top's own flip-flops. In functional operation ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` carries no function.

Every valid/ready interface transfers one item in each ``clk`` cycle in which valid and ready are both 1 at the rising edge. A valid, once raised, must stay raised with stable data until the transfer. The unit obeys this on its outputs, and the testbench must obey it on its inputs. Ready may change freely while valid is low.

Formats
-------

Ray ID
~~~~~~

A ray ID is 16 bits. Bits [15:11] must equal ``UNIT_ID``, bits [10:8] select the partition (0 to 7) and bits [7:0] the ray slot within it.

Ray load (``ray_data``, 240 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - ray ID
   * - [47:16], [79:48], [111:80]
     - origin x, y, z
   * - [143:112], [175:144], [207:176]
     - direction x, y, z
   * - [239:208]
     - maximum distance

Leaf reference (``leaf_data``, 40 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - ray ID
   * - [34:16]
     - leaf index (19 bits)
   * - [39:35]
     - triangle count, 1 to 25

The 24-bit leaf field is ``leaf_data[39:16]``. The value 24'hFFFFFF is the end-of-ray marker: the traversal unit will send no more references for that ray. Any other field is a reference, so index 19'h7FFFF with a count of 1 to 25 is an ordinary leaf, and a count of 31 with another index is a bad count. Two references name the same leaf when their whole 24-bit leaf fields are equal.

The traversal unit sends a ray's references and its end marker only after ``ray_ready`` has accepted its load, and sends exactly one end marker per loaded ray.

Leaf layout in L1
~~~~~~~~~~~~~~~~~

Leaf ``i`` occupies 1 KiB at byte address ``LEAF_BASE x 32 + i x 1024``. Triangle ``j`` of a leaf occupies bytes ``40j`` to ``40j + 39`` as ten little-endian 32-bit words:

.. list-table::
   :header-rows: 1

   * - word
     - 0 to 2
     - 3 to 5
     - 6 to 8
     - 9
   * - field
     - v0 x, y, z
     - e1 = v1 - v0, x, y, z
     - e2 = v2 - v0, x, y, z
     - triangle ID

A leaf of ``n`` triangles is fetched as ``ceil(5n/4)`` beats of 32 bytes. Triangle ID 32'hFFFFFFFF is reserved for "no hit" and must not appear in a leaf.

L1 request (``l1_req_data``, 48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [42:0]
     - line address (32-byte lines) = ``LEAF_BASE + index x 32``, modulo 2^43
   * - [47:43]
     - beat count minus one = ``ceil(5n/4) - 1``

The L1 returns the beats of each request in order, the requests in the order they were made, one beat per ``l1_rsp_valid`` and ``l1_rsp_ready`` handshake. Beat ``b`` of a request carries the 32 bytes at line address + ``b``, byte ``k`` of the line on ``l1_rsp_data[8k+7:8k]``. The unit never has more than four requests outstanding (a request is outstanding from its handshake to the handshake of its last beat), so the L1 needs no more than four. The unit issues a request, which fixes the partitions that share its return, before the request reaches the port, and an issued request can then wait there for ``l1_req_ready``. ``l1_rsp_ready`` is high in at most one cycle of any four consecutive cycles. Bytes of the last beat beyond the leaf's last triangle are ignored. The L1 never returns a beat that was not requested.

Hit record (``hit_data``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - ray ID
   * - [47:16]
     - distance
   * - [79:48]
     - triangle ID, 32'hFFFFFFFF for no hit
   * - [80]
     - done: 1 for the final record, 0 for a progress record
   * - [95:81]
     - reserved, 0

The final record of a ray with no hit carries the ray's maximum distance, bit for bit, and triangle ID 32'hFFFFFFFF.

Node-fetch bus
~~~~~~~~~~~~~~

The bus has no ready. A beat presented on ``nf_in_valid`` and ``nf_in_data`` in cycle ``k`` is presented on ``nf_out_valid`` and ``nf_out_data`` in cycle ``k + 4``, every bit unchanged. ``nf_out_data`` is unspecified in cycles where ``nf_out_valid`` is 0. The traversal unit holds ``nf_in_valid`` low while ``rst_n`` is low.

Normal operation
----------------

Rays and references
~~~~~~~~~~~~~~~~~~~

Software sets ``UNIT_ID``, ``LEAF_BASE`` and ``CONTROL.enable``. The traversal unit then loads rays and sends references. The partition named by the ray ID owns the ray. A ray's load, all its references and its end marker reach its partition in the order in which the ray and leaf ports accepted them. When a load and a reference are accepted in the same cycle, the load counts as the earlier.

The partition collects references to the same leaf into a bundle of up to 16 entries. Each reference is one entry, so a ray that references a leaf twice before the bundle issues is tested twice and its result is unchanged. A bundle issues when its 16th entry arrives, when a reference to a different leaf maps to its table entry, on a flush, or when it has aged (below). For each issued bundle the leaf's triangles are fetched once and every entry's ray is tested against every triangle. When the last test of an entry has updated the ray's closest hit, the entry is complete.

A ray finishes when its end marker has been accepted and every entry that its references created is complete. It then sends exactly one final record. Its slot becomes free when its final record is queued, before the record leaves the hit port. A ray whose end marker follows its load directly finishes with a no-hit record.

When ``CONTROL.progress`` is 1 and the closest hit of a ray improved during the tests of one bundle entry, the ray also sends a progress record (done = 0) with the new closest hit, when that entry completes. A progress record carries the ray's closest hit as it stands when its entry completes, so a ray that never hits sends none, and the last progress record of a ray that hits equals its final record. Every progress record of a ray leaves the hit port before its final record. Records of different rays leave in any order.

Flush and ageing
~~~~~~~~~~~~~~~~

A flush issues every non-empty bundle of every partition. A write of 1 to ``COMMAND.flush`` starts it in each partition as soon as the commands for that partition accepted before the write have reached it, so a partition that takes no commands delays only its own flush. A flush also starts in a partition at once when a reference waits on a ray whose pending entry count is saturated (63), and in a partition that holds a non-empty bundle when no reference or end marker for that partition has arrived or waited for ``FLUSH_IDLE`` cycles. Back-pressure on ``leaf_ready`` does not count as idleness for a partition that has a reference waiting.

Independently, each partition visits each of its 64 bundle-table entries once every ``FLUSH_IDLE`` cycles and issues a non-empty entry that no reference has appended to since the previous visit. The sweep therefore reaches a partial bundle at most about ``2 x FLUSH_IDLE`` cycles after its last append, whatever other traffic runs. The bundle issues then, or, if the issue queue is full, as a held entry once the queue has room for it.

A new ``FLUSH_IDLE`` value reaches the idle count and the sweep when each of them next restarts, so an idle period or a sweep period already under way ends at the old value. The first sweep period after a main reset runs at the reset value of ``FLUSH_IDLE``. Below 192 the timing of the idle flush and of the sweep is free.

Software ends a dispatch by writing ``COMMAND.flush`` after the last end marker, so that the last partial bundles issue at once.

Throughput
~~~~~~~~~~

Each partition completes one ray-triangle test every ``ceil(31/LANES)`` cycles while it has work. The peak rate of the unit is ``8 / ceil(31/LANES)`` tests per cycle, 1.0 at the planned ``LANES`` = 4. The ``INFO`` register gives ``LANES``.

Flow control
~~~~~~~~~~~~

``ray_ready`` and ``leaf_ready`` are driven from registers. ``ray_ready`` is 0 while ``CONTROL.enable`` is 0. ``leaf_ready`` does not depend on ``CONTROL.enable``, so rays that are already loaded can still receive their references and end markers and finish after software clears ``enable``. Both are 0 while the main domain is in reset and until its configuration copies have been loaded after reset.

``leaf_ready`` can stay low for a long time, because a partition's references wait for bundle issue, staging memories, the datapath and finally the hit queue. The traversal unit must never make ``hit_ready`` wait on ``ray_ready`` or ``leaf_ready``, since a full hit queue is what eventually holds those low. With ``hit_ready`` high, every accepted ray eventually finishes.

Closest hit
-----------

Intersection test
~~~~~~~~~~~~~~~~~

Every arithmetic operation below is IEEE 754 binary32 with round to nearest even, with these changes:

- an input whose exponent field is 0 is taken as zero of its sign (denormals flushed);
- the exact result is rounded to 24 significant bits with an unbounded exponent; a rounded result below the smallest normal magnitude (biased exponent 0 or less) becomes zero of the result's sign, and one above the largest finite magnitude becomes infinity of its sign;
- every NaN result is 32'h7FC00000; ``inf x 0``, ``inf - inf`` and any NaN input give NaN;
- an exact zero sum is +0, except that the sum of two -0 operands (after flushing) is -0. ``a - b`` is ``a + (-b)`` with the sign of ``b`` inverted.

With ray origin ``O`` and direction ``D`` and triangle ``v0``, ``e1``, ``e2``, the test computes, in exactly this order and grouping:

.. code-block:: text

   px = Dy*e2z - Dz*e2y     py = Dz*e2x - Dx*e2z     pz = Dx*e2y - Dy*e2x
   det = (e1x*px + e1y*py) + e1z*pz
   tx = Ox - v0x            ty = Oy - v0y            tz = Oz - v0z
   qx = ty*e1z - tz*e1y     qy = tz*e1x - tx*e1z     qz = tx*e1y - ty*e1x
   uu = (tx*px + ty*py) + tz*pz
   vv = (Dx*qx + Dy*qy) + Dz*qz
   tt = (e2x*qx + e2y*qy) + e2z*qz
   x0 = seed(det)
   x1 = x0 * (2.0 - det*x0)
   x2 = x1 * (2.0 - det*x1)
   t = tt*x2                u = uu*x2                v = vv*x2
   s = u + v

Each product in a difference such as ``Dy*e2z - Dz*e2y`` is rounded before the subtraction, and ``2.0 - det*x0`` rounds ``det*x0`` first. That is 31 multiplications.

``seed(det)`` takes the sign ``S``, biased exponent ``E`` and the top six fraction bits ``m = det[22:17]`` of ``det``. Its result has sign ``S``, biased exponent ``253 - E`` and fraction ``{F[m], 15'b0}``, where ``F[m] = round((2 / (1 + (m + 0.5)/64) - 1) x 256)`` with halves rounded up, an 8-bit value from 252 down to 1. When ``253 - E`` is 0 or less the seed is zero of sign ``S``. For ``E`` of 0 or 255 the seed is unused (no hit).

The test is a hit when all of these hold:

- the exponent field of ``det`` is neither 0 nor 255;
- ``u`` and ``v`` are not NaN and each is +0, -0 or positive;
- ``s`` is not NaN and ``s <= 1.0``;
- ``t`` is positive, nonzero and finite (sign 0, exponent field neither 0 nor 255).

Update rule
~~~~~~~~~~~

Each ray holds a closest hit (distance, triangle ID), set to (maximum distance, 32'hFFFFFFFF) by its load. A hit at distance ``t`` on triangle ``id`` replaces the held one (``d``, ``h``) when

- bit 31 of ``d`` is 0, and
- ``t < d``, or ``t = d`` and ``id < h``, comparing the 32-bit patterns as unsigned integers.

A ray whose maximum distance has its sign bit set (for example -0.0 or -1.0) therefore never records a hit, and a positive NaN maximum distance accepts every hit. A hit at exactly the maximum distance is recorded, because its triangle ID is below 32'hFFFFFFFF. Since ties go to the lower triangle ID, the final record does not depend on the order of bundles, triangles or entries. The order in which a partition runs its tests is free.

Registers
---------

The APB interface follows APB with ``apb_ready`` and ``apb_slverr``: a transfer has a setup cycle (``apb_sel`` = 1, ``apb_enable`` = 0) followed by access cycles (``apb_enable`` = 1) until ``apb_ready`` is 1. ``apb_rdata`` is valid in that last cycle of a read. ``apb_addr[1:0]`` are ignored. A read of an address not in the table, and a write to one, complete with ``apb_slverr`` = 1 and read data 0. Writes to read-only fields are ignored.

Configuration registers are held in the ``apb_clk`` domain and reset only by ``apb_rst_n``. The main domain uses copies of them. A write to a configuration register completes once the main domain's copy holds the new value, or at once while the main domain is in reset. Registers marked "main" live in the main domain and are reached through a handshake, so an access takes several ``apb_clk`` cycles. While the main domain is in reset such an access completes at once with ``apb_slverr`` = 1 and read data 0, and a write has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - fields
     - reset
   * - 0x000
     - ``CONTROL``
     - APB
     - RW
     - [0] enable, [1] progress
     - 0
   * - 0x004
     - ``STATUS``
     - APB
     - RO, [8] W1C
     - [0] idle, [1] main_ready, [8] main_reset
     - see below
   * - 0x008
     - ``UNIT_ID``
     - APB
     - RW
     - [4:0] unit number
     - 0
   * - 0x00C
     - ``FLUSH_IDLE``
     - APB
     - RW
     - [15:0] idle cycles
     - ``2 x 16 x 25 x ceil(31/LANES)``, 6400 at four lanes
   * - 0x010
     - ``LEAF_BASE_LO``
     - APB
     - RW
     - [31:0] line address bits [31:0]
     - 0
   * - 0x014
     - ``LEAF_BASE_HI``
     - APB
     - RW
     - [10:0] line address bits [42:32]
     - 0
   * - 0x018
     - ``INFO``
     - APB
     - RO
     - [7:0] ``LANES``, [15:8] partitions (8), [23:16] cycles per test ``ceil(31/LANES)``
     - constant
   * - 0x100
     - ``ERROR``
     - main
     - W1C
     - see below
     - 0
   * - 0x104
     - ``COMMAND``
     - main
     - WO
     - [0] flush (write 1); reads 0
     - 0
   * - 0x110
     - ``TESTS``
     - main
     - RO
     - ray-triangle tests completed, all partitions
     - 0
   * - 0x114
     - ``CYCLES``
     - main
     - RO
     - ``clk`` cycles since the main domain left reset
     - 0
   * - 0x118
     - ``BUNDLES``
     - main
     - RO
     - bundles issued, all partitions
     - 0
   * - 0x11C
     - ``L1_REQUESTS``
     - main
     - RO
     - requests made on the L1 port
     - 0
   * - 0x120
     - ``MERGED``
     - main
     - RO
     - partition fetches that joined another partition's L1 request
     - 0

The counters are 32 bits, wrap, and are cleared only by the main reset.

``STATUS`` fields, each synchronized into the ``apb_clk`` domain and so up to three ``apb_clk`` cycles behind the main domain:

- idle: every partition holds no valid ray and no bundle, no fetch is outstanding and no command is on its way to a partition. Records may still wait at the hit port;
- main_ready: the main domain is out of reset and its configuration copies are loaded;
- main_reset: set when a main reset is seen and kept until software writes 1 to it. ``apb_rst_n`` sets it too, so software can tell a reset that it has not yet acknowledged.

After both resets and with no traffic, ``STATUS`` reads 32'h00000103. Bits that no field names read 0.

``LEAF_BASE_LO`` and ``LEAF_BASE_HI`` may be written only while the main domain's copy of ``CONTROL.enable`` is 0 and ``STATUS.idle`` is 1. Any other write to them completes with ``apb_slverr`` = 1 and leaves the register and its copy unchanged. With ``enable`` at 0 no ray can be loaded, so ``idle`` stays set across the two writes. To change the scene, software clears ``enable``, lets the loaded rays finish (their references are still accepted), writes ``COMMAND.flush`` if needed, waits for ``idle``, writes both halves and sets ``enable`` again.

``ERROR`` bits, each set by the event and cleared by writing 1:

.. list-table::
   :header-rows: 1

   * - bit
     - event; the item is accepted and dropped
   * - 0
     - ray load whose ray ID [15:11] differs from ``UNIT_ID``
   * - 1
     - leaf reference or end marker whose ray ID [15:11] differs from ``UNIT_ID``
   * - 2
     - ray load to a slot that holds a valid ray; the ray in the slot is unaffected
   * - 3
     - reference or end marker to a slot that holds no valid ray, or whose ray has ended
   * - 4
     - reference with triangle count 0 or above 25 (the end marker aside)

An item that meets several conditions sets at least one of their bits, and which ones is free. A dropped item changes no ray's state and produces no record.

Resets
------

Each reset asserts asynchronously and is released inside the unit through a synchronizer of its own clock. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``apb_clk`` cycles
     - every ray, bundle, fetch, queue and record of every partition, the command stream, credits, ``ERROR``, the counters, the main-domain configuration copies
     - every configuration register of the APB domain
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles and 16 ``clk`` cycles
     - the APB configuration registers and the APB side of the handshakes
     - every main-domain state, the configuration copies included

A main reset alone discards all rays in flight: none of them sends a record. When it ends, the main domain reloads its copies of every configuration register, then raises ``STATUS.main_ready`` and lets ``ray_ready`` (with ``enable``) and ``leaf_ready`` rise, within 16 ``apb_clk`` cycles of the later release. The environment resets the L1 and the traversal unit with ``rst_n``, so no L1 return from before the reset arrives after it.

An APB reset alone leaves traffic running unharmed. The main-domain copies keep their values. Afterwards each copy changes only when its own register is written, or when a main reset reloads all of them. An APB reset during the reload that follows a main reset leaves each copy at its earlier value or its reset value, and sets ``STATUS.main_reset``. An APB transfer in progress when ``apb_rst_n`` falls is abandoned.

While the logic behind it is in reset, every ready and valid output is 0: ``ray_ready``, ``leaf_ready``, ``hit_valid``, ``l1_req_valid``, ``l1_rsp_ready`` and ``nf_out_valid`` with ``rst_n`` low, ``apb_ready`` with ``apb_rst_n`` low. They fall as soon as the reset input falls. A transfer offered in the first cycle after a reset ends waits until the ready rises and is then handled normally. The node-fetch stages hold no reset, so a beat entering in the first cycle after ``rst_n`` rises leaves four cycles later.

Test mode
---------

In scan shift mode both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, clock gates are open and the reset synchronizers are bypassed. Each chain holds at most 250 flip-flops of one clock domain. Chain contents are shifted from ``scan_in[i]`` to ``scan_out[i]``, and the plan lists the chains and their lengths.

Resources shared between requests
---------------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a load to a slot that holds a valid ray
     - the load is dropped, ``ERROR[2]``
   * - a second end marker, or a reference after the end marker
     - dropped, ``ERROR[3]``
   * - references of one ray to one leaf before the bundle issues
     - one entry each, each tested; the result is as for one
   * - references of several rays to one leaf
     - one bundle of up to 16 entries; further ones start a new bundle
   * - two leaves that map to one bundle-table entry
     - the older bundle issues, the newer reference starts a bundle
   * - a reference to a leaf whose entry cannot issue because the issue queue is full
     - that reference is parked, or else waits with every later command of its partition. Commands of other partitions go on until the leaf port's next command for that partition finds that partition's four-command queue in the top full, and then ``leaf_ready`` falls. A load for that partition waits in the top's one-place ray buffer until the commands ahead of it have left, and ``ray_ready`` stays low meanwhile, so loads for other partitions wait too
   * - bundles of several partitions for one leaf, pending at the same time
     - one L1 request, the return multicast to all of them
   * - a partition's fetch that arrives after the request for its leaf was issued
     - its own later L1 request, even while the first still waits for ``l1_req_ready``
   * - equal distances on two triangles
     - the lower triangle ID wins
   * - a ray in two bundles issued back to back
     - each test sees every earlier update of that ray
   * - ray load writes and closest-hit updates at one partition
     - updates go first, the load waits and so do later commands for that partition
   * - hit records of several partitions
     - round-robin at each spine node, order between rays is free
   * - APB write to ``LEAF_BASE`` while not idle or enabled
     - rejected with ``apb_slverr``
   * - APB flush while references are on their way
     - a reference accepted before the write issues with the flush at the latest, and one accepted while the write is under way issues with it or in a later bundle; none is lost
