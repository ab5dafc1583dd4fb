21 A fourth partition ECO round for hold, and a second top ECO round
====================================================================

Run 19's partition passed every sign-off check but one hold endpoint, and run 20's top (one ECO round on run 18's route) left setup, hold, removal and one port register open. This run adds a fourth ECO round to the partition and a second to the top, each on the extraction of the round before it. Both were run stage by stage outside ``make``, with each stage's own script and environment as ``flow/stages.mk`` gives them (the partition's fourth round, final stage, GDS and views with eight threads, the top's second round and final stage with seven), on the databases of runs 19 and 20. The top's round and final stage read run 19's partition views (``PARTITION_VIEWS``), whose LEF is the same line for line as run 21's; its GDS merge and sign-off read run 21's.

Partition: fourth round (``5_6_eco``)
-------------------------------------

Cause. Run 19's third round put a clock buffer at the far group of ``clknet_leaf_227_clk`` (nine clock pins at 87.8 ps of slew at TT after the second round). The round's hold repair ran before that buffer's net had a wire, so it saw the group's clock as before and left the scan input of ``u_isect.captured[5][17]`` (from ``u_test_seq.g_row[3].row_value[9]``) 6.6 ps short at FF. The ECO's own reading of the third round's extraction gave the same figure (hold -6.6 ps, setup +6.6 ps), which sign-off also gave.

Change. A fourth round (``ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco``) with no edits of its own; the final stage reads it (``final_source 5_6_eco`` in ``flow/scripts/rbu_part_eco.tcl``).

Result. The round's log:

::

    After routing: setup worst 6.6 ps, total 0.0 ps; hold worst -6.6 ps, total -6.6 ps
    Clock leaf drivers strengthened: 0
    Buffers put at bare ports: 0
    Buffers on slow nets: 0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -6.645 |  -6.645 | u_isect.captured[5][17]$_DFFE_PP_/SI
        final |       0 |       1 |            0 |    +0.0% |   4.316 |   0.000 | u_issue_queue...word_value[3]$_DFF_P_/SI
    Cells locked through legalization: 50806

Detailed route from the guides: 20,280, 2,483, 1,681, 100, 15, 10, 10 and 0 violations, 45 minutes on eight threads. The final stage's own extraction reads setup +8.8 ps and hold +1.7 ps. Scan shift through the final netlist passes (``make scan-shift-part-final``: 40 chains, 314 cycles), and the broken case fails as it must.

Sign-off (``signoff run signoff/rbu_part.toml --record -j 8``). The first run failed only on the pending list: the slack check's item ``pending/*`` said that nothing failed under the row ``rbu_part:slack`` any more. The row was taken out and the whole run made again on the same files:

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (three rounds)
     - run 21 (four rounds)
   * - setup at SS
     - +6.6 ps
     - +8.8 ps (``u_test_seq.flight_last`` to ``u_ray_state.state_q[6]``)
   * - hold at FF
     - -6.6 ps (1 endpoint)
     - +1.7 ps (the same path)
   * - output setup at SS
     - -
     - +54.5 ps
   * - port registers from the mean (SS, TT, FF)
     - within 43.9 ps
     - 46.1, 42.0 and 40.4 ps (``fill_data_q[16]``), against 50
   * - clock-pin slew at TT
     - 41.1 ps
     - 42.3 ps
   * - slew at SS
     - passes
     - worst 302.2 ps against 320 (``_81878_/A``)
   * - static drop (estimates on the abstract SRAM models)
     - VDD 0.77%, VSS 0.82%
     - VDD 0.77%, VSS 0.82%
   * - placed cells
     - 52,028
     - 52,029
   * - power at TT on the workload (estimate)
     - -
     - 52.8 mW

The second run ends ``SIGNOFF PASS rbu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the figures above, and is the one recorded in ``runs/signoff.csv``. The hold margin at FF is 1.7 ps, under the 4 to 6 ps by which hold inside a block can read worse in flat timing; the flat-timing check of this run says whether it holds there.

Top: second round (``5_4_eco``)
-------------------------------

Causes read on run 20's sign-off before the round:

- ``l1_req_ready`` (-148.3 ps at SS): the input delay counts from the budget reference register, whose late arrival at SS is 723.4 ps, while ``u_l1_request_port.l1_req_data[23]`` is clocked at 651.7 ps (early), and five hold buffers (213 ps) sat on the path, three of them from run 20's own hold repair, on nets that had no extracted wire then.
- ``leaf_ready`` (-57.3 ps): a ``NOR2x1`` drives a long wire to the port buffer that run 20 put next to the pin (242 ps of slew at its output); that net was new in run 20 and had no extracted wire when setup was repaired.
- Removal in shift (-63.6 ps at SS, -52.1 at TT, -42.1 at FF): the reset ports reach the synchronizer flops' clear pins through their port buffer alone (about 100 ps), against the flops' late clock. The flow's mode cuts the reset ports' hold, so no repair sees it.
- ``u_nf_west.out_valid`` (+76.4 ps from the mean at FF): its leaf is 80 um away, and run 20's far-sink buffer fixed its slew and made it later. A leaf of the same gating root 27 um away arrives 7 ps after the mean at SS and 28 ps after it at FF.
- The APB chain's ``scan_in[332]`` read -71.4 ps at SS: it was timed against ``clk`` into ``apb_clk`` flops.

Changes:

- A second ECO round (``ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco``) on the first round's extraction. Its level edits (``flow/scripts/rbu_top_eco.tcl``) take out surplus hold buffers on paths that miss setup (as in run 20), move port registers that lie more than 45 ps from the mean at a loaded corner onto a leaf of the same gating root within 40 um that brings them at least 10 ps inside the window, on the same side of the mean, and put a chain of six ``BUFx2`` ahead of each reset synchronizer's clear pins. The chain is built once; a later round finds the pins behind it and leaves them.
- The round's start of the incremental global route stopped on run 20's database (``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``): the first round's guides miss some of the pins that its legalization moved. With ``ECO_FULL_ROUTE=1`` a round keeps no guides and routes every net globally again after its edits, with the global-route stage's settings; the top's second round uses it.
- The top SDC times the APB chain's ports against ``apb_clk`` in both modes, found from the clock of the flops that they reach. The ``[[crossing]]`` entry that listed the chain's end as a crossing into ``clk`` matched nothing after that, and the first sign-off run failed ``crossings`` on it; the entry was taken out. Only ``sdc``, ``constrained``, ``exceptions`` and ``slack`` had been run on the SDC change before the round, not ``crossings``.

The round's log:

::

    After routing: setup worst -149.6 ps, total -3739.0 ps; hold worst -34.0 ps, total -120.1 ps
    Surplus hold buffers taken out: 12 on 12 of 72 paths that miss setup
    Late port register u_nf_west.out_valid$_DFF_P_: 76.4 ps from the mean, moved from clock_sink_331806 to clknet_2_0__leaf_clock_tap0_registers_net_regs (29.6 ps estimated)
    Far-sink buffer clock_sink_buffer_331807 drives nothing now and is taken out
    Late port registers moved to another leaf: 7 of 26
    Reset release buffers: 30
    setup repair: -128.7 ps over 103 endpoints to -72.8 ps at one (u_apb_regs.leaf_base[6] SI, timed against clk in the flow's run)
    hold repair: 67 buffers, -34.0 ps to +2.0 ps
    Cells locked through legalization: 35955

Detailed route from the new guides: 16,773, 3,414, 2,661, 268, 111, 65, 6, 4, 4 and 0 violations, 115 minutes on seven threads. The final stage's own extraction reads setup -77.6 ps and hold -22.8 ps.

Sign-off (``signoff run signoff/rbu_top.toml --record -j 14``, on the GDS merged with run 21's partition). The first run ended ``SIGNOFF FAIL`` on ``crossings`` (the entry above) and on ``levels``, whose only failing item was that nothing failed under the pending row ``rbu_top:levels`` any more: the partition's own run now judges the GDS that the top holds. Both were corrected and the whole run made again on the same files. Figures of the first run, which the second repeats for an unchanged layout:

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - setup at SS
     - -148.3 ps, 55 endpoints (``l1_req_ready``)
     - -83.1 ps, 221 endpoints (``nf_in_data[143]`` to ``u_nf_west.out_data[143]``, behind nine hold buffers of the tree stage)
   * - output setup at SS
     - -57.3 ps (``leaf_ready``)
     - -36.5 ps (``l1_req_valid``, from the west reset synchronizer)
   * - hold at FF
     - -34.0 ps, 20 endpoints (spine scan inputs)
     - -22.8 ps, 757 endpoints (node-fetch hops from ``u_nf_west`` to ``u_nf_channel1``)
   * - removal in shift at SS
     - -63.6 ps
     - passes
   * - port registers from the mean (SS, TT, FF)
     - +69.7, +75.4, +76.4 ps (``u_nf_west.out_valid``)
     - 42.5, 39.5, 36.3 ps (``u_nf_east.out_valid``), against 50
   * - clock-pin slew at TT
     - 52.7 ps
     - 60.096 ps at ``u_main_reset_sync.stage1`` (2 pins over 60)
   * - pins over the Liberty slew at SS
     - 318 (317 at the bus)
     - 325, at the bus stages and repeaters (worst 0.624 ns)
   * - static drop (estimates)
     - VDD 2.85%, VSS 3.03% at 13.0 mW
     - VDD 2.86%, VSS 3.05% at 435.4 mW, each partition counted at the 52.8 mW of its own run
   * - mean clock arrival, SS and FF
     - 675.1 and 438.0 ps
     - 658.6 and 423.7 ps
   * - placed cells
     - 37,379
     - 37,488
   * - ``levels``
     - open (earlier partition GDS)
     - passes (``build/signoff/rbu_part/report.json says PASS``)

What the round moved the wrong way, and why: the full global route gave the node-fetch bus hops new routes. Those nets are marked do-not-touch, so that every bit keeps the same stages and repeaters, and the round's repair, which ran before the route on the first round's extraction, neither saw nor could change them. The hops from ``u_nf_west`` to ``u_nf_channel1`` came out faster and miss hold at FF by up to 22.8 ps on 757 endpoints, and the wires behind the tree stage's nine hold buffers at the bus entry came out longer, so that entry misses setup by 83.1 ps. The partition has no such bus. A third top round would need the bus guides kept from the first round, or the bus hops on a layer of their own, which is the rebuild's work.

The second, recorded run ends ``SIGNOFF OPEN rbu_top (not signed off): 25 passed; open: ir, slack, clocks, electrical``, with the figures of the first (setup -83.1 ps, hold -22.8 ps, power 435.4 mW, the same drop); each open item's row in ``signoff/pending`` carries run 21's figure. DRC took 34 minutes on fourteen cores, the longest check of the run.

Own checks on run 21
--------------------

``make own-checks`` on the sign-off data of run 21's partition and of the top's first sign-off run of run 21 (``TOP_SIGNOFF`` pointed at that run's folder, whose layout and parasitics the recorded run repeats), with two sessions at a time on two threads each:

::

    FAIL flat-timing func_SS: setup WNS -67.3 ps, TNS -211.0 ps, 7 violating endpoints
    FAIL flat-timing func_SS: hold WNS -31.1 ps, TNS -6600.8 ps, 484 violating endpoints
    PASS flat-timing func_FF: setup WNS 147.7 ps, TNS 0.0 ps, 0 violating endpoints
    FAIL flat-timing func_FF: hold WNS -28.7 ps, TNS -17664.5 ps, 1508 violating endpoints
    PASS flat-timing shift_SS: setup WNS 163.1 ps, TNS 0.0 ps, 0 violating endpoints
    FAIL flat-timing shift_SS: hold WNS -31.1 ps, TNS -6600.8 ps, 484 violating endpoints
    PASS flat-timing shift_FF: setup WNS 548.6 ps, TNS 0.0 ps, 0 violating endpoints
    FAIL flat-timing shift_FF: hold WNS -28.7 ps, TNS -17664.5 ps, 1508 violating endpoints
    PASS bus-latency func_SS: all 257 bits pass exactly 4 registers in u_nf_west u_nf_channel1 u_nf_channel3 u_nf_east
    FAIL bus-latency func_SS: nf_in_data[143] segment 1 misses setup by 52.3 ps
    FAIL bus-latency func_FF: nf_in_data[89] segment 2 misses hold by 22.8 ps
    note port-skew func_SS: partition_ports partition side, 3408 registers, -15.8 to +56.5 ps from the mean
    note port-skew func_SS: partition_ports top side, 3893 registers, -18.7 to +123.9 ps from the mean
    note port-skew func_SS: top_ports top side, 1314 registers, -4.4 to +72.4 ps from the mean
    PASS slvt rbu_part: 3334 SLVT of 52029 cells, 6.41%, at most 25% (LVT 13214, RVT 35481)
    PASS slvt rbu_top: 1464 SLVT of 37488 cells, 3.91%, at most 25% (LVT 11221, RVT 24803)
    PASS chains rbu_part: 40 chains, 9738 flops, longest 250 (at most 250), one clock each
    PASS chains rbu_top: 32 chains, 7361 flops, longest 232 (at most 250), one clock each
    FAIL ir VDD: partition 0.769% + top 2.859% = 3.628% of the supply, at most 3%
    FAIL ir VSS: partition 0.817% + top 3.048% = 3.865% of the supply, at most 3%

The worst flat hold paths run from the partition's hit outputs into the spine queues (``u_part3/u_hit_queue.hit_data[36]`` to ``u_spine_node3.g_part_queue[0]``, -31.1 ps at SS and -28.7 ps at FF). The top's sign-off, which times the partition by its Liberty views (written one corner a session without a driving cell), does not show them; their cause was not found in this run. The spine registers at ``u_part7``'s command port lie up to 123.9 ps after the mean of all registers at SS, which the top's own port-skew window (its ports only) does not judge.

``make own-checks-bad`` on the same data then saw every own check fail on its bad input (flat timing, bus latency, port skew, SLVT share, utilization, chain lengths and the summed drop): ``every bad case caught``.
