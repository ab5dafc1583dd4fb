Runs
====

One row per run of the flow. "Datapath draft" marks the first runs, made with the datapath files as they stood before commit fbaac74. Slacks are at the SS corner with 5% OCV and 30 ps setup uncertainty, from the stage's own report. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - 01 first synthesis
     - ``rbu_part``, four lanes
     - 7737398 + datapath draft
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 52,708
     - -
   * - 01 first synthesis
     - ``rbu_top``
     - 7737398 + datapath draft
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 20,684
     - -
   * - 02 first placement
     - ``rbu_part``, four lanes
     - 7737398 + datapath draft
     - global placement, repair
     - -184.6
     - -60,740
     - -
     - -
     - -
     - 58,377
     - 58.3%
   * - 03 placement at three lanes
     - ``rbu_part``, three lanes
     - ff4bb7d + datapath timing fix
     - global placement, repair, detailed placement
     - -2.1
     - -4.6
     - -
     - -
     - -
     - 46,913
     - 55.5%
   * - 04 first top placement
     - ``rbu_top``
     - ff4bb7d + datapath timing fix
     - global placement, repair, detailed placement
     - -3,330.5
     - -23,841
     - -
     - -
     - -
     - 25,045
     - 85.6%
   * - 05 sustained workload
     - unit, RTL simulation
     - 7a35e6d and before
     - bench ``workload``
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 06 placement after binning and multiplier changes
     - ``rbu_part``, three lanes
     - cc46404
     - global placement, repair, detailed placement
     - +4.9
     - 0.0
     - -
     - -
     - -
     - 46,156
     - 55.7%
   * - 07 top placement closure
     - ``rbu_top``
     - 3a20808
     - global placement, repair, detailed placement
     - -33.4
     - -81.0
     - -
     - -
     - -
     - 24,359
     - 85.6%
   * - 10a-c partition clock tree
     - ``rbu_part``
     - 089b2ab RTL, flow of c229ea9
     - clock tree and repair
     - +6.5
     - 0.0
     - -2.0
     - -
     - -
     - 54,272
     - 59.8%
   * - 10 partition route and sign-off
     - ``rbu_part``
     - 089b2ab RTL, flow of c229ea9
     - GDS, whole sign-off run
     - -19.1
     - -81.2
     - -10.2
     - 0
     - 3
     - 55,368
     - 60.3%
   * - 11 top first pass
     - ``rbu_top``
     - c52d167 RTL, flow of fa17ce2
     - GDS, whole sign-off run
     - -105.4
     - -2,912
     - -112.3
     - 1,203 gcells
     - 3,635
     - 28,915
     - -
   * - 12 partition ECO
     - ``rbu_part``
     - flow of fa17ce2
     - ECO repair, detailed route stopped
     - -
     - -
     - -
     - -
     - 3,680
     - -
     - -
   * - 13 clock gates and scan order
     - ``rbu_part``, run 10's placement
     - flow of 6b323b1 to 63982fe
     - clock tree and its repair
     - +0.9
     - 0.0
     - -1.1
     - -
     - -
     - -
     - -
   * - 14 partition rebuild
     - ``rbu_part``
     - 07e9c6e RTL, flow of 035409a and d3f9fcc
     - GDS and views; no sign-off run
     - -10.6
     - -28.2
     - -7.7
     - 0
     - 0
     - 51,504
     - 58.5%
   * - 14 top trials
     - ``rbu_top``, run 10's partition views
     - flow of 035409a to 386f174
     - clock tree and global route
     - -118.4 to -176.3
     - -
     - -53.4 to -266.4
     - 325 to 500 gcells
     - -
     - -
     - -
   * - 15 partition ECO rounds
     - ``rbu_part``
     - 07e9c6e RTL, flow of d5804e5 and the two ECO rounds
     - GDS, views and sign-off
     - +8.2
     - 0.0
     - +4.1
     - 0
     - 0
     - 52,601
     - 58.9%
   * - 15 top trials
     - ``rbu_top``, run 14's and run 15's first partition views
     - flow of d5804e5 and the top's route changes
     - clock tree, global route, half a detailed-route pass
     - -54.8 to -127.4
     - -
     - -0.1 to -40.8
     - 485 gcells, then 0
     - -
     - -
     - -
   * - 16 top on run 15's partition
     - ``rbu_top``
     - flow of 6a43c53
     - GDS; sign-off in two runs (DRC alone)
     - -71.1
     - -5,752.5
     - -34.1
     - 0
     - 0
     - 38,812
     - 86.3%
   * - 17 partition rebuilt
     - ``rbu_part``
     - flow of 316647c
     - GDS, views and sign-off
     - +6.5
     - 0.0
     - +2.8
     - 0
     - 0
     - 52,000
     - 58.8%
   * - 18 top, trunk and taps
     - ``rbu_top``, run 15's partition views
     - flow of 985dfb7
     - final stage (flow's extraction); no GDS and no sign-off run
     - -166.8
     - -4,979.7
     - -41.1
     - 0
     - 0
     - 36,046
     - -

   * - 19 partition ECO rounds with slow-net buffers
     - ``rbu_part``, run 17's detailed route
     - flow of 586de1d (third round by hand)
     - GDS, views and sign-off
     - +6.6
     - 0.0
     - -6.6
     - 0
     - 0
     - 52,028
     - 58.8%
   * - 20 top ECO round
     - ``rbu_top``, run 18's detailed route, run 17's partition views
     - flow of 5405a39
     - final stage, GDS and sign-off
     - -148.3
     - -3,316
     - -34.0
     - 0
     - 0
     - 37,379
     - -
   * - 21 partition fourth ECO round
     - ``rbu_part``, run 19's third round
     - flow of 5eadb4c (fourth round by hand)
     - GDS, views and sign-off (``SIGNOFF PASS``)
     - +8.8
     - 0.0
     - +1.7
     - 0
     - 0
     - 52,029
     - 58.8%
   * - 21 top second ECO round
     - ``rbu_top``, run 20's first round, run 21's partition
     - flow of 5eadb4c, SDC of 92d18f7
     - final stage, GDS and sign-off
     - -83.1
     - -2,188
     - -22.8
     - 0
     - 0
     - 37,488
     - -
   * - 22 top rebuild
     - ``rbu_top`` from its floorplan, run 21's partition views
     - flow of 66d4a63
     - detailed route, partial sign-off
     - -256.1
     - -5,873
     - -28.5
     - 0
     - 0
     - 36,466
     - -
   * - 22 top ECO round
     - ``rbu_top``, run 22's detailed route, run 21's partition
     - flow of 17c45a5
     - final stage, GDS and sign-off
     - -130.6
     - -3,621
     - -16.3
     - 0
     - 0
     - 38,205
     - -
   * - 23 top placement trial
     - ``rbu_top`` from run 22's grid, edge synchronizer regions
     - flow of 68db115
     - global route (scratch), placement on two threads
     - -45.0
     - -481
     - -56.2
     - 0
     - -
     - -
     - -
   * - 23 top second ECO round
     - ``rbu_top``, run 22's first round
     - flow of 68db115
     - detailed route stopped at 6 violations (49th iteration)
     - +5.1 (repair, before the route)
     - -
     - +8.0 (repair, before the route)
     - -
     - 6
     - -
     - -
   * - 24 top second ECO round again
     - ``rbu_top``, run 22's first round
     - flow of 2d2d7ff
     - detailed route at 6 violations from the 30th iteration to the 53rd, stopped in the 58th without a database
     - +5.1 (repair, before the route)
     - -
     - +8.0 (repair, before the route)
     - -
     - 6
     - -
     - -
   * - 24 top global route with the 3D router (trial)
     - ``rbu_top``, run 22's tree stage
     - flow of 2d2d7ff
     - global route (scratch); 5 to 41 nets of each bus hop in the spine (166 to 244 with the 2D router)
     - -
     - -
     - -
     - 6,512 (the 3D router's count)
     - -
     - -
     - -
   * - 24 top bus hops rerouted (trial)
     - ``rbu_top``, run 22's first round
     - flow of 2d2d7ff
     - detailed route of the 1,028 hop nets with every other wire kept (scratch); 72 pins over the Liberty slew at SS on its extraction (336 before), worst 1233.9 ps
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 25 top second ECO round on merged bus guides
     - ``rbu_top``, run 22's first round, run 21's partition
     - flow of 4eeb3f8
     - final stage, GDS and sign-off (``SIGNOFF OPEN``, 26 passed; open: slack, clocks, electrical), slacks from the sign-off (hold at FF); 57 pins over the Liberty slew at SS (336 in run 22)
     - -86.6
     - -586
     - -19.1
     - -
     - 0
     - 40,598
     - -
   * - 26 top third round on the second's guides and a round that keeps the wires
     - ``rbu_top``, run 25's second round, run 21's partition
     - flow of 40affc7 (third round), 67fcfa2 (fourth round, cleanup, final)
     - final stage, GDS and sign-off (``SIGNOFF FAIL``, 26 passed; slack and clocks fail only on their emptied pending rows; open: electrical, 41 pins over the Liberty slew at SS on bus hop nets), slacks from the sign-off (hold at FF)
     - +3.1
     - 0
     - +3.2
     - -
     - 0
     - 41,095
     - -
   * - 27 top bus hops on direct guides (trial)
     - ``rbu_top``, run 26's fourth round after its cleanup
     - flow of 9accd52 to a520ae0
     - bus trial stage, stopped in the first iteration of its detailed route (35,410 violations at 90% with 61 hop nets rerouted)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 28 top fifth round for hold at the partition outputs (trial)
     - ``rbu_top``, run 26's fourth round after its cleanup
     - flow of 4cccdbe
     - final stage, GDS and sign-off (slack fails: hold -4.0 ps at FF on four scan inputs behind the round's far-sink clock buffer; electrical open as in run 26); not the recorded top
     - +1.8
     - 0
     - -4.0
     - -
     - 0
     - 41,277
     - -
   * - 29 top fifth round with the clock kept
     - ``rbu_top``, run 26's fourth round after its cleanup
     - flow of fb85ad4; final stage of the chain that ends at 5_9_clean
     - final stage, GDS and whole sign-off (``SIGNOFF OPEN``: 28 passed, electrical open as in run 26, 41 slew pins on bus hop nets); recorded until run 30; slacks from the sign-off (hold at FF)
     - +2.1
     - 0
     - +7.3
     - -
     - 0
     - 41,270
     - -
   * - 30 top bus hops planned in their band
     - ``rbu_top``, run 29's fifth round after its cleanup
     - flow of e870419 and the commit of this record; final stage of the chain that ends at 5_13_vt
     - final stage, GDS and whole sign-off (``SIGNOFF PASS rbu_top``, 29 passed); the recorded top; flat hold at FF -0.2 ps on two scan inputs; recorded until run 31; slacks from the sign-off (hold at FF)
     - +4.9
     - 0
     - +4.8
     - -
     - 0
     - 41,270
     - -
   * - 31 top scan input hold buffers
     - ``rbu_top``, run 30's 5_13_vt
     - flow of f77f1e7; final stage of the chain that ends at 5_14_hold
     - final stage, GDS and whole sign-off (``SIGNOFF PASS rbu_top``, run again alone after the out-of-memory killer stopped the first); the recorded top; flat timing passes (hold +1.6 ps at FF); slacks from the sign-off (hold at FF)
     - +4.9
     - 0
     - +4.8
     - -
     - 0
     - 41,272
     - -
   * - 32 partition on the RTL with command queues by partition
     - ``rbu_part``, from synthesis
     - RTL of 9503fc2 (partition netlist unchanged), flow of aa5c29a
     - final stage, GDS, views and whole sign-off (``SIGNOFF PASS rbu_part``, 28 passed); the recorded partition; slacks from the sign-off (hold at FF)
     - +20.6
     - 0
     - +4.0
     - -
     - 0
     - -
     - -
   * - 32 top trials on provisional partition views
     - ``rbu_top``, views from the partition's first ECO round
     - RTL of 4af70a1, flow of 4af70a1 with 5, 11 and 10 pin pairs in channels 1 to 3
     - global route (trial A, stopped in its hold repair); setup after its setup repair, hold before hold repair
     - -131.7
     - -335
     - -57.6
     - -
     - -
     - -
     - -
   * - 33 top trials on provisional partition views
     - ``rbu_top``, views from the partition's tree stage
     - RTL of daa709d, flow of daa709d with the east port gates (trial C)
     - clock tree; setup after its setup repair, hold after its hold repair
     - -97.5
     - -5,020
     - -3.7
     - -
     - -
     - -
     - -
   * - 33 partition, laid out again on the same netlist
     - ``rbu_part``, from synthesis
     - RTL of daa709d (partition netlist unchanged), flow of 4d4f8c1
     - final stage, GDS, views and whole sign-off (``SIGNOFF PASS rbu_part``, 28 passed); the recorded partition; slacks from the sign-off (hold at FF)
     - +8.8
     - 0
     - +1.7
     - -
     - 0
     - -
     - -
   * - 34 top on run 33's partition views
     - ``rbu_top``, from synthesis (third start)
     - RTL of e6ca58c, flow of 301dd5b, ``STAGE_THREADS=12``
     - global route and its repair (estimate after repair; stopped in the route of the repaired design, no database)
     - +0.2
     - 0
     - -34.9
     - -
     - -
     - -
     - -
   * - 35 top on run 33's partition views
     - ``rbu_top``, from synthesis (second start of the global route)
     - RTL of eeacbfd, flow of 6658fe0, ``STAGE_THREADS=12``
     - global route with repair inside an incremental route (estimate after repair; stopped at the start of detailed routing)
     - -1,371.2
     - -308,645.1
     - -131.6
     - -
     - -
     - 38,805
     - 86.6%
   * - 36 partition, laid out again on the same netlist
     - ``rbu_part``, from synthesis
     - RTL of 392186e (partition netlist unchanged), flow of 4d4f8c1, ``STAGE_THREADS=8``
     - first ECO round's repair read on the detailed route (stopped in the first round with the session; figures as run 33's)
     - -39.1
     - -745.1
     - -0.6
     - -
     - 0
     - 49,455
     - -
   * - 36 top trial on provisional partition views
     - ``rbu_top``, from the floorplan
     - RTL of 392186e, trial global-route stage (stock order), six threads
     - global route (estimate before repair; the repair met setup, and the incremental route after the detailed placement was stopped after about 90 minutes, no database)
     - -160.6
     - -36,253.5
     - -116.1
     - 0
     - -
     - -
     - -
   * - 37 partition, laid out again on the same netlist
     - ``rbu_part``, from synthesis
     - RTL of 0732aa1 (partition netlist unchanged), flow of 4d4f8c1, ``STAGE_THREADS=8``
     - first ECO round's repair read on the detailed route (figures as runs 33 and 36; the later rounds had not run when the record was written)
     - -39.1
     - -745.1
     - -0.6
     - -
     - 0
     - 49,455
     - -
   * - 37 top trial on provisional partition views, groups kept to the global-route stage
     - ``rbu_top``, from synthesis
     - RTL of 0732aa1, flow of c06314e, six threads
     - global-route stage, database written (its own report after the incremental route; detailed route stopped after 20 minutes)
     - -487.1
     - -71,790.4
     - -147.8
     - 0
     - -
     - -
     - -
   * - 37 top trial on provisional partition views, groups released before the resize stage
     - ``rbu_top``, from the resize stage
     - RTL of 0732aa1, flow of f5813fb, six threads
     - global-route stage, database written (its own report after the incremental route; the tree stage read +2.9 ps setup and +0.8 ps hold; the detailed route was stopped with the session in its first pass)
     - -31.6
     - -395.4
     - -38.5
     - 12 gcells by one track after the first global route
     - -
     - -
     - -
