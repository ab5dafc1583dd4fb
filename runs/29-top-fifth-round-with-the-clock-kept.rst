29 Top fifth round with the clock kept
======================================

Run 28's fifth round again on run 26's fourth round after its cleanup, now with the clock edits left out of it (``eco_clock_rounds``, flow of commit fb85ad4), then the cleanup stage and the final stage (build folder ``rbu_top_r29``, twelve threads, which then took the place of ``build/rbu_top``; run 28's top kept aside). Its final stage first read the fourth round's cleanup, because the chain still ended there, and was made again once the chain took the fifth round (commit of this record's run row).

::

    Partition cells timed with an early derate of 0.87 in 5_8_eco
    After routing: setup worst 6.3 ps, total 0.0 ps; hold worst -7.1 ps, total -130.2 ps
    Clock leaf drivers strengthened: 0
    Clock kept as it is in 5_8_eco
    repair_timing: hold +8.0 ps, 174 hold buffers
    Nets unchanged by the round: 42962 of 43282
    violations after each iteration: 916 101 93 43 43 2 2 1 1 0

The round took 49 minutes (43 minutes of detailed route, beside the end of run 28's sign-off), 884,337 um of wire, and the cleanup stage passed it through. The final stage reads setup +6.3 ps and hold +7.3 ps on its extraction (run 26: +6.3 and +3.2 ps), with 41,270 cells besides the taps.

Sign-off checks
---------------

There was no time left in the session for the whole sign-off of this top. Only the sign-off's timing, clock and electrical checks were run (``signoff run signoff/rbu_top.toml --only slack,clocks,electrical --out build/signoff_r29_timing -j 14``, 7 minutes, which is no sign-off): ``SIGNOFF PARTIAL rbu_top (not signed off): 2 passed; open: electrical``.

::

                                  run 26 (whole sign-off)   run 29 (three checks)
    setup, func SS                +3.1 ps                   +2.1 ps
    hold, SS / TT / FF            +7.9 / +11.4 / +3.2 ps    +13.0 / +11.5 / +7.3 ps
    port registers, 50 ps         42.9 ps at SS             42.9 ps at SS
    clock pins at TT, 60 ps       54.9 ps                   54.9 ps
    pins over the Liberty slew    41 at SS                  41 at SS (37 at TT, 36 at FF)

Own checks
----------

Flat timing, the bus check and the port-skew check on that run's netlist and extraction and run 21's partition (``make flat-timing bus-latency port-skew TOP_SIGNOFF=build/signoff_r29_timing FLAT_DIR=build/flat29 OWN_THREADS=3``, four sessions side by side):

::

    flat timing      func SS   setup +8.8 ps     hold +13.0 ps
                     func FF   setup +182.1 ps   hold +0.4 ps
                     shift SS  setup +204.5 ps   hold +13.0 ps
                     shift FF  setup +566.6 ps   hold +0.4 ps      PASS
    bus latency      PASS: 4 registers every bit; worst setup +16.8 ps at SS, worst hold +8.2 ps at FF
    port skew        FAIL: 2,121 register checks at SS and 1,365 at FF outside 30 ps; top side of the partition
                     ports -47.0 to +80.1 ps at SS

The derate clears the 24 partition-output endpoints of run 26 (-4.8 ps), with 0.4 ps to spare at FF. The SLVT, chain, utilization and summed-drop checks and ``make own-checks-bad`` read the whole sign-off's folder and were not run on this top.

Whole sign-off
--------------

In the next session the top was streamed to GDS (``do-gds``, 15 s) and signed off whole with its figures recorded (``signoff run signoff/rbu_top.toml --record -j 14``, 38 minutes, most of it DRC):

::

    SIGNOFF OPEN rbu_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    electrical   slew/func/SS: 41 pins over; worst bus_repeater_2717863/A 1.058 ns (at most 0.32)
    figures      setup_slack_ns=0.002078 hold_slack_ns=0.007292 power_mw=435.36 wire_length_um=8.8434e+05 cell_area_um2=6378.3

Every class but electrical passes, the slack and clock classes among them; DRC, LVS, routing, IR (VDD 1.78%, VSS 1.78%, an estimate on the abstract memory models), gatesim, rtl, equivalence, crossings, macros and levels pass as on run 26. ``runs/signoff.csv`` now holds this run's figures.

The own checks on that sign-off's folder (``make -j 2 flat-timing bus-latency port-skew OWN_THREADS=3``, then ``make own-checks OWN_THREADS=4``) give the figures above again: flat timing PASS in every mode and corner, bus latency PASS, port skew FAIL (3,486 register checks outside 30 ps over SS and FF); SLVT 3.90% at the top and 6.41% in the partition, chains at most 250 (top 232), the summed drop 2.55% on VDD and 2.60% on VSS (at most 3%) pass. ``make own-checks-bad`` on the same data then saw every own check fail on its bad input (``every bad case caught``, 14 minutes).

What this run leaves
--------------------

- Electrical (the bus slew) and the own port-skew window stay open.
