name,figure,value
brownbul_pse,bench_config_hold_cycles,31
brownbul_pse,bench_latency_cycles,12
brownbul_pse,bench_mpps,562.8
brownbul_pse,cell_area_um2,9287.34
brownbul_pse,core_area_um2,111000
brownbul_pse,die_area_um2,112936
brownbul_pse,excepted_endpoints,12
brownbul_pse,exceptions,5
brownbul_pse,hold_slack_ns,0.00256
brownbul_pse,max_delays_ns,0.888
brownbul_pse,period_ns,0.888
brownbul_pse,power_mw,92.5299
brownbul_pse,setup_slack_ns,0.015831
brownbul_pse,synth_cells,49484
brownbul_pse,timed_endpoints,64079
brownbul_pse,wire_length_um,832094
brownbul_pse_narrow,bench_config_hold_cycles,31
brownbul_pse_narrow,bench_latency_cycles,12
brownbul_pse_narrow,bench_mpps,562.8
brownbul_pse_narrow,cell_area_um2,9228.15
brownbul_pse_narrow,core_area_um2,97125.2
brownbul_pse_narrow,die_area_um2,99020.2
brownbul_pse_narrow,excepted_endpoints,12
brownbul_pse_narrow,exceptions,5
brownbul_pse_narrow,hold_slack_ns,0.005033
brownbul_pse_narrow,max_delays_ns,0.888
brownbul_pse_narrow,period_ns,0.888
brownbul_pse_narrow,power_mw,92.5895
brownbul_pse_narrow,setup_slack_ns,0.005156
brownbul_pse_narrow,synth_cells,49484
brownbul_pse_narrow,timed_endpoints,64073
brownbul_pse_narrow,wire_length_um,848493
