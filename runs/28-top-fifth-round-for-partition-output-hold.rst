28 Top fifth round for hold at the partition outputs (trial)
============================================================

A fifth ECO round of the kind that keeps the unchanged wires, on run 26's fourth round after its cleanup, then the cleanup stage, the final stage, the GDS and the whole sign-off of the top (flow of commit 4cccdbe; build folder ``rbu_top_r28``, twelve threads). It was made for the one flat-timing miss of run 26 and is not the recorded top.

Cause and change
----------------

Flat timing of run 26 misses hold at FF by 4.8 ps on 24 of ``u_part1``'s hit-queue outputs into ``u_spine_node1``, where the top's sign-off reads them as met. The partition's fast view gives each output one clock-to-output, the late path's: 192 ps for ``hit_data[18]``, where the partition's own early path is 167.4 ps with the 5% derate (run 22). The round times the partition cells with an early cell derate of 0.87 (167.4 / 192) in its own session only (``eco_timing_edits`` in ``flow/scripts/rbu_top_eco.tcl``) and repairs hold to the same 8 ps margin.

::

    Partition cells timed with an early derate of 0.87 in 5_8_eco
    After routing: setup worst 6.3 ps, total 0.0 ps; hold worst -7.1 ps, total -130.2 ps
    Clock leaf drivers strengthened: 4
    Clock sink buffer on clock_sink_332014 for 10 pins (u_spine_node0's queue registers)
    Late port registers moved to another leaf: 2 of 2
    repair_timing: hold +8.0 ps, 180 hold buffers
    Nets unchanged by the round: 42945 of 43289; nets to route again: 162
    violations after each iteration: 1005 122 104 22 22 15 15 1 1 0

The round took 33 minutes (29 minutes of detailed route), 884,359 um of wire, and the cleanup stage passed it through. The final stage read setup +6.3 ps and hold -4.0 ps on its extraction.

Sign-off
--------

``signoff run signoff/rbu_top.toml --record -j 14``, beside the first minutes of run 29's round: slack fails on hold at FF, ``-0.004002 ns ... u_spine_node0.g_part_queue[0].u_queue.count[2] to u_spine_node0.g_part_queue[0].u_queue.count[1]/SI; 4 of 17676 endpoints miss``, in func and shift. The run ends ``SIGNOFF FAIL rbu_top (not signed off): 27 passed; failed: slack; open: electrical``: setup +1.8 ps at SS, hold +13.0 ps at SS and +11.5 ps at TT, port registers within 42.8 ps of the mean, clock pins at most 45.0 ps at TT, and electrical keeps its 41 pins. The four endpoints are scan inputs of registers behind the far-sink buffer that the round put on ``clock_sink_332014``: the capture clock arrives at 469.1 ps at FF and the launch at 368.5 ps, and the round's hold repair had read that new clock net with no wire. ``runs/signoff.csv`` keeps run 26's figures.

Flat timing was not run on this top.

What this run leaves
--------------------

- The clock edits are now made in the first four rounds only (``eco_clock_rounds``), and run 29 repeats the round with the clock kept as it is.
- The round and its cleanup stay trial stages outside the chain.
