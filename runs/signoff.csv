name,figure,value
rmc_bank,bench_hit_latency_max,9
rmc_bank,bench_hit_latency_min,9
rmc_bank,bench_lookups_per_kcycle,1863
rmc_bank,cell_area_um2,3889.16
rmc_bank,core_area_um2,10906.1
rmc_bank,die_area_um2,10906.1
rmc_bank,excepted_endpoints,0
rmc_bank,exceptions,2
rmc_bank,hold_slack_ns,0.012532
rmc_bank,period_ns,0.889
rmc_bank,power_mw,30.2475
rmc_bank,setup_slack_ns,0.031106
rmc_bank,synth_cells,19098
rmc_bank,timed_endpoints,23222
rmc_bank,wire_length_um,180442
