25 Top second ECO round on merged bus guides
============================================

The top's second ECO round again on run 22's first round, now with the bus hops on the 3D global router's guides and every other net on the 2D router's, and with the detailed route ending at the 35th iteration at the latest; then the cleanup stage, the final stage, the GDS merged with run 21's partition, the whole sign-off of the top and the own checks (flow of commit 4eeb3f8; build folder ``rbu_top_r23``, which then took the place of ``build/rbu_top``; run 22's top kept aside).

First start
-----------

The round was first started at the same time as the settings that give it the merged guides were written. It wrote no guide file and printed no merge line, so it took the 2D router's guides for every net, and it was stopped after 27 minutes, at the start of its detailed route. Why that start skipped the branch was not found: the files as they stand take it (a session that sources the same settings reads ``eco_bus_3d_guides`` as ``5_4_eco``). A round now prints which guides its nets take, and the second start printed ``Bus hops of 5_4_eco take the 3D router's guides``.

Second round
------------

The round ran with the stage's script and environment (``ECO_FULL_ROUTE=1 ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco``) on twelve threads. Its edits and repair gave the same counts as in runs 23 and 24: 15 clock leaves strengthened, 123 surplus hold buffers taken out on 98 of the 146 paths that missed setup, 7 of 8 late port registers moved to another leaf, both edge synchronizers moved (313.7 and 349.3 um), setup repaired to +5.1 ps (134 buffers removed, 291 cells resized) and hold to +8.0 ps with 2,416 hold buffers, all before the reroute. The merged guides, counted on the merged file:

::

    merge_guides: 1028 of 42564 nets from build/rbu_top_r23/5_4_eco_3d.guide
    bus_repeated       nets  257, with >5 um in the spine   15, length 52279 um, in the spine 2930 um
    nf_channel1_data   nets  256, with >5 um in the spine   20, length 53819 um, in the spine 4144 um
    nf_channel3_data   nets  256, with >5 um in the spine    8, length 46493 um, in the spine 1354 um
    nf_west_data       nets  256, with >5 um in the spine   42, length 48769 um, in the spine 8171 um

The detailed route's violations after each iteration (run 24's round, on the 2D router's guides, in brackets):

::

    16126 3773 2563 434 359 342 337 328 328 157 126 57 8 5 5 5 2 2 2 2 2 1 0
    (19413 4913 3621 516 411 375 291 211 211 195 167 136 ... 6 from the 30th to the 53rd)

It reached no violation after its 23rd iteration, 1 hour 51 minutes after it started (15 hours 23 minutes of processor time, 18.0 GB at the peak), and the whole round took 2 hours 5 minutes. The markers of its 15th iteration were the same kind as those that runs 23 and 24 kept: M3 spacing between signal wires and the rails' M3 landing pads under the edge columns' M5 straps, three at the east edge (x 696.5 to 699.2 um, ``nf_out_data[154]``, ``nf_out_data[227]``, ``port_buffer_440_net``) and two at the west edge; this time the router cleared them. Total wire 887,829 um (run 22: 910,078 um).

The cleanup stage found its input's report empty and passed the round through (``No marker in ...: 5_5_clean is 5_4_eco unchanged``). Its rerouting branch was tried on a test input, run 22's first round with a report naming the five nets of run 24's markers (three threads, scratch folder): it took the wires of those five nets out and routed them again, with every other wire kept (910,079 um of wire against 910,078 um), but the router's first iteration found 642 violations in the whole die, 596 of them M1 and M2 spacing, and its second iteration stood at 620 at 60% when it was stopped to leave the memory to the sign-off. So the branch does not yet clear markers. A look at the cause (scratch sessions, seven threads each, after the sign-off): a global route and a detailed route on run 25's own routed database, with no wire taken out, find 531 violations after the first iteration (173 M1 and 358 M2 spacing) while the total wire stays at 887,829 um, and a session with ``remove_fillers`` and ``pin_access`` ahead of the global route finds the same 531. The router's last iteration in the round had found none on the same wires, and the sign-off's DRC passes them; so the violations come from a routed database read back into a new session, not from the nets that the cleanup routes again. The second iteration left the same 531, and its report names a clock net in 521 of them (for example ``clknet_0_u_fill_serializer.beat_clk``, ``u_spine_node0.fill_clk``, ``clock_tap0_registers_net``), next to signal wires, the rails or a clock gate's pins: the clock nets carry a non-default rule, which points at that rule's spacing as the read-back router applies it; that reading is not confirmed.

