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
     - unit check, a command queue for each partition, credits, flush hold, hit port
   * - ``rbu_spine_node``
     - top
     - registers of the spine traffic of one column, hit merge
   * - ``rbu_fetch_arbiter``
     - top
     - pending fetch per partition, merging, L1 request issue
   * - ``rbu_l1_request_port``
     - top
     - two-entry L1 request stage in the west column, handshake pulse for ``L1_REQUESTS``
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
     - 1, 1, ``PART_CHAINS``, ``PART_CHAINS``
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

Bundle binning
--------------

The bundle table is direct mapped. A reference's entry is the XOR of the four 6-bit groups of its 24-bit leaf field, so every leaf has exactly one entry and at most one open bundle. Binning runs one table operation every three cycles: the word is read, the decision is made two cycles later and the word is written back in that cycle.

A bundle that must issue (its 16th reference, a conflict, a flush or ageing) is copied with its four list words into the four-entry issue queue, and its entry is free at once. While the queue is full the bundle stays in its entry, which is then marked held. Held entries are retried in rotation as the queue drains, so that none waits behind a lower-numbered one.

A reference whose entry is held is parked instead of waiting at the head of the command queue:

- Two park groups each keep one leaf, its entry and up to eight ray slots. The reference joins the group of its leaf, or else takes an empty group.
- Parking accepts the reference. The ray's pending count rises and the command queue moves on, so the ray's end marker cannot finish the ray while the reference is parked.
- Once the held entry has gone to the issue queue, its group is ready. The parked references then bin one at a time through the normal table operations, ahead of the head reference, and start the leaf's next bundle.
- A reference that finds no group for its leaf waits at the head as before, and its partition takes no further command. Its later commands wait in its queue in the east column, and ``leaf_ready`` falls once that queue is full (Throughput).
- Parked references count as waiting references, so they hold off the idle flush.
- A flush walk that begins while references are parked is followed by one more walk once all of them have binned, so that the bundles they joined issue too.

Since every leaf keeps its one entry, the outcomes in the interface note hold. With leaf L = 0x400041 (entry 16) held at 16 rays behind a full issue queue, the next references to L park and bin into entry 16 after it issues, so a flush gives L two bundles and two fetches. A bundle of M = 0x400011 in entry 1 is never touched by references to L.

Parking answers head-of-line blocking, which we measured on the sustained workload. Without it, a partition with a full issue queue stalled on its held entry, its command queue filled, and the one in-order command stream then held back the other seven partitions while their work sat in partial bundles. A probe in that variant's build counted a head waiting on a held entry in 63,416 of the 8 x 65,349 partition cycles. An earlier answer, a second candidate entry for each leaf (design review, A1), gave a leaf two open bundles and was withdrawn (V2).

The variants below were built from copies of the RTL in which only the binning and, where stated, the issue queue differ, and each ran the bench's ``workload`` run (1,280 rays, 4,547 references, 37,174 tests at three lanes). Cells are those of the whole partition as Yosys counts them after ``synth -flatten``, in generic cells not mapped to the kit.

.. list-table::
   :header-rows: 1

   * - variant
     - ``test_rate_pct``
     - ``test_rate_whole_pct``
     - bundles
     - entries a bundle
     - cells
   * - two candidate entries (A1)
     - 99.08
     - 91.96
     - 353
     - 12.88
     - 44,694
   * - one entry, no parking
     - 81.60
     - 79.87
     - 388
     - 11.72
     - 44,677
   * - 4 parked references
     - 87.09
     - 84.39
     - 369
     - 12.32
     - 45,108
   * - 8 parked references
     - 89.87
     - 86.52
     - 345
     - 13.18
     - 45,877
   * - 16 parked references
     - 94.74
     - 91.02
     - 327
     - 13.91
     - 46,736
   * - issue queue of 8, no parking
     - 86.37
     - 83.29
     - 388
     - 11.72
     - 47,030
   * - issue queue of 8, 4 parked references
     - 92.85
     - 88.33
     - 367
     - 12.39
     - 47,524
   * - 4 groups of 4 slots
     - 92.97
     - 88.92
     - 349
     - 13.03
     - 45,969
   * - 2 groups of 8 slots (built)
     - 93.64
     - 90.41
     - 332
     - 13.70
     - 45,459

Most parked references follow a full bundle of their own leaf, so a group stores a ray slot in 8 bits where a single parked reference needs 38. That is why two groups of eight come within about one point of sixteen single references for under 40% of their added cells. A deeper issue queue costs 157 flip-flops a bundle and helped little on its own. We built two groups of eight. A probe in its variant run counted 618 parked references, and 15,322 decisions in which a head reference found no group. On the sign-off bench's earlier ``workload`` run (1,280 rays, references mostly in budgets of 16, 32 or 48 a leaf) it gave 92.56% of peak in the steady state and 88.34% over the whole run, with 339 bundles of 13.41 entries. The variant runs used an earlier bench whose random sequence differed, so the rate moves by about one point with the random sequence alone. The built version counts 45,459 cells and 9,607 flip-flops in the same synthesis, 765 cells and 257 flip-flops more than the two-choice table.

