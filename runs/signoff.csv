name,figure,value
rbu_part,bench_cycles,117703
rbu_part,bench_test_rate_pct,98.45
rbu_part,bench_test_rate_whole_pct,91.63
rbu_part,cell_area_um2,7942.79
rbu_part,core_area_um2,20370
rbu_part,die_area_um2,20585.8
rbu_part,excepted_endpoints,0
rbu_part,exceptions,4
rbu_part,hold_slack_ns,0.001746
rbu_part,period_ns,1
rbu_part,power_mw,52.7534
rbu_part,setup_slack_ns,0.008808
rbu_part,synth_cells,49455
rbu_part,timed_endpoints,40850
rbu_part,wire_length_um,382295
rbu_top,bench_cycles,57864
rbu_top,bench_test_rate_pct,92.56
rbu_top,bench_test_rate_whole_pct,88.34
rbu_top,cell_area_um2,6378.41
rbu_top,core_area_um2,198282
rbu_top,die_area_um2,198660
rbu_top,excepted_endpoints,860
rbu_top,exceptions,11
rbu_top,hold_slack_ns,0.004831
rbu_top,max_delays_ns,1
rbu_top,period_ns,1
rbu_top,power_mw,435.907
rbu_top,setup_slack_ns,0.004911
rbu_top,synth_cells,20974
rbu_top,timed_endpoints,36936
rbu_top,wire_length_um,873298
