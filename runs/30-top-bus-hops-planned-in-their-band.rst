30 Top bus hops planned in their band
=====================================

Three new stages after the fifth round's cleanup, on run 29's top: the bus hops routed again together in their band (``5_10_bus``, ``flow/scripts/bus_band.tcl`` with ``scripts/band_guides.py``) and its cleanup (``5_11_clean``), the hops' drivers in their SLVT flavor (``5_12_drive``, ``flow/scripts/bus_drivers.tcl``), and the hold buffers of register inputs short of setup in their LVT flavor (``5_13_vt``, ``flow/scripts/setup_vt.tcl``), then the final stage (flow of commit e870419 and this record's commit; scratch folder ``rbu_top_r30``, a copy of run 29's folder, eight threads for the routing stages; it then took the place of ``build/rbu_top``, and run 29's top was kept aside).

Cause
-----

Read from run 29's routed DEF (every hop net's wires by layer, and every M6 shape in the band):

::

    hop (prefix)        two-pin nets   > 50 um on M2 to M5   > 100 um
    nf_west_data        256            25                    23
    bus_repeated        257            22                    15
    nf_channel1_data    256            30                    27
    nf_channel3_data    256             8                     7

    M6 in the band (y 158.9 to 181.4 um) over the four north partitions:
      hop nets 133,588 um (209 tracks' worth a partition, of 351), other nets 179 um;
      no grid shape on M6 in the band

The band has room for every hop (257 nets on 351 tracks over each partition), and nothing else stands in it. The slow nets leave it because the global router gives them other ways: in the first start below, with every hop wire taken out and the band empty, the global router still sent most hop nets' guides down a channel on M3 and along the spine on M2 and M4 (only 242 of the 1,143 long M6 guide boxes lay in the band). ``bus_repeated_2717862`` (1,058 ps at SS in runs 26 and 29) climbs channel 1 on M3 from y 161.8 to the die's north edge (283.5), runs 159 um east on M4 in the 1 um strip above the partition and comes down channel 2 on M3.

The stage
---------

The wires of all 1,025 two-pin hop nets (four hops of 256 data nets and the repeated valid) are taken out; every other wire stays, and the three three-pin valid nets keep theirs. Within each hop the nets are sorted by the mean height of their pins and spread over the band's 39 whole gcell rows in that order, at most 7 a row. Each net gets one path of gcell-wide boxes in the global router's own style: its pin boxes on M1 to M3 and an M3 column from the pin's row to its own; from the driver an M4 run through its gap to the last gcell before the partition, a climb through M5 to M6 there, M6 along its row over the partition to the load's column, and a drop through M5 and M4 to the load's M3 column. In a gap the hop leaving it runs on M4 and the hop arriving on M6, so they do not share a layer there. These guides replace the global router's for the planned nets in the database; the file is kept for the cleanup.

Starts
------

::

    start  guides                                                      first iteration
    1      pin column on M2 to M7 from pin row to net row, trunk on    42,836 at 10%; stopped
           M6 from pin to pin, read with read_guides for every net
    2      the same boxes set in the database for the planned nets     42,836 at 10%, the same count; stopped
           only
    3      one path in the global router's style (above)               1,310, then 90, 39 and 2 after iterations 1 to 3;
                                                                       DRT-1231 in the fourth
    4      as 3, detailed route ended after its third iteration        see below

The first two starts gave the same count, so reading guides from a file was not the cause; the column boxes on every layer, horizontal layers among them, and both hops of a gap on M6 were. For comparison, run 29's fifth round, which kept its wires on the global router's guides, ended its first iteration at 916. The third start stopped in its fourth iteration on ``u_nf_channel1.out_data[68]$_DFF_P_/SE`` (a pin without access point): the router computes access points only for the pins of the nets that it routes, and the scan-enable net there kept its wire until a repair tile took it up. The stage now ends its detailed route after the third iteration, and the cleanup stage routes the nets that the markers name again with their pins' access points.

The fourth start set up and routed as the third (1,310, 90, 39 and 2 violations), ended after its third iteration and wrote its database (37 minutes 41 seconds of detailed route on eight threads, 873,402 um of wire, run 29: 884,337). Its two markers were M2 ``Recheck`` markers on ``net21804`` in channel 1; the cleanup stage routed that net again on the stage's guides (8, then 0 violations; 35 minutes, nearly all of it the router's two passes over the whole die).

Slew and hold on the stage's extraction
---------------------------------------

This extraction gives the sign-off's slews (run 29's worst, 1,058.34 ps, reads the same in both). Worst and median slew at the hop loads at SS, and the worst hold at FF into each stage:

::

                       drivers          worst     10th      median
    nf_west_data       INVx8 (RVT)      324.7 ps  298.5 ps  258.7 ps
    bus_repeated       INVx13 (RVT)     304.5     279.8     247.2
    nf_channel1_data   BUFx24 (LVT)     266.3     242.7     218.4
    nf_channel3_data   INVx8 (RVT)      286.1     273.2     249.5
    with the west column's, channel 1's and channel 3's drivers in SLVT (5_12_drive):
    nf_west_data       INVx8 (SLVT)     308.3     282.4     243.1
    bus_repeated       INVx13 (SLVT)    294.1     269.6     239.1
    nf_channel3_data   INVx8 (SLVT)     269.8     256.3     234.4

    hold at FF into        5_9_clean (run 29)   5_12_drive
    u_nf_channel1          +8.18 ps             +5.65 ps
    u_nf_channel3          +69.42               +86.87
    u_nf_east              +8.91                +4.83