Floorplan
---------

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The outlines are fixed from the synthesized netlist of the frozen RTL at three lanes, with the partition at 52% utilization. The floorplan stage computes them from the netlist, so the figures below are what it gives:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - partition cells and macros
     - 10,592 um2 (48,448 cells, seven macros)
   * - partition core at 52%
     - 20,370 um2, 159.84 x 127.44 um
   * - partition outline
     - 159.84 x 128.79 um, 20,586 um2 (the core plus the pin strip and one row at the south edge)
   * - die width
     - 2 x 11.952 (columns) + 4 x 159.84 + 3 x 11.952 (channels), rounded up to the 0.432 um grid: 699.408 um
   * - die height
     - 1.08 + 128.79 + 24.0 (spine) + 128.79 + 1.08, on the 0.27 and 0.54 um grids: 284.04 um
   * - die outline
     - 699.408 x 284.04 um, 198,660 um2, 2.46 to 1

The macro columns set the partition's height, so the outline is taller and narrower than the 1.25 aspect ratio that the floorplan aims at. The subsections below keep the plan's first estimates at four lanes and 28,000 cells, from which the floorplan was designed.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is sized for 52% utilization, counting cells and macros over the core. We estimate the cell area from a mix of the kit's RVT cells at four lanes:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - typical cells
     - area each (um2)
     - area (um2)
   * - scan flip-flops
     - 7,000
     - ``SDFHx1``
     - 0.365
     - 2,552
   * - clock gates
     - 200
     - ``ICGx1``
     - 0.262
     - 52
   * - adder and XOR cells
     - 2,800
     - ``FAx1``, ``HAxp5``, ``XOR2xp5``
     - 0.150
     - 420
   * - other logic and buffers
     - 17,250
     - ``INVx1`` to ``AO22x1``
     - 0.066
     - 1,139
   * - macro hold buffers
     - 750
     - ``HB1xp67``
     - 0.058
     - 44
   * - total
     - 28,000
     -
     - 0.150
     - 4,206

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1
     - 1,404.5
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 2
     - 1,404.5
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 1
     - 351.1
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 722.3
   * - ``fakeram7_64x28``
     - 14.63 x 6
     - 1
     - 87.8
   * - total
     -
     - 7
     - 3,970.2

The outline follows in four steps:

- Cells and macros take 4,206 + 3,970 = 8,176 um2, so 52% needs a core of 8,176 / 0.52 = 15,724 um2.
- The macro columns are 105.6 um tall (84 + 21.6 on the west, 42 + 42 + 21.6 on the east). We take 415 rows of 0.27 um, 112.05 um, which leaves 24 rows along the pin edge for the port registers.
- The width is 15,724 / 112.05 = 140.3 um, rounded down to 2,592 sites of 0.054 um, 139.968 um.
- The outline is 139.968 x 112.05 um, 15,683 um2, at 52.1%. Outside the macros 11,713 um2 remain, of which the cells fill 35.9%.

Macros stand flush with the outline, so no row beside them is short of a tap. The kit's macros have their signal pins on the west edge (M4), so the west column is mirrored and every column faces the datapath in the middle. The staging memories stand at the pin end of their columns, next to the fill pins. Coordinates are in the partition's own frame, with the pin edge at the north:

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - x (um)
     - y (um)
     - orientation
   * - ray origin
     - ``fakeram_256x128``
     - 0
     - 0
     - MY
   * - staging 0
     - ``fakeram7_128x64``
     - 0
     - 84.0
     - MY
   * - ray direction
     - ``fakeram_256x64``
     - 123.248
     - 0
     - R0
   * - hit record
     - ``fakeram_256x64``
     - 123.248
     - 42.0
     - R0
   * - staging 1
     - ``fakeram7_128x64``
     - 123.248
     - 84.0
     - R0
   * - ray lists
     - ``fakeram7_256x32``
     - 61.56
     - 0
     - R0
   * - bundle table
     - ``fakeram7_64x28``
     - 72.08
     - 0
     - MY

Die outline
~~~~~~~~~~~

Four partitions stand across the die and two rows of them are stacked about the spine:

- Width: 12 (west column) + 4 x 139.968 + 3 x 12 (channels) + 12 (east column) = 619.87 um.
- Height: 1.89 (south strip, 7 rows) + 112.05 + 24.03 (spine, 89 rows) + 112.05 + 1.89 (north strip) = 251.91 um, 933 rows.
- The die is 619.87 x 251.91 um, 156,152 um2, 2.46 to 1.

The edge strips keep the partition outlines off the die boundary, and the north one is where the north pins land.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - area (um2)
     - share
   * - partitions
     - 8 x 139.968 x 112.05
     - 125,467
     - 80.3%
   * - spine
     - 595.87 x 24.03
     - 14,319
     - 9.2%
   * - west and east columns
     - 2 x 12 x 251.91
     - 6,046
     - 3.9%
   * - channels
     - 3 x 12 x 224.10
     - 8,068
     - 5.2%
   * - edge strips
     - 2 x 595.87 x 1.89
     - 2,252
     - 1.4%
   * - die
     - 619.87 x 251.91
     - 156,152
     - 100%

The top's 14,000 cells take about 2,100 um2 at 0.15 um2 each, 7% of the 28,433 um2 of spine, columns and channels. The top is therefore limited by tracks, not by area. Its longest spine segment carries about 625 signals (command stream 242, fetch requests of six partitions 158, hit path 85, fill 73, configuration, flush and status 58, credits 8), against 875 tracks on M4 and M6 across the 24 um spine.

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - orientation
   * - ``u_part0`` to ``u_part3``
     - 12, 163.968, 315.936, 467.904
     - 1.89
     - R0
   * - ``u_part4`` to ``u_part7``
     - 12, 163.968, 315.936, 467.904
     - 137.97
     - MX

