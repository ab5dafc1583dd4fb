36 Partition again and the top's repair buffers piled at the partition edges
============================================================================

Run 35's build folders were not kept, so the partition is laid out again from synthesis on the RTL of commit 392186e, with ``make gds-part STAGE_THREADS=8 NUM_CORES=8`` (flow of commit 4d4f8c1 for the partition; no partition flow file has changed since). While it ran, the top's chain ran to its global-route stage in a trial, on provisional partition views, to try that stage. The session ended before the partition's ECO rounds had finished, so neither level has a new sign-off from this run.

Partition
---------

Synthesis gives 49,455 cells, 45,689 logic cells with buffers and ties aside, and 9,738 flops, as in runs 32 and 33. The partition's stages repeat run 33's figures so far:

::

    5_2_route  20,321, 2,528, 1,689, 73, 7, 6, 6, 0 violations (run 33: the same)
    5_3_eco    on 5_2_route: setup -39.1 ps, -745.1 ps in all; hold -0.6 ps (run 33: the same)

The detailed route took 104 minutes beside the trial below, against 49 minutes in run 33. The second to fourth ECO rounds, the final stage, the GDS, the views and the sign-off had not run when the session ended.

Top trial on provisional views
------------------------------

The views came from the partition's clock-tree database with placement parasitics, one corner a session, by a script outside the tree (``write_timing_model`` from the partition's view constraints, which set no driving cell; ``write_abstract_lef``; the mean clock insertion at SS, 231.8 ps). They stand in for the routed partition's views only to try the top's stages; the top's sign-off must read the final views. The top's stages from the floorplan ran with six threads on the RTL of 392186e, in a worktree and build folder of their own:

::

    3_place   setup after detailed placement -3.8 ps
    4_cts     setup -9.0 ps, -13.1 ps in all; hold -1.7 ps; 5,588 hold buffers
    5_1_grt   after the global route: setup -160.6 ps, -36,253.5 ps in all; hold -116.1 ps, -59,058.7 ps in all

The first global route, with pin access, took about 45 minutes beside the partition's route. It left no congestion report, so it ended with no overflow.

The global-route stage was tried with its repairs in the order of the stock flow: ``repair_design`` and the setup repair on the global route, which the resizer updates net by net as it edits, then the detailed placement alone inside ``global_route -start_incremental`` and ``-end_incremental``. The repair put in 715 buffers on 449 nets and resized 66 cells, and met setup on its own estimate (0.0 ps); hold stayed at -116.1 ps, which this stage leaves to the ECO rounds. The eviction moved 397 cells off the partitions. The detailed placement then moved cells by 0.5 um on average and by 165.0 um at most. The incremental route of the moved nets had not ended after about 90 minutes in its maze routing, and the session was stopped. Run 35's stage, with the repairs inside the incremental route, had spent 40 minutes there and ended at -1,371.2 ps of setup.

Why the placement moves cells so far
------------------------------------

A short diagnostic session on the trial's tree database, with placement parasitics in place of the global route, ran the same repair, eviction and detailed placement and listed every cell that the placement moved more than 20 um. Its repair put in 83 long-wire buffers on 79 nets, and the eviction moved 78 cells off the partitions. The detailed placement moved 116 cells by more than 20 um, up to 35.6 um, and the farthest were long-wire buffers that the eviction had stacked at one point, 681.3 to 681.9 um east and 130.9 um north, just over the north-east corner of ``u_part3``. Each drives a ``hit_data`` output on the die's east edge 5 to 26 um from its south end, from a driver at the east end of the spine. The repair puts such a buffer 150 um from the port, which is on the partition close to its north edge; the eviction moves it to the nearest point that a row covers, the same point for all of them, and the placement then spreads the pile through a dense part of the spine. With the global route's parasitics the repair buffers many more nets, and the moves reach 165 um.

The top's stage now reports the cells that its detailed placement moves more than 20 um. A second trial of the stock order on the same tree database (same global route and repair figures as the first) lists them on the global route's parasitics: 419 cells, the farthest:

::

    165.0 um  wire33120 (BUFx16f) from 690.0 8.1
    135.5 um  wire33118 (BUFx16f) from 697.9 47.0
    104.2 um  wire33095 (BUFx16f) from 692.8 74.2
     94.8 um  wire33088 (BUFx16f) from 690.4 81.3
     94.7 um  wire33084 (BUFx16f) from 692.3 83.2
     87.1 um  wire33082 (BUFx16f) from 691.5 89.9
     39.6 um  wire32927 (BUFx4f) from 681.4 130.9
     35.7 um  hold25103 (BUFx2, a tree-stage hold buffer) from 662.9 130.9
     35.3 um  _23940_ (INVx1) from 662.4 131.2

So the loss has two sources. Long-wire buffers that the repair puts in the east edge column, south of the spine beside ``u_part3``, were not moved by the eviction, since they lie on no partition, and the placement found no room for them there and carried them 87 to 165 um. And the buffers that the eviction stacks at the north edge of ``u_part3`` (x 662 and 676 to 681 um) push the tree stage's hold buffers and logic already placed there by about 35 um. That trial was stopped in its incremental route.

Both sources are placement groups. The legalizer keeps every cell outside a group out of the group's region, and the placement stage's region for ``u_east_reset_sync`` (seven cells) is the whole east edge column below the north row, 687.2 to 699.4 um east and 0 to 153.9 um north, where the rows below the spine held only 27.8 um2 of cells in 1,446.6 um2. The region of the east port clock gates (seven cells) covers the spine's east end from 663.2 to 687.2 um, where the eviction had put the stacked buffers. The global-route stage now releases the groups of the two edge synchronizers (the west one shares the L1 request stage's) and of the east port gates before its repair, once their cells are placed, and keeps the bus stages' groups. On placement parasitics, the diagnostic session with the groups released gives:

::

    groups kept       78 cells moved off the partitions; 116 cells moved over 20 um, at most 35.6 um
    groups released   78 cells moved off the partitions; no cell moved over 20 um, at most 3.6 um

A third trial of the stage with the groups released (commit a2a2674) was started on the trial's tree database and was stopped with the session.

Not done
--------

The global-route stage with the groups released, judged on the global route; a stage that gives a database to route from, and all of the top's later stages, sign-off, own checks and flat timing on the current RTL; the partition's last three ECO rounds, final stage, views and sign-off.
