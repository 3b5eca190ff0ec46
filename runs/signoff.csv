name,figure,value
rmc_bank,bench_hit_latency_max,9
rmc_bank,bench_hit_latency_min,9
rmc_bank,bench_lookups_per_kcycle,1863
rmc_bank,cell_area_um2,4133.91
rmc_bank,core_area_um2,10906.1
rmc_bank,die_area_um2,10906.1
rmc_bank,excepted_endpoints,0
rmc_bank,exceptions,2
rmc_bank,hold_slack_ns,0.010356
rmc_bank,period_ns,0.8
rmc_bank,power_mw,20.44
rmc_bank,setup_slack_ns,0.037659
rmc_bank,synth_cells,20127
rmc_bank,timed_endpoints,24818
rmc_bank,wire_length_um,193522
rmc_bank-metal,bench_hit_latency_max,9
rmc_bank-metal,bench_hit_latency_min,9
rmc_bank-metal,bench_lookups_per_kcycle,1863
rmc_bank-metal,cell_area_um2,3831.32
rmc_bank-metal,core_area_um2,10906.1
rmc_bank-metal,die_area_um2,10906.1
rmc_bank-metal,excepted_endpoints,0
rmc_bank-metal,exceptions,2
rmc_bank-metal,hold_slack_ns,0.009325
rmc_bank-metal,period_ns,0.8
rmc_bank-metal,power_mw,20.2385
rmc_bank-metal,setup_slack_ns,0.025347
rmc_bank-metal,synth_cells,29578
rmc_bank-metal,timed_endpoints,23426
rmc_bank-metal,wire_length_um,171187
rmc_bank_w,bench_hit_latency_max,9
rmc_bank_w,bench_hit_latency_min,9
rmc_bank_w,bench_lookups_per_kcycle,1863
rmc_bank_w,cell_area_um2,4100.89
rmc_bank_w,core_area_um2,10906.1
rmc_bank_w,die_area_um2,10906.1
rmc_bank_w,excepted_endpoints,0
rmc_bank_w,exceptions,2
rmc_bank_w,hold_slack_ns,0.009799
rmc_bank_w,period_ns,0.8
rmc_bank_w,power_mw,20.3826
rmc_bank_w,setup_slack_ns,0.02972
rmc_bank_w,synth_cells,20127
rmc_bank_w,timed_endpoints,24816
rmc_bank_w,wire_length_um,182389
rmc_top,bench_hit_latency_max,9
rmc_top,bench_hit_latency_min,9
rmc_top,bench_lookups_per_kcycle,1863
rmc_top,cell_area_um2,5247.15
rmc_top,core_area_um2,77175.1
rmc_top,die_area_um2,128644
rmc_top,excepted_endpoints,32
rmc_top,exceptions,7
rmc_top,hit_latency_spread,0
rmc_top,hold_slack_ns,0.007403
rmc_top,max_delays_ns,2.4
rmc_top,period_ns,0.8
rmc_top,power_mw,180.685
rmc_top,setup_slack_ns,0.031666
rmc_top,synth_cells,18676
rmc_top,timed_endpoints,32024
rmc_top,wire_length_um,592290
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
rmc_top-metal,cell_area_um2,4966.57
rmc_top-metal,core_area_um2,77175.1
rmc_top-metal,die_area_um2,128644
rmc_top-metal,excepted_endpoints,32
rmc_top-metal,exceptions,7
rmc_top-metal,hit_latency_spread,0
rmc_top-metal,hold_slack_ns,0.011562
rmc_top-metal,max_delays_ns,2.4
rmc_top-metal,period_ns,0.8
rmc_top-metal,power_mw,178.047
rmc_top-metal,setup_slack_ns,0.0429
rmc_top-metal,synth_cells,25533
rmc_top-metal,timed_endpoints,31052
rmc_top-metal,wire_length_um,600110
rmc_top_w,bench_hit_latency_max,9
rmc_top_w,bench_hit_latency_min,9
rmc_top_w,bench_lookups_per_kcycle,1863
rmc_top_w,cell_area_um2,5169.3
rmc_top_w,core_area_um2,77620.4
rmc_top_w,die_area_um2,129602
rmc_top_w,excepted_endpoints,32
rmc_top_w,exceptions,7
rmc_top_w,hit_latency_spread,0
rmc_top_w,hold_slack_ns,0.009333
rmc_top_w,max_delays_ns,2.4
rmc_top_w,period_ns,0.8
rmc_top_w,power_mw,180.438
rmc_top_w,setup_slack_ns,0.01937
rmc_top_w,synth_cells,18679
rmc_top_w,timed_endpoints,32040
rmc_top_w,wire_length_um,612678