Column ``c`` holds ``u_part<c>`` and ``u_part<c+4>`` and the spine node between them. The channels are centred at x = 157.97, 309.94 and 461.90 um, the columns at x = 81.98, 233.95, 385.92 and 537.89 um.

Pins
----

Top-level pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
   * - west
     - L1 request (1 + 1 + 48)
     - 50
   * - west
     - L1 return (1 + 1 + 256)
     - 258
   * - west
     - node-fetch entry (1 + 256)
     - 257
   * - east
     - ray load (1 + 1 + 240)
     - 242
   * - east
     - leaf reference (1 + 1 + 40)
     - 42
   * - east
     - hit (1 + 1 + 96)
     - 98
   * - east
     - node-fetch exit (1 + 256)
     - 257
   * - north
     - APB (2 + 1 + 1 + 1 + 12 + 32 + 32 + 1 + 1)
     - 83
   * - north
     - scan (2 + 2 x 356)
     - 714
   * - north
     - ``clk``, ``rst_n``
     - 2

That is 565 pins on the west edge, 639 on the east and 799 on the north, 2,003 in all. ``SCAN_CHAINS`` is 8 x 40 + 36 = 356.

- The bus pins are on M6 every sixth track (0.384 um) across the north row, where the bus runs, and take 257 x 0.384 = 98.7 um of each edge.
- The other west and east pins are on M4 every sixth track (0.288 um), 308 x 0.288 = 88.7 um on the west and 382 x 0.288 = 110.0 um on the east, across the spine and the south row.
- The north pins are on M7 every eighth track (0.512 um), 799 x 0.512 = 409.1 um of the 619.9 um edge. APB, ``clk`` and ``rst_n`` stand over channel 2. Each column's 160 partition chain ends stand above that column (81.9 um), and the top's chains with ``scan_en`` and ``test_mode`` near the centre.

Partition pins
~~~~~~~~~~~~~~

The pins are counted from the partition interface above, with 40 scan chains a partition (``PART_CHAINS``):

.. list-table::
   :header-rows: 1

   * - group
     - in
     - out
   * - clock and reset
     - 2
     - 0
   * - scan (2 x 40 + 2)
     - 42
     - 40
   * - configuration
     - 17
     - 0
   * - command and credit
     - 234
     - 1
   * - flush
     - 1
     - 0
   * - fetch
     - 1
     - 25
   * - fill
     - 65
     - 0
   * - hit and credit
     - 1
     - 74
   * - idle, errors, test and bundle pulses
     - 0
     - 7
   * - total
     - 363
     - 146

All 509 pins stand on the spine edge, between the macro columns, which leaves 139.968 - 2 x 16.72 = 106.53 um. Split over M3 and M5, that is 255 pins a layer, so each layer needs a pin every 0.418 um at most. We place them on a 0.288 um grid on each layer (every eighth M3 track and every sixth M5 track), with the two layers offset by 0.144 um, which gives 369 sites a layer. The 49 power strap pairs on M5 cost two sites each, so 640 sites remain for 509 pins (80%), and the spare sites separate the groups. The groups follow the spine from west to east: fetch and fill, scan, configuration, ``clk`` and ``rst_n`` at the centre, status, command, hit.

Node-fetch bus
--------------

The bus has four register stages, in the west column, channel 1, channel 3 and the east column, with a repeater bank in channel 2. It runs on M6 over the north row, and every bit has the same stages and the same repeaters.

For a register-to-register stage at SS we have 1000 ps less 30 ps uncertainty, 91 ps clock-to-output (``SDFHx1``), 36 ps setup and 30 ps of skew between stage clocks, which leaves 813 ps. At the entry the pin is 450 ps late, so 1000 - 450 - 30 - 30 - 36 = 454 ps remain for the input buffer and wire to stage 1. At the exit, 1000 - 450 - 30 - 30 - 91 = 399 ps remain from stage 4 to the pin. The wire delay is an estimate of 50 to 60 ps per 100 um of buffered M6.

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - x (um)
     - length (um)
     - wire (ps)
     - budget (ps)
   * - entry
     - west edge
     - 0
     -
     -
     -
   * - 1
     - west column
     - 6.0
     - 6
     - under 10
     - 454
   * - 2
     - channel 1
     - 157.97
     - 152.0
     - 76 to 91
     - 813
   * - repeaters
     - channel 2
     - 309.94
     -
     -
     -
   * - 3
     - channel 3
     - 461.90
     - 303.9
     - 152 to 182
     - 813
   * - 4
     - east column
     - 613.87
     - 152.0
     - 76 to 91
     - 813
   * - exit
     - east edge
     - 619.87
     - 6
     - under 10
     - 399

The specification fixes the stage count at four, so every stage has several hundred picoseconds of slack. The stages stand in the columns and channels because the top can place no cell over a partition, which is also why the 304 um stage is split by a repeater bank rather than by even spacing. The slack is what lets every bit take the same stages and repeaters while the bus detours around the via-stack pads on M6.

Port budgets
------------

Partition ports
~~~~~~~~~~~~~~~

One set of budgets holds for every instance. Every partition input and output gets ``-max`` 650 ps and ``-min`` 20 ps, counted from the mean clock arrival at the registers. For setup at SS the period splits as follows:

