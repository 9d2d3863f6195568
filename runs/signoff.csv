name,figure,value
ddsu,bench_divide_interval_cycles,18.45
ddsu,bench_divide_latency_cycles,39
ddsu,bench_sqrt_latency_cycles,54
ddsu,bench_workload_end_ns,57026.8
ddsu,bench_workload_start_ns,54423.7
ddsu,cell_area_um2,4262.27
ddsu,core_area_um2,12308.4
ddsu,die_area_um2,12802.4
ddsu,excepted_endpoints,860
ddsu,exceptions,22
ddsu,hold_slack_ns,0.017134
ddsu,max_delays_ns,1.111
ddsu,period_ns,1.111
ddsu,power_mw,22.7426
ddsu,setup_slack_ns,0.031635
ddsu,synth_cells,25092
ddsu,timed_endpoints,18398
ddsu,wire_length_um,199291
ddsu_1ghz,bench_divide_interval_cycles,18.45
ddsu_1ghz,bench_divide_latency_cycles,39
ddsu_1ghz,bench_single_issue_interval_cycles,34
ddsu_1ghz,bench_sqrt_latency_cycles,54
ddsu_1ghz,bench_workload_end_ns,56730.2
ddsu_1ghz,bench_workload_start_ns,54387.2
ddsu_1ghz,cell_area_um2,4272.44
ddsu_1ghz,core_area_um2,12308.4
ddsu_1ghz,die_area_um2,12802.4
ddsu_1ghz,excepted_endpoints,864
ddsu_1ghz,exceptions,24
ddsu_1ghz,hold_slack_ns,0.016884
ddsu_1ghz,max_delays_ns,1
ddsu_1ghz,period_ns,1
ddsu_1ghz,power_mw,25.0223
ddsu_1ghz,setup_slack_ns,0.030523
ddsu_1ghz,synth_cells,25652
ddsu_1ghz,timed_endpoints,18410
ddsu_1ghz,wire_length_um,204375
ddsu_compact,bench_divide_interval_cycles,18.45
ddsu_compact,bench_divide_latency_cycles,39
ddsu_compact,bench_single_issue_interval_cycles,34
ddsu_compact,bench_sqrt_latency_cycles,54
ddsu_compact,bench_workload_end_ns,57026.8
ddsu_compact,bench_workload_start_ns,54423.7
ddsu_compact,cell_area_um2,4282.15
ddsu_compact,core_area_um2,11000
ddsu_compact,die_area_um2,11467.2
ddsu_compact,excepted_endpoints,864
ddsu_compact,exceptions,38
ddsu_compact,hold_slack_ns,0.012968
ddsu_compact,max_delays_ns,1.111
ddsu_compact,period_ns,1.111
ddsu_compact,power_mw,23.4134
ddsu_compact,setup_slack_ns,0.048092
ddsu_compact,synth_cells,25009
ddsu_compact,timed_endpoints,18410
ddsu_compact,wire_length_um,235815
ddsu_lowpower,bench_divide_interval_cycles,18.45
ddsu_lowpower,bench_divide_latency_cycles,39
ddsu_lowpower,bench_single_issue_interval_cycles,34
ddsu_lowpower,bench_sqrt_latency_cycles,54
ddsu_lowpower,bench_workload_end_ns,57026.8
ddsu_lowpower,bench_workload_start_ns,54423.7
ddsu_lowpower,cell_area_um2,4242.24
ddsu_lowpower,core_area_um2,12308.4
ddsu_lowpower,die_area_um2,12802.4
ddsu_lowpower,excepted_endpoints,864
ddsu_lowpower,exceptions,38
ddsu_lowpower,hold_slack_ns,0.012489
ddsu_lowpower,max_delays_ns,1.111
ddsu_lowpower,period_ns,1.111
ddsu_lowpower,power_mw,12.9966
ddsu_lowpower,setup_slack_ns,0.032933
ddsu_lowpower,synth_cells,25001
ddsu_lowpower,timed_endpoints,18122
ddsu_lowpower,wire_length_um,201603
ddsu_ordering,bench_divide_interval_cycles,18.45
ddsu_ordering,bench_divide_latency_cycles,39
ddsu_ordering,bench_single_issue_interval_cycles,34
ddsu_ordering,bench_sqrt_latency_cycles,54
ddsu_ordering,bench_workload_end_ns,57026.8
ddsu_ordering,bench_workload_start_ns,54423.7
ddsu_ordering,cell_area_um2,4274.71
ddsu_ordering,core_area_um2,12308.4
ddsu_ordering,die_area_um2,12802.4
ddsu_ordering,excepted_endpoints,864
ddsu_ordering,exceptions,38
ddsu_ordering,hold_slack_ns,0.01563
ddsu_ordering,max_delays_ns,1.111
ddsu_ordering,period_ns,1.111
ddsu_ordering,power_mw,12.6712
ddsu_ordering,setup_slack_ns,0.027084
ddsu_ordering,synth_cells,25502
ddsu_ordering,timed_endpoints,18364
ddsu_ordering,wire_length_um,176312
ddsu_rounding,bench_divide_interval_cycles,18.45
ddsu_rounding,bench_divide_latency_cycles,39
ddsu_rounding,bench_single_issue_interval_cycles,34
ddsu_rounding,bench_sqrt_latency_cycles,54
ddsu_rounding,bench_workload_end_ns,57026.8
ddsu_rounding,bench_workload_start_ns,54423.7
ddsu_rounding,cell_area_um2,4274.71
ddsu_rounding,core_area_um2,12308.4
ddsu_rounding,die_area_um2,12802.4
ddsu_rounding,excepted_endpoints,864
ddsu_rounding,exceptions,38
ddsu_rounding,hold_slack_ns,0.01563
ddsu_rounding,max_delays_ns,1.111
ddsu_rounding,period_ns,1.111
ddsu_rounding,power_mw,12.66
ddsu_rounding,setup_slack_ns,0.027084
ddsu_rounding,synth_cells,25658
ddsu_rounding,timed_endpoints,18364
ddsu_rounding,wire_length_um,176251
ddsu_single_issue,bench_divide_interval_cycles,18.45
ddsu_single_issue,bench_divide_latency_cycles,39
ddsu_single_issue,bench_single_issue_interval_cycles,34
ddsu_single_issue,bench_sqrt_latency_cycles,54
ddsu_single_issue,bench_workload_end_ns,57026.8
ddsu_single_issue,bench_workload_start_ns,54423.7
ddsu_single_issue,cell_area_um2,4262.27
ddsu_single_issue,core_area_um2,12308.4
ddsu_single_issue,die_area_um2,12802.4
ddsu_single_issue,excepted_endpoints,864
ddsu_single_issue,exceptions,24
ddsu_single_issue,hold_slack_ns,0.017322
ddsu_single_issue,max_delays_ns,1.111
ddsu_single_issue,period_ns,1.111
ddsu_single_issue,power_mw,22.7461
ddsu_single_issue,setup_slack_ns,0.031635
ddsu_single_issue,synth_cells,24906
ddsu_single_issue,timed_endpoints,18410
ddsu_single_issue,wire_length_um,199532
ddsu_widemem,bench_divide_interval_cycles,18.45
ddsu_widemem,bench_divide_latency_cycles,39
ddsu_widemem,bench_single_issue_interval_cycles,34
ddsu_widemem,bench_sqrt_latency_cycles,54
ddsu_widemem,bench_workload_end_ns,57026.8
ddsu_widemem,bench_workload_start_ns,54423.7
ddsu_widemem,cell_area_um2,4274.71
ddsu_widemem,core_area_um2,12308.4
ddsu_widemem,die_area_um2,12802.4
ddsu_widemem,excepted_endpoints,864
ddsu_widemem,exceptions,38
ddsu_widemem,hold_slack_ns,0.015606
ddsu_widemem,max_delays_ns,1.111
ddsu_widemem,period_ns,1.111
ddsu_widemem,power_mw,12.6592
ddsu_widemem,setup_slack_ns,0.029992
ddsu_widemem,synth_cells,25395
ddsu_widemem,timed_endpoints,18364
ddsu_widemem,wire_length_um,175764