Sign-off
--------

``signoff run signoff/rbu_top.toml --record -j 14`` on the final stage's views with run 21's partition in the GDS (35 minutes, run alone): ``SIGNOFF OPEN rbu_top (not signed off): 26 passed; open: slack, clocks, electrical``. DRC, LVS, IR, routing, gatesim, rtl, equivalence and levels pass.

::

                                  run 22                              run 25
    setup, func SS                -130.6 ps (l1_req_valid), 239 regs  -86.6 ps (25 endpoints)
    hold, SS / TT / FF            -9.7 (1) / -13.6 (7) / -16.3 (164)  met / -6.3 (5) / -19.1 (20)
    clock pins over 60 ps at TT   31 (worst 77.1 ps)                  none
    port registers over 50 ps     none                                1 (u_nf_channel1.out_valid, 55.0 ps at SS)
    pins over the Liberty slew    336 at SS (worst 536.9 ps)          57 at SS, 51 at TT, 48 at FF (worst 1024 ps)
    wire                          910,078 um                          887,829 um

The synchronizers' outputs no longer miss (``l1_req_valid`` missed by 130.6 ps in run 22). What is left:

- Setup: the node-fetch entry, ``nf_in_data[91]`` to ``u_nf_west.out_data[91]`` (-86.6 ps). The path runs from the pin through eight hold buffers at the west edge (220 ps) to its register 23 um below them; the port's net is 193.5 um of wire and the last buffer's 157.5 um (up to M7, from y 151 to 220 um), where the straight distance is 23 um. The column at the west edge, x below 25 um, holds 4,992 hold buffers (4,845 in run 22) besides the rail column's straps, and the router takes the entry's nets up and round it. Traced back to their inputs (a scratch script on the final database), 2,259 of them are on the chains of ``l1_rsp_data``, 1,997 on those of ``nf_in_data``, 261 behind ``u_fill_serializer`` and the rest on a few other inputs. The hold buffers are there because the inputs have a minimum delay of 0 against a register near the mean clock arrival, and the entry registers sit on the west column's tap. On the final stage's own extraction (flow SDC, a scratch STA session on ``6_final.odb``), the entry bits that miss setup have 131 to 165 ps of hold slack at FF, with 8 to 10 hold buffers each:

  ::

      bit               setup (ps)   hold at FF (ps)   hold buffers
      nf_in_data[91]    -85.0        146.3              8
      nf_in_data[7]     -83.9        165.0              9
      nf_in_data[11]    -70.3        141.1             10
      nf_in_data[116]   -51.2        139.8              8
      nf_in_data[22]    -47.2        131.2              9
      nf_in_data[150]   +160.1        29.2              6

  The detours that the reroute gave these nets add delay to both checks, so the chains that hold repair sized before the reroute are now surplus on exactly the paths that miss setup; the round's surplus-buffer step had read the first round's extraction, where they were not.