.. list-table::
   :header-rows: 1

   * - part
     - ps
     - path
   * - partition side
     - 320
     - 1000 - 650 - 30, pin to register with setup, or clock to pin
   * - top side
     - 620
     - 650 less 30 of skew allowance, top register clock to pin, or pin to register with setup
   * - skew
     - 30
     - between the top's register and the partition's
   * - uncertainty
     - 30
     - setup uncertainty of the specification
   * - sum
     - 1000
     - one period

Each level passing its own side therefore passes the flat path. Both sides are registered, so the paths are short. A spine node register is at most about 65 um from its pin (a wire of about 40 ps after 91 ps clock-to-output), and a partition port register sits next to its pin.

At FF the ``-min`` of 20 ps splits the hold check the same way. The top guarantees that a partition input changes no earlier than 20 ps after the mean arrival. The fastest flop of the kit (SLVT at FF, light load) has a clock-to-output of about 22 ps, 21 ps with the 5% early derate, so a top register at the mean arrival meets it without a hold cell. One that lands early in the skew window needs the difference as delay, which the top's hold repair adds. On the partition side 20 ps plus the pin-to-register delay stand against the register's hold time (between -9 and +2 ps at FF in the kit's Liberty) and the 8 ps uncertainty. Outputs are budgeted the same way in the other direction. The partition guarantees that an output changes no earlier than 20 ps after the mean arrival (``set_output_delay -min -20``), which its output register meets by its clock-to-output alone, and the top's spine register holds the rest of its hold check. The two checks again add up to the flat one.

Top ports
~~~~~~~~~

The top's own ports take the specification's budgets, again from the mean arrival. A port register may sit up to 30 ps early in the port-skew window, so we count that against the path as well.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ns)
     - output delay (ns)
     - path left, in and out (ps)
   * - ``l1_*``
     - 0.55
     - 0.50
     - 390 and 440
   * - ``ray_*``, ``leaf_*``, ``hit_*``
     - 0.40
     - 0.40
     - 540 and 540
   * - ``nf_*``
     - 0.45
     - 0.45
     - 490 and 490
   * - ``apb_*``
     - 4.0
     - 4.0
     - 5,940 and 5,940 (10 ns period)

The path left is the period less the budget, 30 ps uncertainty and 30 ps skew. It includes setup for an input and clock-to-output for an output. The minimum budget of every top port is 0.

The port paths of the west and east columns are kept short by the structure of the top:

- The L1 request port has a two-entry stage of its own, ``u_l1_request_port``. ``l1_req_ready`` reaches only its pointers, its count and the handshake flop of ``L1_REQUESTS``. The fetch arbiter, which is placed further east, sees the stage only through the full flag decoded from that count, so its push into the stage and into the fill serializer depends on registers alone. The arbiter counts a request as outstanding from its grant, so the limit of four also covers requests that wait in the stage.
- The ready and valid outputs of each edge are forced low by a reset synchronizer of their own (``u_west_reset_sync``, ``u_east_reset_sync``), apart from the domain's ``u_main_reset_sync``. Synthesis must keep the three apart, because merged into one they would drive both edges from the spine centre.

Clocking
--------

``clk`` enters at the north edge over channel 2. Both levels build their register trees with the flow's tree builder, the top below a trunk of its own, from clusters of at most 20 sinks within 40 um, buffered with the kit's LVT buffers. The tree builder would give memories and partitions a tree of their own, which reached them well ahead of the registers, so their clock pins are taken off the clock before the tree is built and joined again after.

Clock gates
~~~~~~~~~~~

