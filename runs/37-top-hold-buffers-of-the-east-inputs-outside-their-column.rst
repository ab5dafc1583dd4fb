37 Top: the tree stage's hold buffers of the east inputs outside their column
=============================================================================

The build folders of run 36 were not kept, so the partition is laid out again from synthesis on the RTL of commit 0732aa1, with ``make gds-part part-views STAGE_THREADS=8 NUM_CORES=8`` (flow of commit 4d4f8c1 for the partition; no partition flow file has changed since). Beside it, the top's chain ran from synthesis to its global-route stage in a trial on provisional partition views, six threads, in a worktree and build folder of its own, first with the global-route stage of commit c06314e (the stage of a2a2674 with its comments rewritten) and then with the groups released one stage earlier (commit f5813fb). The session ended before the partition's ECO rounds had finished, so neither level has a new sign-off from this run.

Partition
---------

Synthesis gives 49,455 cells, as in runs 32, 33 and 36. The detailed route went 20,321, 2,528, 1,689, 73, 7, 6, 6 and 0 violations, and the first ECO round's repair reads setup -39.1 ps (-745.1 ps in all) and hold -0.6 ps on the route's extraction, the same as runs 33 and 36. The route took 122 minutes beside the top's trial (run 33: 49 minutes alone). The first ECO round was still running when this record was written; its later rounds, the final stage, the GDS, the views and the sign-off had not run. The partition's sign-off stays run 33's ``SIGNOFF PASS``, on the same netlist.

Top trial on provisional views
------------------------------

The views came from the partition's tree database on placement parasitics, one corner a session, by a script outside the tree (``write_timing_model`` from the partition's view constraints, ``write_abstract_lef``, and the clock insertion report: mean insertion 261.0 ps at SS and 172.6 ps at FF). They stand in for the routed partition's views only to try the top's stages; the top's sign-off must read the final views. The top's stages ran from synthesis on the RTL of 0732aa1:

::

    3_place   setup after detailed placement -3.8 ps
    4_cts     setup -16.2 ps, -21.1 ps in all; hold -1.7 ps; 5,427 hold buffers
    5_1_grt   after the global route: setup -212.9 ps, -104,583.5 ps in all; hold -147.4 ps, -40,307.8 ps in all; no overflow

With the groups released at the start of the stage's repair (c06314e), the repair put in 759 buffers on 469 nets and resized 90 cells, the eviction moved 423 cells off the partitions, and the setup repair (29 buffers, 77 cells resized, 3 cloned) read +0.5 ps before legalization. The detailed placement then moved cells by 0.1 um on average and by 14.9 um at most, and no cell more than 20 um (run 36's trial with the groups kept: 419 cells, up to 165 um). The incremental route ended after about 30 minutes, with no overflow, and the stage wrote its database, the first of the top on the current RTL that a detailed route could start from; the whole stage took 1 hour 44 minutes. On that route it reads:

::

    5_1_grt   after the repair: setup -487.1 ps, -71,790.4 ps in all; hold -147.8 ps, -34,754.5 ps in all

Of the 658 endpoints under -50 ps of setup, 637 are in ``u_east_column``. The worst runs from ``leaf_data[11]``, whose pin is on the east edge at 698.9, 46.7 um, to a leaf queue register at 659.6, 133.4 um, through the tree stage's hold buffer ``hold25054``, which stands at 689.0, 184.1 um, in the north row's part of the east edge column. The net from the pin to that buffer has 91 fF and its global route is 628 um long: up the column to the die's north edge, west to 623 um, down on M7 to the south edge and back east and north to the pin. The port's driving cell takes 523.6 ps over it, and the path misses by 487.1 ps. On the same database 211 of the 283 input pins on the east edge have a load more than 60 um away from the pin, and the longest net's guides measure 662 um.

The cause is the one that run 36 found for the global-route stage's repair, one stage earlier. The placement groups of the edge reset synchronizers, the east port clock gates and the L1 request stage were kept through the resize and tree stages, and the legalizer keeps every cell outside a group out of its region. The east synchronizer's region is the whole east edge column below the north row, where the pins of the east inputs are, so the tree stage's hold buffers on those inputs could not stand next to their pins and were legalized into the north row's part of the column, taking the nets from the pins with them past the spine. The stage's repair read +0.5 ps on the global route as the resizer kept it, and the incremental route of the nets that the repair and the placement had changed then gave -487.1 ps; which nets it lengthened, and by how much, was not traced, so the detours are known only from the final route of the worst nets above.

The detailed route was started on that database and stopped after 20 minutes (3,703 violations at a fifth of its first pass), since its setup was far from met.

Groups released before the resize stage
---------------------------------------

Commit f5813fb releases the three groups at the start of the resize stage, before anything is legalized: global placement has put their cells in their regions by then, and the resize stage's detailed placement keeps them near those places. The global-route stage no longer touches them. The trial's chain ran again from the resize stage on the same global placement:

::

    3_place   setup after detailed placement -3.8 ps (as before)
    4_cts     setup +2.9 ps; hold +0.8 ps; 5,716 hold buffers (first trial: -16.2 ps, -1.7 ps, 5,427)

On the tree database, 101 of the 283 input pins on the east edge have a load more than 60 um from the pin, against 211 on the first trial's global-route database. The global-route stage (31 minutes in all, against 1 hour 44 minutes for the first form) reads:

::

    5_1_grt   after the global route: setup -33.9 ps, -193.8 ps in all; hold -36.5 ps, -3,709.1 ps in all
              (first form: -212.9 ps, -104,583.5 ps; -147.4 ps, -40,307.8 ps)
              repair: 241 buffers on 183 nets, then 2 more in the setup repair; 0.0 ps before legalization
              detailed placement: at most 9.2 um, no cell over 20 um
              after the repair: setup -31.6 ps, -395.4 ps in all; hold -38.5 ps, -4,118.1 ps in all

The first global route left 12 gcells over their capacity by one track each, all on the spine's south edge over the north-east corner of ``u_part2`` (507.3 to 515.3 um east, 129.4 um north, and one at 503.3, 134.5 um), and the stage went on with that congestion; the incremental route after the repair wrote no congestion report. As in the first form, the repair's 0.0 ps before legalization becomes a miss after the incremental route, here -31.6 ps. A session on the stage's database (global-route parasitics, SS) reads the worst paths: the six worst are the reset input's paths under its 1,000 ps maximum delay, from ``rst_n`` through the test-mode reset gate and about ten buffers to queue registers of ``u_spine_node0`` (-31.6 ps), and on ``clk`` the worst start at the leaf queue's read pointer in ``u_east_column`` (-25.1 ps). No endpoint is under -50 ps (first form: 658). Hold is left to the ECO rounds, as the stage intends.

The detailed route was started on that database, six threads, with the partition's ECO round beside it. Its first pass had 3,813 violations at a fifth of the die after 17 minutes and 7,745 at two fifths after 37 minutes (the first form's route: 3,703 at a fifth after 20 minutes), and the session ended before that pass did, so the route has no figure of its own.

Not done
--------

The repair of the reset input's paths and the leaf queue's read pointer, and the 12 overflowed gcells at the spine over ``u_part2``; the detailed route, the five ECO rounds and every later stage of the top, its sign-off, the own checks and flat timing on the current RTL; the partition's last three ECO rounds, final stage, views and sign-off of this run.
