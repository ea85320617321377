name,figure,value
ecd_chip,bench_axis_rate_m24_pct,100
ecd_chip,bench_axis_rate_pct,100
ecd_chip,bench_busy_end_ns,906879
ecd_chip,bench_busy_start_ns,845071
ecd_chip,bench_idle_end_ns,89547.2
ecd_chip,bench_idle_start_ns,6347.2
ecd_chip,cell_area_um2,497592
ecd_chip,core_area_um2,4.61493e+06
ecd_chip,die_area_um2,7.79861e+06
ecd_chip,excepted_endpoints,1940
ecd_chip,exceptions,19
ecd_chip,hold_slack_ns,0.102847
ecd_chip,max_delays_ns,173.2
ecd_chip,multicycles,3
ecd_chip,period_ns,6.4
ecd_chip,power_mw,125.356
ecd_chip,setup_slack_ns,0.348585
ecd_chip,synth_cells,22092
ecd_chip,timed_endpoints,37057
ecd_chip,wire_length_um,1.79381e+06
ecd_chip-eco,bench_axis_rate_m24_pct,100
ecd_chip-eco,bench_axis_rate_pct,100
ecd_chip-eco,bench_busy_end_ns,906679
ecd_chip-eco,bench_busy_start_ns,844911
ecd_chip-eco,bench_idle_end_ns,87907.2
ecd_chip-eco,bench_idle_start_ns,6307.2
ecd_chip-eco,cell_area_um2,492827
ecd_chip-eco,core_area_um2,3.89353e+06
ecd_chip-eco,die_area_um2,7.79861e+06
ecd_chip-eco,excepted_endpoints,1724
ecd_chip-eco,exceptions,19
ecd_chip-eco,hold_slack_ns,0.101631
ecd_chip-eco,max_delays_ns,118.8
ecd_chip-eco,multicycles,3
ecd_chip-eco,period_ns,6.4
ecd_chip-eco,power_mw,124.609
ecd_chip-eco,setup_slack_ns,0.172454
ecd_chip-eco,synth_cells,21646
ecd_chip-eco,timed_endpoints,36394
ecd_chip-eco,wire_length_um,2.00024e+06
ecd_part,bench_cycles,14924
ecd_part,bench_result_latency_cycles,19
ecd_part,bench_result_rate_pct,100
ecd_part,bench_workload_end_ns,89312
ecd_part,bench_workload_start_ns,27872
ecd_part,cell_area_um2,427469
ecd_part,core_area_um2,899021
ecd_part,die_area_um2,912994
ecd_part,excepted_endpoints,0
ecd_part,exceptions,4
ecd_part,hold_slack_ns,0.097695
ecd_part,period_ns,6.4
ecd_part,power_mw,26.7629
ecd_part,setup_slack_ns,0.41468
ecd_part,synth_cells,23138
ecd_part,timed_endpoints,36639
ecd_part,wire_length_um,1.24174e+06
