23 Top edge synchronizers and a second ECO round
================================================

Run 22's top left setup, clock and bus-slew misses. This run reads their causes on run 22's routed database, changes the placement stage and the top's ECO chain at those causes, and runs the new second ECO round on run 22's first round (flow of commit 68db115, build folders ``rbu_top_r23`` and ``rbu_top_r23b``).

Causes read on run 22
---------------------

Read from run 22's final database and its sign-off reports, with STA sessions on its extraction.

- Outputs held low by the edge reset synchronizers (``l1_req_valid`` -130.6 ps at SS in sign-off; ``leaf_ready`` -107.5 ps and ``l1_rsp_ready`` -61.4 ps in the final stage's own extraction): all three synchronizers stood at x 347 to 354 um, y 165 to 168 um, beside ``rst_n``'s pin at x 350 um on the north edge. Synthesis builds each synchronizer's test-mode bypass (``sync_rst_n = test_mode ? rst_n : stage2``) as an ``AO21`` whose other two inputs, ``~test_mode`` and ``test_mode & rst_n``, come from one inverter and one ``NOR2`` that all the synchronizers share, and those gates sit next to ``rst_n``. The west synchronizer's ``AO21`` then drove ``l1_req_valid``'s gate at x 53 um through five ``BUFx6f`` wire buffers. Run 22's record gave the bus stages as the pull; they are not loads of the edge synchronizers, and that line was wrong.
- ``l1_req_ready`` into the L1 request stage (-59.3 ps at SS, 239 endpoints): the path carries two ``BUFx2`` hold buffers (``hold32009`` and ``hold31426``, about 84 ps at SS), which the global-route stage's hold repair had put in and which run 22's round did not take out. At FF the routed top gives that path 83.0 ps of hold slack and the register's own hold loop through ``hold31426`` 80.1 ps. The capture register's clock is not held early on purpose: the reference register's late arrival is 726.7 ps and the capture register's early arrival 642.6 ps, which is about 16 ps of skew and the 5% derate on both sides of about 680 ps of insertion.
- Clock pins over 60 ps at TT (31): the worst leaves were ``clock_early_84`` (a ``BUFx4`` delay buffer driving 21 registers at up to 91.0 ps at SS, after the round had moved late port registers onto it), ``clock_early_114`` (``BUFx12f``, 20 registers) and a far-sink buffer. On the routed top a clock pin reads nearly the same slew at TT as at SS (77.1 ps against 80.7 ps at ``u_spine_node2``'s read pointer), so the round's bound of 70 ps at SS let pins over 60 ps at TT through.
- Hold after the round (-16.3 ps at FF): the round's repair ended at +2.0 ps on the first route's extraction, and its full reroute moved every net.
- Bus slew (336 pins over the Liberty slew at SS): the hops do not keep to the band of M6 that the grid leaves free over the north row. Of each hop's 256 or 257 data nets, 168 to 248 have more than 5 um of wire in the spine, and 28.8 to 44.2 mm of each hop's 51.4 to 58.4 mm of wire lies there (``scripts/bus_route_share.py`` on run 22's final database; ``u_nf_west`` to ``u_nf_channel1``: 248 nets, 44.2 of 55.7 mm). ``bus_repeated_8717922`` runs 248 um for a 170 um hop, all of it in the spine on M2 to M7, and reads 537 ps of slew at SS at the repeater behind an ``INVx13``. The band itself carries no via stacks, and the global route already takes the spine (below).

Changes
-------

- Placement (``flow/rbu_top/place.tcl``, ``edge_synchronizer_cells`` in ``flow/scripts/place_procs.tcl``): the west synchronizer's flops, ties, stage inverter and bypass gate join the L1 request stage's group at the spine's west end, and the east synchronizer's have a region in the east edge column below the north row. A first version gave the east one the whole column, over the band where the east bus stage has its region, and the resize stage's legalizer stopped at a hop driver of ``u_nf_east`` (``DPL-0017``).
- ECO (``flow/scripts/rbu_top_eco.tcl``): ``move_edge_synchronizers`` moves a synchronizer that stands more than 40 um from the gates that its bypass gate feeds to their centre with that gate, takes out the buffers between them, and gives each of its flops the clock leaf of the same gating root within 40 um whose arrival lies nearest the mean at SS. On a database placed with the regions it leaves them where they are.
- ECO chain (``flow/stages.mk``): a second top round ``5_4_eco`` on the first round's extraction, also with every net routed globally again, and the final stage reads it.
- Clock leaves over 55 ps at SS take the next larger driver (70 ps before); the top's ECO repairs hold to 8 ps (2 ps before, ``eco_hold_margin``).

Tried and taken back: placement estimates under the extraction in the ECO session, so that the nets that a round makes are timed on estimated wire. On run 22's detailed route the timing read the same as with the extraction alone (setup -248.4 ps, hold -30.5 ps), and a bus net kept its extracted wire through ``repair_design`` and ``repair_timing``, but the round on run 22's first round then stopped at the start of its edits, after the clock leaves' upsizing, with ``[ERROR EST-0104] inconsistent parasitics state``.

Trial placement
---------------

Global placement (two threads) and the resize stage (one thread) with the regions, on run 22's grid (scratch folder ``rbu_top_p23``). The thread counts differ from run 22's eight, so the placements differ in detail.

::

    Edge reset synchronizer u_west_reset_sync: 7 cells with the L1 request stage
    Edge reset synchronizer u_east_reset_sync: 7 cells in the east edge column
    u_west_reset_sync.stage2 at (46.3, 152.3) um, bypass gate _30521_ at (46.7, 151.2) um
    u_east_reset_sync.stage2 at (687.3, 152.3) um, bypass gate _30523_ at (687.5, 152.0) um
    Setup after detailed placement: worst 52.0 ps, total 0.0 ps     (run 22: worst 1.9 ps)

The tree and global-route stages followed (below).

Second ECO round on run 22
--------------------------

The round ran with the stage's script and environment (``ECO_FULL_ROUTE=1 ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco``) on a copy of run 22's first round.

::

    After routing: setup worst -137.9 ps, total -2335.1 ps; hold worst -16.3 ps, total -650.2 ps
    Clock leaf drivers strengthened: 15
    Surplus hold buffers taken out: 123 on 98 of 146 paths that miss setup
    Clock sink buffers: 3
    Late port registers moved to another leaf: 7 of 8
    Edge synchronizer u_west_reset_sync: 7 cells and its bypass gate _30521_ moved 313.7 um to (59.3, 145.8), next to 2 gates; 5 buffers between them taken out
    Edge synchronizer u_east_reset_sync: 7 cells and its bypass gate _30523_ moved 349.3 um to (689.8, 154.0), next to 4 gates; 6 buffers between them taken out
    setup repair: -61.2 ps over 226 endpoints to +5.1 ps
    hold repair: 2,416 buffers, -34.3 ps to +8.0 ps (2,146 endpoints under the 8 ps margin)

The first try (fourteen threads, folder ``rbu_top_r23``) routed from the new guides 19,413, 4,913, 3,621, 516 and on to 6 violations at the 30th iteration, and stayed at 6 (five M3 metal-spacing markers and one M2 short) through the 48th. The 49th had run for over 40 minutes, three times as long as any before it, when the run was stopped, 3 hours 7 minutes after the round started; its database was not written. The same round then ran again on twelve threads in folder ``rbu_top_r23b``, and its edits and repair gave the same counts as above.

Trial tree on the trial placement
---------------------------------

The tree stage ran on the trial placement with eight threads (scratch folder ``rbu_top_p23``):

::

    Setup after clock tree: worst 8.4 ps, total 0.0 ps      (run 22: worst -7.9 ps, total -7.9 ps)
    Hold after clock tree: worst -0.3 ps, total -0.3 ps     (run 22: worst 0.1 ps)
    hold buffers of the tree stage: 5,077                   (run 22: 3,963)

The trial holds more hold buffers than run 22's tree stage; its placement ran on two threads, so the difference is not the regions' alone. The global-route stage then ran on it with eight threads:

::

    After global route: setup worst -79.9 ps, total -4290.8 ps; hold worst -64.5 ps, total -8219.2 ps
    After repair: setup worst -45.0 ps, total -481.3 ps; hold worst -56.2 ps, total -6720.0 ps
    (run 22 after repair: setup worst -189.9 ps, total -3866.9 ps; hold worst -11.1 ps, total -880.3 ps)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3 hold buffers.

Setup after repair is 145 ps better than run 22's, but hold repair stopped at the stage's buffer ceiling after three buffers, since the tree stage had put in 1,114 more than run 22's; which endpoints the setup and hold figures come from was not read. The trial is not carried further, and it shows that the regions do not stop the stages up to global route.

The bus corridor at global route
--------------------------------

Global route alone on run 22's tree-stage database, with the global-route stage's layers and adjustments, four threads, its guides written out (``scripts/bus_route_share.py --guides``, spine from 129.87 to 153.9 um):

::

    bus_repeated       nets  257, with >5 um in the spine  222, length 72191 um, in the spine 45422 um
    nf_channel1_data   nets  256, with >5 um in the spine  199, length 61353 um, in the spine 39956 um
    nf_channel3_data   nets  256, with >5 um in the spine  166, length 53808 um, in the spine 29553 um
    nf_west_data       nets  256, with >5 um in the spine  244, length 59622 um, in the spine 45589 um
    M6  resource 2865181  demand 397667  13.88%, no overflow after 13 extra iterations

The global router already sends the bits through the spine; the detailed route follows its guides. At x 263.7 um, over the middle of ``u_part5``, only 19 M6 guides cross the band, all of them bus bits, so the band is not full. Over a partition the band's gcells have M6 as their only horizontal layer (about nine tracks a gcell), and the spine's have M2, M4 and M6, so the router's congestion cost, which it takes against each edge's capacity, makes the band dear at a load that the spine carries cheaply. That reading is a hypothesis that the trials below were made to test. With ``-resistance_aware`` the guides are the same (222, 199, 166 and 244 nets in the spine). A trial that cut the spine's capacity over the whole row (M6 by 60%, M4 and M2 by 50%, from x 12 to 687 um) was still removing overflow at its 16th extra iteration when its 40-minute limit stopped it; the cut is too wide, and no guides came of it.

What this run leaves
--------------------

- No layout of run 23 was finished or signed off; run 22's sign-off and its figures in ``signoff/pending`` stand. The first round's detailed route got stuck at six markers for 19 iterations, and the second try was stopped in the second iteration of its detailed route.
- A full rebuild with the regions has not been routed: the trial reached the global-route stage only, on other thread counts than the recorded runs, and its hold stopped at the buffer ceiling.
- The bus corridor: the global router, not the detailed router, sends 166 to 244 of each hop's data nets through the spine, and ``-resistance_aware`` does not change that; cutting the spine's capacity along the whole row overflows it. Next, a narrower cut where the bus would enter the spine, or a wider band, judged at global route by the same count and by the spine's own overflow.
- The cause of the stuck markers (five M3 spacing, one M2 short) was not read, since the database was not written.