Every hop is now in the band, and with the planned routes alone one load was still over the limit (324.7 ps). The hop's slew is mostly its 170 um of M6, so the drivers' faster flavor (the same cells, every bit alike, no wire changed) takes about 16 ps off the worst. The hold into ``u_nf_channel1`` and ``u_nf_east`` falls by 3 to 4 ps with it and stays met.

Setup at the L1 response inputs
-------------------------------

The sign-off's timing checks on the final stage after ``5_12_drive`` (``--only slack,clocks,electrical``): electrical passed in every item (the pending row then had nothing under it), and setup failed at SS by 1.8 ps on ten L1 response inputs into ``u_fill_serializer`` (``l1_rsp_data[70]`` to ``beat[70]``, 8.6 ps in all). The path's input delay counts from a spine register's clock on column tap 1 and the capture register sits on tap 0; with the hop wires gone from the west column and the spine, tap 0's clock nets lost coupling (``clock_tap0_registers`` 2.93 to 2.69 fF), and the capture clock came 7.3 ps earlier against 3.4 ps at the reference (run 29: +2.1 ps). Each of those inputs runs through six to nine hold buffers and keeps 42 ps or more of hold at FF. ``5_13_vt`` gave one hold buffer on each of the 72 register inputs under 8 ps of setup in its session at SS the LVT flavor (72 buffers, each input +7.2 to +15.1 ps, hold at FF still 46.7 ps or more); the session then read +8.09 ps of setup and +4.83 ps of hold at its worst.

Sign-off
--------

The sign-off's timing checks on the final stage after ``5_13_vt`` (``signoff run signoff/rbu_top.toml --only slack,clocks,electrical --out build/signoff_r30_timing -j 14``, 8 minutes):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    slew/func/SS    0 pins over; worst u_nf_channel1.out_data[215]$_DFF_P_/D 0.3083 ns (at most 0.32)   run 29: 41 pins, 1.058 ns
    setup/func/SS   +4.911 ps, l1_rsp_data[23] to u_fill_serializer.beat[23]                          run 29: +2.1 ps
    hold/func/FF    +4.831 ps, u_nf_channel3.out_data[138] to u_nf_east.out_data[138]                  run 29: +7.3 ps
    port skew       45.7 ps at SS (at most 50), clock pins at most 54.9 ps at TT (60)

The whole sign-off, after GDS (``do-gds``), with the ``rbu_top:electrical`` row taken out of ``signoff/pending`` (``signoff run signoff/rbu_top.toml --record -j 14``, 38 minutes, DRC 30 of them):

::

    SIGNOFF PASS rbu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.004911 hold_slack_ns=0.004831 power_mw=435.91 wire_length_um=8.7329e+05 cell_area_um2=6378.3
    ir   drop/VDD 1.7827 % (at most 2), drop/VSS 1.784 % (at most 2)        estimates on the abstract memory models
    drc  deck: 258 rules; gds/wires and gds/cells 0
    lvs  0 shorts, 0 of 43284 nets open

This is the first top of the project to pass its whole sign-off; with run 21's partition (``SIGNOFF PASS rbu_part``) both levels now pass. ``runs/signoff.csv`` holds this run's figures. The layout picture ``doc/images/rbu_top_route.png`` is this run's final stage's, scaled to 1,800 pixels wide: the bus is the solid band of M6 over the north row.

Own checks
----------

On the whole sign-off's folder and run 21's partition (``make -j 2 flat-timing bus-latency port-skew OWN_THREADS=3``, then ``make own-checks OWN_THREADS=4``):

::

    flat timing      func SS   setup +8.8 ps     hold +6.4 ps
                     func FF   setup +180.7 ps   hold -0.2 ps (2 endpoints, TNS -0.2 ps)
                     shift SS  setup +207.1 ps   hold +6.4 ps
                     shift FF  setup +568.8 ps   hold -0.2 ps (the same 2)                FAIL
    bus latency      PASS: 4 registers every bit; worst setup +21.1 ps at SS, worst hold +4.8 ps at FF
    port skew        FAIL: 2,102 register checks at SS and 1,324 at FF outside 30 ps
    SLVT share       PASS: top 2,377 of 41,270 cells, 5.76% (run 29: 3.90%); partition 6.41%
    chains           PASS: top 32 chains, longest 232; partition 40, longest 250
    summed drop      PASS: VDD 2.552%, VSS 2.601% (at most 3%)

The two flat hold misses at FF are top scan inputs that go straight into a partition's scan input: ``scan_in[152]`` into ``u_part3/u_cmd_queue.g_entry[3].entry[18]`` (-0.2 ps) and ``scan_in[96]`` into ``u_part2/u_ray_state.g_slot[6].state[3]`` (-0.1 ps). In run 29 the same two were the worst at FF and met by 0.4 and 1.3 ps; the top's sign-off, on the partition's fast view, reads them as met. The ``flat_timing`` row is back in the pending list. ``make own-checks-bad`` on the same data then saw every own check fail on its bad input (``every bad case caught``).

What this run leaves
--------------------

- Flat hold at FF on the two scan inputs (-0.2 ps), and the own port-skew window, stay open.
- The setup stage's target counts on its session reading the L1 response inputs 3.2 ps better than the sign-off does; the difference is not explained.