The tree builder treats a clock gate as a sink with a subtree of its own. It put two or three buffer levels under every gate, even one of eight flops, and then delayed the ungated registers by five buffers to match (run 10). The partition builds its tree with the gates clustered as plain sinks and changes it afterwards (the top's gates are described with its trunk below):

- A gate of at most 16 flops drives them itself, sized for their number (``ICGx1`` up to 4 flops, ``ICGx2`` up to 8, ``ICGx3`` up to 12, ``ICGx4`` up to 16).
- Every gate moves up the tree by one level for each level left below it, so that gated and ungated flops are equally deep.
- Gates that land on one net six or more at a time get copies of the net's driver, each placed among its gates.
- Clock buffers and gates whose output slew exceeds 55 ps at SS on placement estimates take the next size up, for the 60 ps limit at the typical corner.
- Clock cells are legalized once and then held, so that hold repair moves nothing of the tree.

Partition
~~~~~~~~~

Each memory's clock pin joins the nearest leaf that drives flip-flops. The scan chains are re-formed from whole clock leaves once the tree is built (``flow/scripts/scan_reorder.tcl``). The leaves are taken in order along the pin edge and cut into the 40 chains at leaf boundaries, each at most 250 flops. A shift hop inside a leaf shares the leaf's driver, so its hold is met by the flop's own clock-to-output, and only the hops between leaves need hold buffers.

The insertion target comes from the hold budget at the partition ports. With 5% OCV on both sides, a port's hold check carries about 5% of the tree that the launching and capturing registers do not share. The top drives each partition's ``clk`` pin from its column's tap (below), and the top's registers at that tap are balanced to the partition's registers, so the unshared tree is twice the partition's insertion. We allow the top one hold buffer of about 25 ps at SS on each port path, which bounds the unshared tree at 500 ps and the partition's mean insertion at 250 ps at SS.

Top
~~~

The top's clock is a trunk with six taps, and the tree builder builds only what lies below each tap.

- A buffer next to the clock pin and repeaters every 100 um (``BUFx24``) bring the clock down channel 2 to the spine centre.
- From there one line of repeaters runs along the spine to each tap: one at each partition column's centre, under the two ``clk`` pins, and one in each edge column. Delay buffers ahead of the nearer taps make up the shorter lines.
- A tap drives two buffers: one for its column's two partition ``clk`` pins and one for the root of the top's sinks. A sink over a partition column joins that column's tap, so the spine registers at a partition's ports share its clock down to the tap. Sinks in the channels and edge columns join the tap nearest to them in x. A clock gate counts at the centre of its registers and is moved there first, since placement leaves some gates far from their registers. The east edge tap stands over column 3, and by distance alone it took the spine registers east of x 643 um, which came up to 124 ps after the mean at SS in flat timing (run 21).
- The tree builder builds the tree below each tap's root and below every clock gate (``clock_tree_synthesis -clk_nets``), and the trunk is left as built.

The sink groups are then leveled in this order, each step on placement estimates at SS.

1. A gate or leaf whose registers come more than 30 ps after the mean takes its clock from a net further up its tap's tree.
2. Each tap's root gets delay buffers until its registers' mean meets the latest tap's.
3. Subtrees more than 30 ps ahead of the mean get delay buffers at their root, one for each 20 ps, and the port registers are held within 15 ps of the mean, the registers that capture input ports 22 ps ahead of it. Gates and leaves still more than 15 ps late move up once more.
4. Each tap's partition driver gets delay buffers ahead of it until the partition's registers, its view's insertion after the pin, meet the tap's registers plus a bias of 10 ps. A buffer is added only for each whole 20 ps that is missing, so the partitions never come late.

The targets of the sink groups are therefore one figure, the mean of the top's registers, which every tap's registers and every partition's registers meet. The stage writes each tap's figures to ``reports/4_cts_taps.rpt`` with the port registers' spread at each corner.

Timing reads the tree with the clock propagated before the parasitics are estimated. With the clock still ideal, the estimate leaves the tree's nets without wires, and run 10's tree then read 222 ps against 297 ps in extraction (311 ps with the wires).

``apb_clk`` enters at the north edge beside ``clk`` and reaches only the APB block in the spine centre. It is asynchronous to ``clk``, so the two trees are not balanced to each other. In ``shift`` mode both clocks run at 100 MHz through the same trees, so the functional skew carries over to a 10 ns period.

Power
-----

Grid
~~~~

- The partition has M1 rails under every row and M5 straps of 0.12 um, a VDD and VSS pair every 5.4 um. The M5 straps are its supply pins. Three straps of each net cross the bundle table, which stands 8.64 um above the south edge so that the straps feed it from both sides. The table's current enters at the middle of its M4 supply bars, so that middle lies between the VSS and VDD straps of one pair. With it 1.5 um of bar away, the bars carried most of the table's drop (1.16% in run 14, 0.82% once centred in run 15).
- The top has M8 straps of 1.6 um (horizontal), one of each net every 5.39 um, mirrored about the spine's centre so that both rows of partitions see the same sites in their own frame. Narrower straps of 0.64 um stand near the partition straps' middles. M9 straps of 2.0 um (vertical) come in VDD and VSS pairs every 7.68 um, and 184 bumps of 16 um feed them on a 30.7 um checkerboard.
- A via stack from M8 down to M5, a fixed array within the deck's cut spacings, stands at every crossing of an M8 strap with a partition strap of the same net, so each partition strap has 20 to 24 feed sites.
- Over the north row a band of M6, 5 to 27.5 um above the row's lower edge, is kept free of stacks for the node-fetch bus (257 bits on 281 M6 tracks). The bus pins, stages and repeaters stand in or beside it.
- The top's own M5 straps come in pairs every 5.4 um. The channels and edge columns take a second set halfway between, since under the bus band their straps are fed only from the stacks 27 um apart above and below it. Channel 3, whose halos left it one pair, read 20 to 21 mV there (run 21), of which about 14 mV lay on that pair's 27 um span. Over the spine between two partitions the second set is taken out again, where it would stand in front of the partitions' M5 pins.
- The partition's own drop analysis is fed only at the stack sites that every copy has (600 a net), so the M5 straps between them count in the partition's share.

Static drop
~~~~~~~~~~~

The IR runs use the typical corner, 0.7 V. The specification's 3% (21 mV) is split into 1% (7 mV) in the partition and 2% (14 mV) at the top, since the drops of the two levels add. Power is estimated as follows, and every figure rests on the abstract SRAM models, so all of them are estimates:

.. list-table::
   :header-rows: 1

   * - item
     - mW
     - basis
   * - partition macros
     - 12
     - 3 (256x128) + 2 + 2 (256x64) + 2 (256x32) + 1 + 1 (128x64) + 1 (64x28)
   * - partition logic
     - 7
     - 7,000 flops at about 1.25 fJ of clock energy a cycle, 70% clocked, and 21,000 cells at about 0.4 fJ a toggle, 15% activity
   * - partition
     - 19
     - 1.73 uA/um2 average
   * - top logic
     - 7
     - spine, bus and column registers and the long spine wires
   * - unit
     - 159
     - 8 x 19 + 7, 227 mA at 0.7 V

The hot spot of a partition is the 256x128 macro, 3 mW over 1,404 um2 (3.05 uA/um2). About seven VDD straps cross its 16.72 um width and run along its 84 um height, so each carries 4.29 mA / (7 x 84 um) = 7.3 uA/um. With the kit's M5 sheet resistance of 0.463 ohm per square, a strap of 0.12 um has 0.463 / 0.12 = 3.86 ohm/um, and a strap fed at both ends of a span ``P`` drops ``i r P^2 / 8`` at the middle:

.. list-table::
   :header-rows: 1

   * - stack pitch (um)
     - strap drop (mV)
     - share of 0.7 V
   * - 10.8
     - 0.41
     - 0.06%
   * - 21.6
     - 1.64
     - 0.23%
   * - 30
     - 3.16
     - 0.45%

We fix the pitch at 10.8 um. The rails under the cells add under 0.01 mV between straps, so the partition's drop stays under 0.1% against its share of 1%. At the top the M8 and M9 mesh (about 4.3 ohm per square each way) drops about 3.5 mV between bumps, an M8 strap between M9 straps over the hot spot 0.8 mV, and the via stack about 2.0 mV at 71 uA a site, about 6.3 mV in all, or 0.9% against the top's 2%. The sum of the two levels is checked against 3% by our own script after both IR runs.

The partitions' measured power was 51.8 mW each (run 10), 2.7 times the 19 mW above, and the first grid read 5.71% at the top (run 11). Most of it was the stretch of partition strap between the sign-off's current node at each strap's middle and the nearest stack. The grid above reads 1.75% on both nets in our own analysis of its PDN database with the sign-off's resistances and the measured power (run 14), and a one-dimensional estimate of the partition's straps on the new sites gives about 1.27% on VDD under the bus band. Both are estimates that have not yet been measured by the sign-off's checks. The sign-off's own analysis of the routed top of run 22, with the channels' second set of M5 straps and that power, reads 1.78% on both nets, worst at the partitions' current nodes, and the two levels add to 2.55% and 2.60%; these too rest on the abstract SRAM models and are estimates.

Budgets
-------

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - basis
   * - partition
     - 28,000 at ``LANES`` = 4
     - measured at the first synthesis, sign-off ceiling 56,000
   * - top
     - 14,000
     - sign-off ceiling 28,000
   * - unit
     - 238,000
     - 8 x 28,000 + 14,000, as placed

The partition's count includes its macro hold buffers. The macros need 50 ps of hold, and with 8 ps of uncertainty a macro input must change no earlier than 58 ps after the clock. A flop at FF gives 33 to 42 ps of clock-to-output, so each of the 510 macro inputs (138 on the 256x128, 2 x 74 on the 256x64, 42 on the 256x32, 2 x 73 on the 128x64 and 36 on the 64x28) needs 16 to 25 ps more. That is one or two ``HB1xp67`` (12 to 16 ps at FF), 510 to 1,020 cells a partition.

Lane count
~~~~~~~~~~

``LANES`` may be 3 to 6. The first synthesis runs at four lanes. If its cell count lies far from 28,000, we take the lane count whose count comes nearest to 28,000, using about 3,000 cells a lane (one FP32 multiplier and one adder) as the estimate, and redo the outline by the 52% rule above. The first synthesis gave 52,708 cells at four lanes, with about 5,800 cells a lane, so we set ``LANES`` to 3 (47,715 cells). A test then takes 11 cycles, the peak is 8/11 tests a cycle and ``FLUSH_IDLE`` resets to 8,800. The outline by the 52% rule is 159.84 x 129.33 um at that count, and the die 711.5 x 290.5 um (runs, records 01 and 03).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cycles a test
     - unit peak (tests a cycle)
     - ``FLUSH_IDLE`` reset
     - mean bundle the fill path needs for 90%
   * - 3
     - 11
     - 0.727
     - 8,800
     - 3.3 rays
   * - 4
     - 8
     - 1.000
     - 6,400
     - 4.5 rays
   * - 5
     - 7
     - 1.143
     - 5,600
     - 5.1 rays
   * - 6
     - 6
     - 1.333
     - 4,800
     - 6.0 rays

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells are at most 25% of the cells at each level, 7,000 in a partition and 3,500 at the top.

Scan
~~~~

Each chain holds at most 250 flops of one clock domain. The reset and crossing synchronizers are the only flops outside the chains.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - room (flops)
     - planned flops
     - ``scan_in`` and ``scan_out`` bits
   * - partition ``u_part<p>``
     - 40 (``PART_CHAINS``)
     - 10,000
     - about 7,000
     - 40p to 40p + 39
   * - top
     - 36 (``TOP_CHAINS``)
     - 9,000
     - 8,548 in the synthesis with a command queue for each partition
     - 320 to 355
   * - unit
     - 356 (``SCAN_CHAINS``)
     - 89,000
     -
     -

The top's ``apb_clk`` flops take chains of their own. The chain lengths after insertion are listed by our scan script.

Throughput
----------

At four lanes a partition completes one test every 8 cycles, so the unit peaks at one test a cycle. The sustained workload is ordinary traffic:

- Leaves hold about eight triangles, so a leaf is ceil(5 x 8 / 4) = 10 beats.
- The L1 answers after about 100 cycles.
- Each ray's references are interleaved with other rays', and partitions come in random order.
- ``FLUSH_IDLE`` is at its reset value of 6,400, each partition has eight command credits, and software flushes at the end of dispatch.
- Rays are coherent. Each takes two or three references from a window of about eight leaves that drifts through the scene, the references of a leaf are not arranged to fill whole bundles, and the traversal unit offers more rays than the 2,048 slots hold.

We write ``b`` for the mean number of rays in an issued bundle and ``R`` for the mean references of a ray. A bundle then brings 8b tests and keeps its partition busy for 64b cycles. A full bundle is 16 x 8 x 8 = 1,024 cycles. Each limit below gives the test rate that it allows, as a share of peak:

.. list-table::
   :header-rows: 1

   * - limit
     - capacity
     - bound
     - at b = 16, R = 1
     - 90% needs
   * - fill path
     - one leaf per 10 x 4 = 40 cycles for the whole unit
     - 8b / 40
     - 320%
     - b of 4.5 or more
   * - four L1 requests
     - 4 per 100 + 40 = 140 cycles
     - 8b x 4 / 140
     - 366%
     - b of 3.94 or more
   * - leaf port with end markers
     - one item a cycle, R + 2 items a ray (loads counted too)
     - 8R / (R + 2)
     - 267%
     - always met
   * - binning
     - one item in 3 cycles a partition, R + 1 items a ray
     - 64R / (3(R + 1))
     - 1,067%
     - always met
   * - command credits
     - 8 per round trip of up to 14 cycles, 0.57 commands a cycle a partition
     - 0.57 x 64R / (R + 2)
     - 1,219%
     - always met
   * - hit port
     - one record a cycle, at most R + 1 records a ray
     - 8R / (R + 1)
     - 400%
     - always met
   * - double-buffered staging
     - fetch of about 150 cycles, 270 behind three other fills
     - 64b / 270, at most 100%
     - 100%
     - b of 3.8 or more
   * - one partition's stall
     - 8 credits and 4 queue places hold its commands, then the leaf port stops for all
     - measured
     - -
     - a queue for each partition

Notes on the rows:

- Fill path. The multicast moves 64 bits a cycle, so each 256-bit beat takes four cycles and ``l1_rsp_ready`` is high in at most one cycle of four. The eight partitions share this path. A fetch that merges several partitions' bundles raises the bound, so 8b / 40 is the worst case.
- L1 requests. A request is outstanding for its latency and its ten beats, about 140 cycles. Four requests in 140 cycles allow a leaf every 35 cycles, a little more than the fill path's one every 40, so the fill path binds first.
- Leaf port. A ray brings R references and one end marker on the leaf port and one load on the ray port. The east column sorts them into a queue for each partition and sends one command a cycle, which we count as one item a cycle. Even at one reference a ray the port supplies 2.67 times the peak.
- Binning. A partition bins one reference or end marker every three cycles, so that each read follows the previous write. An issue adds four list reads, and even bundles of one ray leave 64R / (7R + 3) = 640% at R = 1. The ageing sweep takes 64 visits of 3 cycles in every 6,400 cycles, 3% of the binning slots. A parked reference takes a second operation when it bins, which leaves the bound far above 100%.
- Credits. Commands and credits are registered at every spine node they pass. The round trip is 8 cycles for the column beside the east column (east column register, spine node, partition port, queue, credit register, two registers in the node, credit counter) and 6 more for the far column, 14 in all. Eight credits then let a partition take 0.57 commands a cycle, 1.7 times its binning rate. The credits would limit below binning only with a round trip above 8 x 3 = 24 cycles.
- Stalled partition. A partition whose head reference finds no park group takes no command until a bundle leaves its issue queue, up to one bundle time (704 cycles at b = 8 and three lanes). With the commands of all partitions in one in-order stream, the first command for that partition then stopped the leaf port for all eight, and their work waited in partial bundles that issue only by ageing. On coherent traffic this gave 79.6 to 88.7% of peak with a mean bundle of about seven rays. The east column therefore keeps a queue of four commands for each partition and dispatches round robin among the queues whose partition has a credit, so the leaf port stops only when the command at its head finds its partition's queue full. A ray load enters its partition's queue as a marker behind the references accepted before it, and goes straight out when that queue is empty. The flush for each partition waits in the east column until the commands for that partition accepted before it have left the top, so a stalled partition holds back only its own flush. On the spine the flush then passes one register in its column's node for each node that a command to that column passes (four for column 0, one for column 3), so in every column it reaches the partition two cycles after the last of those commands.
- Staging. A fetch is requested as soon as a staging memory is free, which is when the previous bundle starts on the other one. It takes up to 7 cycles to reach the L1, 100 cycles of latency, 36 cycles for the last of ten beats and up to 10 cycles to the staging memory, about 150 in all, and up to 3 x 40 more behind other partitions' fills. The datapath waits only when a bundle lasts less than the fetch.

The queue depth was chosen on copies of the RTL in which only the east column's queue differs. Each ran the bench's ``workload`` run (4,000 rays on coherent traffic) with the bench's random sequences 1 to 13. Cells are those of the east column alone after ``synth -flatten``, in generic cells.

.. list-table::
   :header-rows: 1

   * - queue a partition
     - ``test_rate_pct``, lowest, median and highest
     - mean bundle, median
     - east column cells
   * - none (one in-order stream)
     - 79.57, 84.17, 88.71
     - 6.99
     - 992
   * - 2 commands
     - 91.89, 96.49, 98.67
     - 10.89
     - 3,001
   * - 4 commands (built)
     - 93.41, 96.81, 99.07
     - 10.99
     - 4,395
   * - 8 commands
     - 93.52, 95.60, 98.77
     - 11.04
     - 8,814

The queue only has to carry the leaf port past the few commands that arrive for a stalled partition while its issue queue drains, so eight places give nothing over four.

The fill path sets the binding figure, a mean bundle of at least 4.5 rays. The mean bundle can be read from the counters as ``TESTS / (8 x BUNDLES)``, so a run that misses 90% shows whether the bundles or another limit fell short.

Partial bundles come from ageing, from table conflicts and from the final flush, and all of them count in ``b``. In steady traffic the idle flush does not start, because every partition keeps receiving references.

The workload has three phases. While the first bundles form and their leaves are fetched, the datapaths wait (warm-up). Then the traversal unit keeps every partition's command queue supplied (steady state). After the last end marker the final flush issues the partial bundles and the deepest issue queue drains alone (drain). Warm-up and drain are set by the length of one bundle time and the issue-queue depth, not by the rate, and in a short simulation they would dominate. The figure is therefore the sustained rate of the steady state, as is usual for a throughput figure. The bench reads ``TESTS`` and ``CYCLES`` over APB every 2,000 cycles. The window opens at the first reading taken at least 4,000 cycles after the first accepted load, which covers the first fetch (about 100 cycles of L1 latency and 40 of fill) and one bundle time (16 x 8 x 11 = 1,408 cycles at three lanes) twice over, and closes at the last reading taken before the last end marker is accepted. ``FIGURE test_rate_pct`` is 100 x the ``TESTS`` increase over the ``CYCLES`` increase, divided by the peak rate ``8 / ceil(31/LANES)``. The limit is 90. The bench also prints ``FIGURE test_rate_whole_pct``, the rate from the first accepted load to the last final record, so the cost of warm-up and drain stays visible.

Verification
------------

The Python reference model computes every ray's final record bit-exactly from the rays and leaves, following the interface note's operation order and update rule. It generates the cases in ``tests/cases/`` and the expected records for every bench run.

The top-level testbench is self-checking and is written from the interface note. It drives ``rbu_top`` with every partition in place, checks each ray's records in any order against the model, and checks every partition's behaviour where it stands (``dut.u_part0`` and the other copies). Each run is selected by ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - the sustained workload above, ``FIGURE test_rate_pct``, and the activity for power
   * - ``random``
     - random traffic and back-pressure against the model, ``hit_ready`` held low while references wait, progress records
   * - ``bundles``
     - sixteen references to one leaf at full rate, full and partial bundles, a ray in bundles issued back to back
   * - ``flush``
     - ``COMMAND.flush`` with references on the spine, the idle flush, the ageing sweep with one lone reference, a saturated pending count, a flush while one partition waits at its head with older commands still in the top, after which another partition's partial bundle must be requested within 400 cycles, and in partitions 0, 4 and 1 a flush written while the partition's last reference is still in the top's queue for it, whose bundle must be requested within 1,000 cycles of the write
   * - ``errors``
     - every ``ERROR`` bit, dropped items leave no trace
   * - ``ordering``
     - loads, references and end markers back to back into a busy partition, a marker that arrives with the last test, loads against closest-hit updates
   * - ``geometry``
     - model-generated triangles behind the origin, at the maximum distance, ties, NaN, denormals and signed maximum distances
   * - ``apb``
     - every register, ``apb_slverr`` cases, the ``LEAF_BASE`` write rule, ``CONTROL.enable``, the counters
   * - ``nfbus``
     - exactly four cycles for every bit, isolated and back-to-back beats, a beat in the first cycle after each reset
   * - ``reset_main``
     - ``rst_n`` alone in mid-traffic at its minimum length, a transfer in the first cycle after it
   * - ``reset_apb``
     - ``apb_rst_n`` alone in mid-traffic, configuration copies kept
   * - ``reset_both``
     - both resets together and overlapping at their minimum lengths, from random start states and in every cycle of a crossing handshake

The sign-off command runs the same testbench on the RTL and on the netlists of both levels, gate-level runs from random start states included, and measures coverage and mutants.

Our own scripts cover what the sign-off command does not measure:

.. list-table::
   :header-rows: 1

   * - script
     - measures
   * - scan
     - chain lengths (250 at most) and the unscanned flops, which must be the synchronizers only, listed by name
   * - shift simulation
     - a pattern through every chain of the unit in ``shift`` mode
   * - four-state reset simulation
     - no control output of either level is unknown after reset, and a ray in partition 1 and in each of partitions 4 to 7 gets its L1 request and final record after a flush (Icarus)
   * - flat timing
     - setup and hold of all nine netlists with their parasitics in every mode and corner, and the four-cycle bus latency
   * - utilization
     - the partition at 52% of its frozen outline
   * - SLVT share
     - 25% at most at each level
   * - port skew
     - top port registers and partition registers within 30 ps of the mean arrival
   * - IR sum
     - the partition's and the top's static drop together at 3% at most

``make own-checks`` runs these after the sign-off run of both levels and reads each level's final netlist, database, extracted parasitics at SS and FF and sign-off report, with the flow's chain lists. Flat timing links ``rbu_top`` with the partition's netlist and one parasitics file for each instance. It adds the partition's 10% derate on the memories, which the top's SDC cannot name, and reads a run-time copy of the kit's sequential Liberty without the condition on the clock gate's arc, because OpenSTA stops the clock at a gate whose enable is tied high in ``shift`` mode. The bus check traces every bit through exactly four stages, in their order, and times the five segments. The port-skew check takes the mean of all ``clk`` flops in flat timing. ``make own-checks-bad`` shows every check failing on its bad input in ``tests/cases/``.