- Hold: 20 endpoints at FF (-19.1 ps), worst ``u_spine_node1.g_part_queue[1].u_queue.g_entry[2].value[62]`` to ``u_spine_node1.part_hit_credit[0]`` at its scan input, and 5 at TT (-6.3 ps, ``scan_in[345]``): the reroute after the round's hold repair at +8.0 ps moved them.
- Clocks: one port register, ``u_nf_channel1.out_valid``, 55.0 ps before the mean at SS (50 allowed); the round found no nearer leaf of its root within 40 um for it (47.9 ps on the first round's extraction).
- Slew: 57 pins at SS by the sign-off's count; its SS report lists 55 pins at the node-fetch bus stages and repeaters, and ``u_spine_node0.fetch_out_leaf[62]``, its driver ``_20626_`` (0.404 ns) and ``port_buffer_24`` (0.323 ns). The worst belong to hop nets that the 3D router itself sent down a channel and along the die's south edge: 25 routed hop wires run below the spine, and all 25 of them have a 3D guide that does so (``nf_channel1_data[192]``: 3D guide from y 0.57 to 178.41 um, 2D guide from y 144.21 to 178.41 um; 532.8 um of wire for a 171 um hop). By the length count of run 24 (wire over 1.3 times the span plus 20 um) 67 hop nets are long, 24 of them ``bus_repeated``, 31 ``nf_channel1_data`` and 12 ``nf_west_data``.

Flow change for the next run
----------------------------

``scripts/merge_guides.py`` takes ``--min-y``, and ``flow/scripts/bus_guides.tcl`` passes the south row's top: a hop net whose 3D guide reaches below it keeps its 2D guide. On this round's guide files that keeps 26 nets on the 2D guides and gives 1,002 the 3D ones (the spine share of the merged file moves from 2,930 to 3,610 um for ``bus_repeated`` and from 4,144 to 5,310 um for ``nf_channel1_data``). A bound that no guide meets stops the merge (``no net takes a guide``), and a malformed bound prints the usage; both were seen. It has not run in a round.

Own checks
----------

On the sign-off's netlists and parasitics of run 25's top and run 21's partition (``make flat-timing bus-latency port-skew`` with two threads a session, four sessions side by side, after the sign-off; then ``make own-checks``):

::

    flat timing      func SS   setup  -72.5 ps (17 endpoints)   hold -13.7 ps (1, scan_in[345])
                     func FF   setup +184.5 ps                  hold -19.1 ps (49, u_spine_node1's queue entries
                                                                to its credit and pointer registers)
                     shift SS  setup +220.2 ps                  hold -13.7 ps (1)
                     shift FF  setup +574.8 ps                  hold -19.1 ps (49)
    bus latency      all 257 bits pass exactly 4 registers in u_nf_west u_nf_channel1 u_nf_channel3 u_nf_east;
                     entry setup at SS -72.5 ps (nf_in_data[91], 5 bits), hold at FF -3.3 ps (nf_in_data[36],
                     fourth segment, 6 bits)
    port skew        2,000 register checks at SS and 1,217 at FF outside the 30 ps window; top side of the
                     partition ports -42.2 to +76.2 ps at SS (u_spine_node0.fill_out_data at u_part4's fill port)
    SLVT share       partition 6.41%, top 3.89% (at most 25%)
    chains           partition 40, longest 250; top 32, longest 232
    summed drop      VDD 0.769% + 1.783% = 2.552%, VSS 0.817% + 1.784% = 2.601% (at most 3%), estimates
    utilization      partition 58.81% routed (52% planned), informational

``make own-checks-bad`` on the same data then saw every own check fail on its bad input (``every bad case caught``).

Against run 22's own checks, flat setup at SS moves from -150.2 to -72.5 ps and the hold endpoints at FF from 304 to 49; among them the partitions' hit-queue outputs into ``u_spine_node1`` read -9.6 ps (``u_part5``) and -4.2 ps (``u_part1``), where the top's sign-off, on the partition's fast view, reads them as met.

What this run leaves
--------------------

- The top is not signed off: slack (setup at the node-fetch entry, hold at FF and TT), clocks (one port register) and electrical (57 slew pins at the bus) stay on the pending list with this run's figures.
- The entry's hold chains are surplus after the reroute on the paths that miss setup; the next round is to take out surplus hold buffers on the routed extraction and spread the west column's buffers, which no stage does yet.
- The hop nets that the 3D router sends along the south edge keep their 2D guides from now on; that has not run in a round.
- The cleanup stage's rerouting branch found 642 violations across the die in its first iteration on a test input and was stopped; it does not yet clear markers.
- Checks run: CI from a clean clone with an empty HOME at 2f925ea (16 passed, 0 failed, 29 min 37 s, beside the own checks) and at b6a2773 (16 passed, 0 failed, 29 min 58 s, beside a scratch route); the commits after it change only documents and comments.
