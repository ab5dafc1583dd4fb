34 Dispatch pick from registers and east port gates on the east tap
===================================================================

The top's layout on run 33's partition views, with ``make gds-top STAGE_THREADS=12 NUM_CORES=12`` in the build folder that holds run 33's partition. Twelve threads are pinned for every stage of this run, so that it repeats. Each start below began from the first stage whose inputs changed.

Dispatch path
-------------

The first start (RTL and flow of commit 543de32) read -170.3 ps setup after the clock tree, -6,181.8 ps in all, 49 endpoints, all of them ``u_spine_node3.cmd_out_data`` from ``u_main_regs.cfg_unit[3]`` or the ray buffer. The worst path at SS on placement parasitics had 917 ps of logic from ``u_east_column.ray_buffer[13]`` to the register: the unit check and the ray's own queue and credit (``ray_direct``), then the round-robin pick, whose candidates were masked by ``!ray_direct``, then the fan-out of the pick and the 8-to-1 multiplexer of the queue heads. The ray buffer was also clocked 225 ps after the capturing register (next section).

The pick is now formed from the queues and credits alone, and a direct ray overrides it at the outputs: the pops and ``last_pick`` take the pick only when no ray goes direct (``queue_go``). When a ray goes direct the old candidates were all zero, so the pick was idle, ``cmd_load`` was 1 and ``cmd_part`` the ray's; the new logic gives the same outputs and the same next state. Yosys proves it, comparing the east column of commit 543de32 with the new one on every matched signal and register (the three signals whose value changes, ``candidate``, ``pick_valid`` and ``pick_part``, are left out of the matching; the kit's clock-gate cell is replaced by an AND of the clock with the enable in both):

::

    read_slang icg_stub.sv rtl/common/rbu_pkg.sv rtl/common/rbu_clock_gate.sv rtl/top/rbu_fifo.sv gold.sv \
      rtl/top/rbu_east_column.sv --top rbu_east_column_gold --top rbu_east_column
    proc; setattr -mod -unset top *; flatten; opt_clean; memory -nomap; memory_map; opt_clean; async2sync
    equiv_make -blacklist blacklist.txt rbu_east_column_gold rbu_east_column equiv
    hierarchy -top equiv; equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert

    new east column:                     Found 5132 $equiv cells in equiv: Of those cells 5132 are proven and 0 are unproven.
    without !ray_direct in queue_go:     ERROR: Found 16 unproven $equiv cells in 'equiv_status -assert'.

On the new RTL (commit e6ca58c) ``signoff run signoff/rbu_top.toml --only lock,design,bench,mutants,coverage`` passes (bench 16 of 16, ``test_rate_pct`` 98.45 and 91.63 over the whole run as before, mutant survivors 4, 28, 90, 94, 96, 97, 99 and 108 as before), and ``make fourstate`` passes.

East port clock gates
---------------------

In the first start the ray gate and both leaf queue entry gates, which placement holds at the spine's east end, hung on column 3's register root. That buffer had been legalized 90 um west of its tap, 147 um from the gates; the ray gate's clock pin read 435.6 ps of slew and 144.8 ps of wire, and the ray buffer was clocked at 974.6 ps against a mean of about 665 ps. The tree stage now lets these gates join the tap nearest to them. In the second start (flow of commit 9850d2e) they still took column 3's tap, since the stage first moves every clock gate to the centre of its registers, and the ray buffer's centre (x 642.9 um) lies 0.8 um nearer column 3's tap than the east edge tap; the ray gate's clock pin read 176.5 ps of slew. From commit 301dd5b the three gates keep their place and join the east edge tap.

Figures after each stage's repair, at SS on placement parasitics, from the stage reports:

::

    start  commits            placement          tree setup                    tree hold
    1      543de32            -51.9 ps, -719.2   -170.3 ps, -6,181.8 in all    -1.2 ps, 10,813 hold buffers
    2      e6ca58c, 9850d2e   -15.9 ps, -29.7    -85.6 ps, -182.1 in all       +1.2 ps, 6,085 hold buffers
    3      301dd5b            (as start 2)       -41.5 ps, -154.5 in all       -0.5 ps, 9,113 hold buffers

In the third start the worst endpoints after the tree are ``hit_data[56]`` and ``hit_data[58]`` (-41.5 and -36.5 ps; the last wire to the pin has 330 ps of slew), one node-fetch input (-17.4 ps) and three ray inputs behind hold buffers (-16.0 ps). The dispatch into ``u_spine_node3.cmd_out_data`` is not among the ten worst. Port registers at SS lie from 623.0 to 712.8 ps against a mean of 682.5 ps.

Global route
------------

The third start's global-route stage (``flow/scripts/global_route.tcl``) read before its repair, on global-route parasitics at SS:

::

    After global route: setup worst -150.2 ps, total -62449.1 ps; hold worst -111.6 ps, total -49660.2 ps

Trial C2 of run 33 had read -426.4 ps and -123.5 ps there. The stage's setup repair met setup on its own estimate (worst +0.153 ps, from -150.179 ps at ``u_east_column.older_count[0][4]``, with 234 cells resized, 46 buffers and 2 clones), and its hold repair stopped after 13 buffers at its buffer ceiling (RSZ-0064) with -34.870 ps at ``u_nf_east.out_data[194]``, -1,702.5 ps in all, since the tree stage had put in 9,113. The hold left is for the ECO rounds, whose repair reads the detailed route. The stage then routes the repaired design again in full; its pin access took 1 min 51 s, and its first global route and repair between 1 h 40 min and 2 h 5 min, mostly on one thread (the log is written in blocks, so the two are not timed apart). That second global route had run for more than an hour and a half without a database when the run was stopped at the end of this session's time, so the chain starts again at this stage, from the tree stage's database.

Not yet done
------------

The rest of the top's chain (detailed route, the five ECO rounds with their cleanups, the bus band, the hop drivers, the LVT hold buffers, the scan-input buffers and the final stage), the GDS, the top's sign-off, the own checks and flat timing. The later stages were written against runs 29 to 31, and each is to be judged again on this route. A landing check from a clean clone with an empty HOME passed at commit 301dd5b (17 passed, 0 failed, 35 min), beside the global route.
