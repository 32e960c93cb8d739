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
