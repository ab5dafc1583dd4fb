name,figure,value
rbu_part,bench_cycles,55584
rbu_part,bench_test_rate_pct,99.08
rbu_part,bench_test_rate_whole_pct,91.96
rbu_part,cell_area_um2,8237.58
rbu_part,core_area_um2,20370
rbu_part,die_area_um2,20585.8
rbu_part,excepted_endpoints,0
rbu_part,exceptions,4
rbu_part,hold_slack_ns,-0.010244
rbu_part,period_ns,1
rbu_part,power_mw,51.8456
rbu_part,setup_slack_ns,-0.019098
rbu_part,synth_cells,48448
rbu_part,timed_endpoints,39282
rbu_part,wire_length_um,362337
