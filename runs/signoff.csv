name,figure,value
ecd_chip,bench_axis_rate_m24_pct,100
ecd_chip,bench_axis_rate_pct,100
ecd_chip,bench_busy_end_ns,906679
ecd_chip,bench_busy_start_ns,844911
ecd_chip,bench_idle_end_ns,87907.2
ecd_chip,bench_idle_start_ns,6307.2
ecd_chip,cell_area_um2,443173
ecd_chip,core_area_um2,4.31613e+06
ecd_chip,die_area_um2,7.84e+06
ecd_chip,excepted_endpoints,2868
ecd_chip,exceptions,19
ecd_chip,hold_slack_ns,0.083988
ecd_chip,max_delays_ns,128.8
ecd_chip,multicycles,3
ecd_chip,period_ns,6.4
ecd_chip,power_mw,123.471
ecd_chip,setup_slack_ns,0.05073
ecd_chip,synth_cells,20913
ecd_chip,timed_endpoints,34615
ecd_chip,wire_length_um,1.6264e+06
ecd_part,bench_cycles,14859
ecd_part,bench_result_latency_cycles,19
ecd_part,bench_result_rate_pct,100
ecd_part,bench_workload_end_ns,89312
ecd_part,bench_workload_start_ns,27872
ecd_part,cell_area_um2,421447
ecd_part,core_area_um2,847152
ecd_part,die_area_um2,862716
ecd_part,excepted_endpoints,0
ecd_part,exceptions,4
ecd_part,hold_slack_ns,0.07978
ecd_part,period_ns,6.4
ecd_part,power_mw,26.4827
ecd_part,setup_slack_ns,0.277582
ecd_part,synth_cells,22789
ecd_part,timed_endpoints,36374
ecd_part,wire_length_um,1.20834e+06
