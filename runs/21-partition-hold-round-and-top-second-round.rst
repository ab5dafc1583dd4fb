21 A fourth partition ECO round for hold, and a second top ECO round
=================================================================

Run 19's partition passed every sign-off check but one hold endpoint, and run 20's top (one ECO round on run 18's route) left setup, hold, removal and one port register open. This run adds a fourth ECO round to the partition and a second to the top, each on the extraction of the round before it. Both were run stage by stage outside ``make``, with each stage's own script and environment as ``flow/stages.mk`` gives them (the partition's fourth round, final stage, GDS and views with eight threads, the top's second round and final stage with seven), on the databases of runs 19 and 20.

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

RESULT_TOP
