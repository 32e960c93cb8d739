name,figure,value
sf_slice,bench_cycles,4832
sf_slice,bench_grant_latency_cycles,6
sf_slice,bench_idle_output_toggles,0
sf_slice,bench_quarter_accept_per_cycle,0.25
sf_slice,bench_ready_recovery_ns,29.8
sf_slice,bench_throughput_per_cycle,0.9943
sf_slice,bench_window_end_ns,3122.3
sf_slice,bench_window_start_ns,620.3
sf_slice,cell_area_um2,13201.6
sf_slice,core_area_um2,82631.9
sf_slice,die_area_um2,83913.4
sf_slice,excepted_endpoints,110
sf_slice,exceptions,10
sf_slice,hold_slack_ns,0.005849
sf_slice,max_delays_ns,10.8333
sf_slice,period_ns,0.8333
sf_slice,power_mw,92.6556
sf_slice,setup_slack_ns,0.046585
sf_slice,synth_cells,70299
sf_slice,timed_endpoints,94325
sf_slice,wire_length_um,816446
sf_slice_1p4g,bench_cycles,5042
sf_slice_1p4g,bench_grant_latency_cycles,6
sf_slice_1p4g,bench_idle_output_toggles,0
sf_slice_1p4g,bench_quarter_accept_per_cycle,0.25
sf_slice_1p4g,bench_ready_recovery_ns,29.1
sf_slice_1p4g,bench_throughput_per_cycle,0.9943
sf_slice_1p4g,bench_window_end_ns,2690.2
sf_slice_1p4g,bench_window_start_ns,548.2
sf_slice_1p4g,cell_area_um2,13647.7
sf_slice_1p4g,core_area_um2,82631.9
sf_slice_1p4g,die_area_um2,83913.4
sf_slice_1p4g,excepted_endpoints,142
sf_slice_1p4g,exceptions,10
sf_slice_1p4g,hold_slack_ns,0.008547
sf_slice_1p4g,max_delays_ns,10.7142
sf_slice_1p4g,period_ns,0.7142
sf_slice_1p4g,power_mw,116.532
sf_slice_1p4g,setup_slack_ns,0.029136
sf_slice_1p4g,synth_cells,72447
sf_slice_1p4g,timed_endpoints,94765
sf_slice_1p4g,wire_length_um,840864
sf_slice_compact,bench_bank_accept_per_cycle,0.5
sf_slice_compact,bench_bank_four_sets_accept_per_cycle,0.5
sf_slice_compact,bench_cycles,5028
sf_slice_compact,bench_grant_latency_cycles,6
sf_slice_compact,bench_quarter_accept_per_cycle,0.25
sf_slice_compact,bench_ready_recovery_ns,29.1
sf_slice_compact,bench_throughput_per_cycle,0.999
sf_slice_compact,bench_window_end_ns,2690.2
sf_slice_compact,bench_window_start_ns,548.2
sf_slice_compact,cell_area_um2,13219
sf_slice_compact,core_area_um2,74183.5
sf_slice_compact,die_area_um2,75398
sf_slice_compact,excepted_endpoints,142
sf_slice_compact,exceptions,10
sf_slice_compact,hold_slack_ns,0.001749
sf_slice_compact,max_delays_ns,10.7142
sf_slice_compact,period_ns,0.7142
sf_slice_compact,power_mw,115.539
sf_slice_compact,setup_slack_ns,0.025186
sf_slice_compact,synth_cells,71367
sf_slice_compact,timed_endpoints,94675
sf_slice_compact,wire_length_um,883227
sf_slice_eco1,bench_cycles,4832
sf_slice_eco1,bench_grant_latency_cycles,6
sf_slice_eco1,bench_idle_output_toggles,0
sf_slice_eco1,bench_quarter_accept_per_cycle,0.25
sf_slice_eco1,bench_ready_recovery_ns,29.8
sf_slice_eco1,bench_throughput_per_cycle,0.9943
sf_slice_eco1,bench_window_end_ns,3122.3
sf_slice_eco1,bench_window_start_ns,620.3
sf_slice_eco1,cell_area_um2,13284.5
sf_slice_eco1,core_area_um2,82631.9
sf_slice_eco1,die_area_um2,83913.4
sf_slice_eco1,excepted_endpoints,142
sf_slice_eco1,exceptions,10
sf_slice_eco1,hold_slack_ns,0.007188
sf_slice_eco1,max_delays_ns,10.8333
sf_slice_eco1,period_ns,0.8333
sf_slice_eco1,power_mw,92.4845
sf_slice_eco1,setup_slack_ns,0.004063
sf_slice_eco1,synth_cells,70797
sf_slice_eco1,timed_endpoints,94565
sf_slice_eco1,wire_length_um,837869
sf_slice_eco2,bench_cycles,5042
sf_slice_eco2,bench_grant_latency_cycles,6
sf_slice_eco2,bench_idle_output_toggles,0
sf_slice_eco2,bench_quarter_accept_per_cycle,0.25
sf_slice_eco2,bench_ready_recovery_ns,29.1
sf_slice_eco2,bench_throughput_per_cycle,0.9943
sf_slice_eco2,bench_window_end_ns,2690.2
sf_slice_eco2,bench_window_start_ns,548.2
sf_slice_eco2,cell_area_um2,13647.7
sf_slice_eco2,core_area_um2,82631.9
sf_slice_eco2,die_area_um2,83913.4
sf_slice_eco2,excepted_endpoints,142
sf_slice_eco2,exceptions,10
sf_slice_eco2,hold_slack_ns,0.008547
sf_slice_eco2,max_delays_ns,10.7142
sf_slice_eco2,period_ns,0.7142
sf_slice_eco2,power_mw,116.532
sf_slice_eco2,setup_slack_ns,0.029136
sf_slice_eco2,synth_cells,71236
sf_slice_eco2,timed_endpoints,94765
sf_slice_eco2,wire_length_um,840898
