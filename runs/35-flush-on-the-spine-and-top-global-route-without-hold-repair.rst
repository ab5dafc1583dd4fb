35 Flush on the spine and the top's global route without hold repair
=====================================================================

One RTL fault of the top mended before the layout, and the top laid out from synthesis on run 33's partition views with ``make gds-top STAGE_THREADS=12 NUM_CORES=12`` (RTL of commit eeacbfd) as far as its global-route stage. The run was stopped at the start of detailed routing, and its build folder was not kept.

Flush on the spine
------------------

With a flush for each partition (run 33) the east column releases a partition's flush once the commands for that partition accepted before it have left the top. On the spine the flush then passed one register in every node, while a command passes one register in each node from column 3 westward, four for column 0. So the flush reached partitions 0 and 4 a cycle ahead of the last command sent before it, the partition loaded its flush barrier without that command, and a reference among the last ones accepted before ``COMMAND.flush`` could bin after the walk and wait for the idle flush (its test finished 65,990 to 66,182 cycles after the write, with ``FLUSH_IDLE`` at 65,535).

Each spine node now delays the flush by ``4 - COLUMN`` registers, as many as a command to its column passes, so it reaches every partition two cycles after the last command sent before it (commit eeacbfd). The bench's ``flush`` run has a queued-flush case in partitions 0, 4 and 1, which writes the flush while the partition's last reference waits in the top's queue for it, and requires the reference's bundle to be requested within 1,000 cycles of the write:

::

    one flush register in every node      fails in partitions 0 and 4
    an east column that sends each flush
      at once                             fails in partition 0
    commit eeacbfd                        169, 368 and 270 cycles in partitions 0, 4 and 1

``signoff run signoff/rbu_top.toml --only lock,design,bench,mutants,coverage`` passes on eeacbfd (coverage 99.7% of lines and 99.4% of branches; mutants 28 of 30 and 15 of 20 in control, survivors 4, 28 and control 90, 96, 97, 99 and 108), and ``make fourstate`` passes. The partition netlist is unchanged. Its sign-off, run again on run 33's build folder at eeacbfd, gives ``SIGNOFF PASS rbu_part`` with 28 checks and run 33's figures.

Top to the clock tree
---------------------

Synthesis to the clock tree took 23 minutes. After the tree, at SS on placement parasitics: setup -11.8 ps, hold +0.5 ps with 5,207 hold buffers, 38,805 cells at 86.6% utilization. Port registers at SS lie from 522.5 to 576.7 ps against a mean of 545.7 ps (12 of them more than 30 ps from it), and from 324.2 to 372.6 ps against 348.3 at FF. The taps' registers lie at 539 to 552 ps and the partitions' registers at about 582 to 587 ps.

Global route
------------

The first start of the global-route stage (``flow/scripts/global_route.tcl``) read, on global-route parasitics at SS:

::

    After global route: setup worst -180.7 ps, total -34,884.6 ps; hold worst -151.6 ps, total -51,140.7 ps

Its ``repair_design`` put in 592 buffers on 396 nets (about 8 minutes), and its setup repair reached +0.104 ps (91 cells resized, 23 buffers, about 2 minutes). Its hold repair, with 1,820 endpoints to mend, had not finished its first pass after more than an hour. A stack taken from the session showed each hold buffer in the global router's update of dirty routes, which counts overflow over the whole grid (``RepairHold::makeHoldDelay``, ``EstimateParasitics::updateParasitics``, ``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::check2DEdgesUsage``); run 34's stage had shown the same. The start was stopped.

The top then took a global-route stage of its own (``flow/rbu_top/global_route.tcl``, commit 6658fe0): no hold repair, with the repairs made inside ``global_route -start_incremental`` and ``-end_incremental``, so that only the repaired nets are routed again. In the second start the incremental route took about 40 minutes in its maze routing, and the stage ended with:

::

    After repair: setup worst -1,371.2 ps, total -308,645.1 ps; hold worst -131.6 ps, total -38,819.3 ps

The detailed placement after the repair moved cells by 0.4 um on average and by 95.4 um at most, and the half-perimeter wire length rose from 863,655 to 882,075 um. So that stage, as committed at 6658fe0, gives a database that detailed routing cannot start from. A full global route of that database, to tell whether the incremental route or the repaired placement caused the loss, had not ended its maze routing after 23 minutes when the session stopped, against 10 to 12 minutes for the first global route of the tree's database.

Clock tree on placement estimates
---------------------------------

The tree stage balances the top's tree on ``set_wire_rc -clock -layer M5`` estimates. Probes on run 35's tree database with the global route's parasitics read the trunk and tap delays much longer than the tree stage did (tap 5's line segment 43.3 ps against 88.9 ps, its delay buffer 35.8 against 76.9 ps), so the skew on global-route parasitics is far larger than the tree stage's report shows. Leaf-queue and ray-buffer port registers lead the worst hold paths after the global route, behind the late east tap. A probe that read the route's guides back into a new session (``read_guides`` and ``estimate_parasitics -global_routing``) gave the clock trunk nets no wire, and its figures were discarded.

Not done
--------

Detailed routing and every later stage of the top; the diagnosis of the incremental route's loss.
