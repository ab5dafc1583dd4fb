31 Top scan input hold buffers
==============================

A stage after run 30's ``5_13_vt`` (``5_14_hold``, ``flow/scripts/scan_hold.tcl``, commit f77f1e7), then the final stage and GDS, on a copy of run 30's folder (scratch folder ``rbu_top_r31``, eight threads; it then took the place of ``build/rbu_top``, and run 30's top was kept aside).

Flat timing of run 30 missed hold at FF by 0.2 and 0.1 ps on two top scan inputs that go through one top buffer straight into a partition's scan input (``scan_in[152]`` into ``u_part3/scan_in[32]``, ``scan_in[96]`` into ``u_part2/scan_in[16]``), which the top's sign-off, on the partition's fast view, reads as met. The stage puts one ``BUFx2_ASAP7_75t_R`` ahead of each partition pin, beside the top buffer that drives it, with every other cell locked, and routes the nets that the insertions leave with every other wire kept:

::

    Port scan_in[152]: BUFx2_ASAP7_75t_R scan_hold_036551 ahead of u_part3/scan_in[32], beside wire21743
    Port scan_in[96]: BUFx2_ASAP7_75t_R scan_hold_136552 ahead of u_part2/scan_in[16], beside wire21634
    detailed placement: 1.9 um of displacement in all
    violations after each iteration: 15 0
    detailed route 37 minutes 41 seconds; 873,297 um of wire (run 30: 873,294)

Sign-off checks
---------------

The sign-off's timing, clock and electrical checks (``signoff run signoff/rbu_top.toml --only slack,clocks,electrical --out build/signoff_r31_timing -j 14``, 9 minutes, which is no sign-off): ``SIGNOFF PARTIAL rbu_top (not signed off): 3 passed``, with the figures of run 30: setup +4.9 ps at SS, hold +6.4 / +7.8 / +4.8 ps at SS / TT / FF, port registers within 45.7 ps, clock pins at most 54.9 ps at TT, no pin over the Liberty slew (worst 308.3 ps).

The whole sign-off (``--record -j 12``) was started beside the four flat-timing sessions and a clean-clone test run, and the kernel's out-of-memory killer stopped it (the sign-off's own process at 11 GB); it was run again alone (``signoff run signoff/rbu_top.toml --record -j 12``, 33 minutes):

::

    SIGNOFF PASS rbu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.004911 hold_slack_ns=0.004831 power_mw=435.91 wire_length_um=8.733e+05 cell_area_um2=6378.4

``runs/signoff.csv`` now holds this run's figures.

Own checks
----------

Flat timing and the bus check on that run's netlist and extraction and run 21's partition (``make -j 4 flat-timing bus-latency TOP_SIGNOFF=build/signoff_r31_timing FLAT_DIR=build/flat31 OWN_THREADS=2``):

::

    flat timing      func SS   setup +8.8 ps     hold +6.4 ps
                     func FF   setup +180.7 ps   hold +1.6 ps
                     shift SS  setup +207.1 ps   hold +6.4 ps
                     shift FF  setup +568.8 ps   hold +1.6 ps      PASS
    bus latency      PASS: 4 registers every bit; worst setup +21.1 ps at SS, worst hold +4.8 ps at FF

The two scan inputs are no longer among the 20 worst hold paths at FF; the worst is now ``scan_in[252]`` into ``u_part6`` (+1.6 ps). The ``flat_timing`` row leaves the pending list on these figures. The port-skew, SLVT, chain and summed-drop checks and ``make own-checks-bad`` read the whole sign-off's folder and were not run on this top.

What this run leaves
--------------------

- The own checks that read the whole sign-off's folder (port skew, SLVT, chains, summed drop, ``make own-checks-bad``) on this top.
- The own port-skew window stays open.
