name,figure,value
rmc_bank,bench_hit_latency_max,9
rmc_bank,bench_hit_latency_min,9
rmc_bank,bench_lookups_per_kcycle,1863
rmc_bank,cell_area_um2,3801.08
rmc_bank,core_area_um2,10906.1
rmc_bank,die_area_um2,10906.1
rmc_bank,excepted_endpoints,0
rmc_bank,exceptions,2
rmc_bank,hold_slack_ns,0.012489
rmc_bank,period_ns,0.8
rmc_bank,power_mw,20.2951
rmc_bank,setup_slack_ns,0.043312
rmc_bank,synth_cells,18383
rmc_bank,timed_endpoints,23426
rmc_bank,wire_length_um,169055
rmc_bank-metal,bench_hit_latency_max,9
rmc_bank-metal,bench_hit_latency_min,9
rmc_bank-metal,bench_lookups_per_kcycle,1863
rmc_bank-metal,cell_area_um2,3841.52
rmc_bank-metal,core_area_um2,10906.1
rmc_bank-metal,die_area_um2,10906.1
rmc_bank-metal,excepted_endpoints,0
rmc_bank-metal,exceptions,2
rmc_bank-metal,hold_slack_ns,0.013009
rmc_bank-metal,period_ns,0.8
rmc_bank-metal,power_mw,32.4273
rmc_bank-metal,setup_slack_ns,0.034838
rmc_bank-metal,synth_cells,30313
rmc_bank-metal,timed_endpoints,23324
rmc_bank-metal,wire_length_um,175656
rmc_top,bench_hit_latency_max,9
rmc_top,bench_hit_latency_min,9
rmc_top,bench_lookups_per_kcycle,1863
rmc_top,cell_area_um2,4859.81
rmc_top,core_area_um2,77175.1
rmc_top,die_area_um2,128644
rmc_top,excepted_endpoints,32
rmc_top,exceptions,7
rmc_top,hit_latency_spread,0
rmc_top,hold_slack_ns,0.011051
rmc_top,max_delays_ns,2.4
rmc_top,period_ns,0.8
rmc_top,power_mw,178.87
rmc_top,setup_slack_ns,0.007695
rmc_top,synth_cells,17319
rmc_top,timed_endpoints,31056
rmc_top,wire_length_um,570237
rmc_top-2.2,bench_hit_latency_max,9
rmc_top-2.2,bench_hit_latency_min,9
rmc_top-2.2,bench_lookups_per_kcycle,1863
rmc_top-2.2,cell_area_um2,5241.39
rmc_top-2.2,core_area_um2,77175.1
rmc_top-2.2,die_area_um2,128644
rmc_top-2.2,excepted_endpoints,32
rmc_top-2.2,exceptions,7
rmc_top-2.2,hit_latency_spread,0
rmc_top-2.2,hold_slack_ns,0.011459
rmc_top-2.2,max_delays_ns,2.4
rmc_top-2.2,period_ns,0.8
rmc_top-2.2,power_mw,277.722
rmc_top-2.2,setup_slack_ns,0.027224
rmc_top-2.2,synth_cells,26598
rmc_top-2.2,timed_endpoints,31022
rmc_top-2.2,wire_length_um,602366
rmc_top-metal,bench_hit_latency_max,9
rmc_top-metal,bench_hit_latency_min,9
rmc_top-metal,bench_lookups_per_kcycle,1863
rmc_top-metal,cell_area_um2,5241.39
rmc_top-metal,core_area_um2,77175.1
rmc_top-metal,die_area_um2,128644
rmc_top-metal,excepted_endpoints,32
rmc_top-metal,exceptions,7
rmc_top-metal,hit_latency_spread,0
rmc_top-metal,hold_slack_ns,0.011459
rmc_top-metal,max_delays_ns,2.4
rmc_top-metal,period_ns,0.8
rmc_top-metal,power_mw,277.721
rmc_top-metal,setup_slack_ns,0.027738
rmc_top-metal,synth_cells,26614
rmc_top-metal,timed_endpoints,31016
rmc_top-metal,wire_length_um,601903
