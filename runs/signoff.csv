name,figure,value
pzr,bench_crossings,2062
pzr,bench_interval_cycles_max,3
pzr,bench_interval_cycles_min,3
pzr,bench_latency_cycles_max,14
pzr,bench_latency_cycles_min,14
pzr,cell_area_um2,431829
pzr,core_area_um2,1.95673e+06
pzr,die_area_um2,2.00404e+06
pzr,excepted_endpoints,0
pzr,exceptions,1
pzr,hold_slack_ns,0.09243
pzr,latency_spread_cycles,0
pzr,period_ns,8.3167
pzr,power_mw,96.6267
pzr,setup_slack_ns,0.447935
pzr,synth_cells,21270
pzr,timed_endpoints,15859
pzr,wire_length_um,1.77194e+06
pzr-eco1,bench_crossings,2062
pzr-eco1,bench_interval_cycles_max,3
pzr-eco1,bench_interval_cycles_min,3
pzr-eco1,bench_latency_cycles_max,14
pzr-eco1,bench_latency_cycles_min,14
pzr-eco1,cell_area_um2,379206
pzr-eco1,core_area_um2,1.91621e+06
pzr-eco1,die_area_um2,1.96379e+06
pzr-eco1,excepted_endpoints,0
pzr-eco1,exceptions,1
pzr-eco1,hold_slack_ns,0.117787
pzr-eco1,latency_spread_cycles,0
pzr-eco1,period_ns,8.3167
pzr-eco1,power_mw,94.7109
pzr-eco1,setup_slack_ns,0.221493
pzr-eco1,synth_cells,19565
pzr-eco1,timed_endpoints,14890
pzr-eco1,wire_length_um,1.50858e+06
pzr-eco2,bench_crossings,2062
pzr-eco2,bench_interval_cycles_max,3
pzr-eco2,bench_interval_cycles_min,3
pzr-eco2,bench_latency_cycles_max,14
pzr-eco2,bench_latency_cycles_min,14
pzr-eco2,cell_area_um2,396626
pzr-eco2,core_area_um2,1.91621e+06
pzr-eco2,die_area_um2,1.96379e+06
pzr-eco2,excepted_endpoints,0
pzr-eco2,exceptions,1
pzr-eco2,hold_slack_ns,0.121261
pzr-eco2,latency_spread_cycles,0
pzr-eco2,period_ns,8.3167
pzr-eco2,power_mw,95.296
pzr-eco2,setup_slack_ns,0.193399
pzr-eco2,synth_cells,19496
pzr-eco2,timed_endpoints,15155
pzr-eco2,wire_length_um,1.48852e+06
pzr-grade,bench_crossings,2062
pzr-grade,bench_interval_cycles_max,3
pzr-grade,bench_interval_cycles_min,3
pzr-grade,bench_latency_cycles_max,14
pzr-grade,bench_latency_cycles_min,14
pzr-grade,cell_area_um2,431829
pzr-grade,core_area_um2,1.95673e+06
pzr-grade,die_area_um2,2.00404e+06
pzr-grade,excepted_endpoints,0
pzr-grade,exceptions,1
pzr-grade,hold_slack_ns,0.09243
pzr-grade,latency_spread_cycles,0
pzr-grade,period_ns,7.5606
pzr-grade,power_mw,106.289
pzr-grade,setup_slack_ns,0.175437
pzr-grade,synth_cells,21270
pzr-grade,timed_endpoints,15859
pzr-grade,wire_length_um,1.77194e+06
