Mandalgovi-RBU design plan
==========================

Mandalgovi-RBU is the deferred-intersection ray bundle unit of one shader cluster, built in ASAP7 for a 1.0 GHz main clock at the SS corner (0.63 V, 100 C). Eight copies of one hardened bundle partition, ``rbu_part`` (``u_part0`` to ``u_part7``), sit in two rows of four. The top level, ``rbu_top``, distributes rays and references, merges and multicasts leaf fetches, collects hits, carries the node-fetch bus across the die and holds the APB registers. The ports and registers are specified in the interface note; this note covers the structure, floorplan, clocking and budgets.

RTL structure
-------------

Each module is in its own file under ``rtl/``. Kit SRAMs, clock gates and synchronizers are reached only through the wrappers in ``rtl/common`` and ``rtl/mem``.

.. list-table::
   :header-rows: 1

   * - module
     - level
     - function
   * - ``rbu_sync``
     - common
     - two-flop synchronizer of one bit
   * - ``rbu_reset_sync``
     - common
     - reset synchronizer, asynchronous assertion, bypassed in test mode
   * - ``rbu_clock_gate``
     - common
     - ICG wrapper, open during reset and in test mode
   * - ``rbu_ram_256x128``, ``rbu_ram_256x64``, ``rbu_ram_256x32``, ``rbu_ram_128x64``, ``rbu_ram_64x28``
     - memory
     - one wrapper per macro type; read data registered once outside the macro
   * - ``rbu_part``
     - partition
     - port registers and the units below
   * - ``rbu_cmd_queue``
     - partition
     - eight-entry command queue, returns one credit per command taken
   * - ``rbu_ray_intake``
     - partition
     - load checks and writes of origin, direction and hit record
   * - ``rbu_ray_state``
     - partition
     - valid, ended and pending count of the 256 rays, finish detection
   * - ``rbu_binning``
     - partition
     - bundle table, ray lists, flush walk and ageing sweep
   * - ``rbu_issue_queue``
     - partition
     - four issued bundles waiting for staging
   * - ``rbu_fetch_ctrl``
     - partition
     - fetch requests, fill of the two staging memories
   * - ``rbu_test_seq``
     - partition
     - test sequencer, reads rays and triangles and starts tests
   * - ``rbu_isect``
     - partition
     - Moller-Trumbore datapath with ``LANES`` multipliers and adders
   * - ``rbu_fp_mul``, ``rbu_fp_add``
     - partition
     - FP32 multiplier (three stages) and adder (two stages)
   * - ``rbu_hit_update``
     - partition
     - closest-hit update
   * - ``rbu_hit_queue``
     - partition
     - final and progress records, credit flow control to the top
   * - ``rbu_top``
     - top
     - instances, reset distribution, scan connections
   * - ``rbu_east_column``
     - top
     - unit check, partition decode, command stream, credits, hit port
   * - ``rbu_spine_node``
     - top
     - registers of the spine traffic of one column, hit merge
   * - ``rbu_fetch_arbiter``
     - top
     - pending fetch per partition, merging, L1 requests
   * - ``rbu_fill_serializer``
     - top
     - splits each L1 beat into four 64-bit words for the multicast
   * - ``rbu_nf_stage``
     - top
     - one node-fetch bus stage
   * - ``rbu_apb_regs``
     - top
     - APB slave and configuration registers
   * - ``rbu_main_regs``
     - top
     - main-domain registers, counters and configuration copies

Partition interface
-------------------

Every partition port is registered inside the partition, and every top-side port of a spine node is registered in the node. Flow control across the boundary uses credits rather than ready, so no combinational path crosses it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, registered synchronous reset from the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, ``SCAN_CHAINS``
     - scan
   * - ``cfg_progress``, ``cfg_flush_idle``
     - in
     - 1, 16
     - configuration copies
   * - ``cmd_valid``, ``cmd_load``, ``cmd_data``
     - in
     - 1, 1, 232
     - command: a load (slot [7:0], origin, direction and maximum distance in [231:8] in the ray-load order) or a reference (slot [7:0], leaf field [31:8])
   * - ``cmd_credit``
     - out
     - 1
     - one pulse for each command that leaves the eight-entry queue
   * - ``flush_req``
     - in
     - 1
     - one-cycle pulse, start a flush
   * - ``fetch_valid``, ``fetch_leaf``, ``fetch_ack``
     - out, out, in
     - 1, 24, 1
     - leaf fetch, held until the one-cycle acknowledge
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 64
     - fill words of the outstanding fetch, four per beat, in order
   * - ``hit_valid``, ``hit_data``, ``hit_credit``
     - out, out, in
     - 1, 73, 1
     - record (slot [7:0], distance [39:8], triangle ID [71:40], done [72]) with four credits
   * - ``idle``
     - out
     - 1
     - no valid ray, no bundle, no fetch outstanding
   * - ``error_pulse``
     - out
     - 3
     - [0] load to a valid slot, [1] reference to a free or ended slot, [2] bad triangle count
   * - ``test_done``, ``bundle_issued``
     - out
     - 1, 1
     - one pulse for each completed test and each issued bundle
