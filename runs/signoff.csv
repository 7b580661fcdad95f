name,figure,value
brownbul_pse,bench_config_hold_cycles,31
brownbul_pse,bench_latency_cycles,12
brownbul_pse,bench_mpps,562.8
brownbul_pse,cell_area_um2,10250.7
brownbul_pse,core_area_um2,111000
brownbul_pse,die_area_um2,112936
brownbul_pse,excepted_endpoints,12
brownbul_pse,exceptions,5
brownbul_pse,hold_slack_ns,-0.029296
brownbul_pse,max_delays_ns,0.888
brownbul_pse,period_ns,0.888
brownbul_pse,power_mw,92.4972
brownbul_pse,setup_slack_ns,-0.115959
brownbul_pse,synth_cells,48011
brownbul_pse,timed_endpoints,62741
brownbul_pse,wire_length_um,862769
