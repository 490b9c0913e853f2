name,figure,value
aggregator,bench_latency_cycles,26
aggregator,bench_latency_spread_cycles,0
aggregator,bench_output_interval_cycles,8
aggregator,bench_workload_end_ns,245828
aggregator,bench_workload_start_ns,165081
aggregator,cell_area_um2,190169
aggregator,core_area_um2,6.75987e+06
aggregator,die_area_um2,6.80539e+06
aggregator,excepted_endpoints,900
aggregator,exceptions,7
aggregator,hold_slack_ns,0.026646
aggregator,max_delays_ns,8.68
aggregator,period_ns,8.68
aggregator,power_mw,58.149
aggregator,setup_slack_ns,0.718574
aggregator,synth_cells,5020
aggregator,timed_endpoints,7489
aggregator,wire_length_um,1.28494e+06
aggregator_eco,bench_latency_cycles,26
aggregator_eco,bench_latency_spread_cycles,0
aggregator_eco,bench_output_interval_cycles,8
aggregator_eco,bench_workload_end_ns,245828
aggregator_eco,bench_workload_start_ns,165081
aggregator_eco,cell_area_um2,191969
aggregator_eco,core_area_um2,6.75987e+06
aggregator_eco,die_area_um2,6.80539e+06
aggregator_eco,excepted_endpoints,898
aggregator_eco,exceptions,7
aggregator_eco,hold_slack_ns,0.025321
aggregator_eco,max_delays_ns,8.68
aggregator_eco,period_ns,8.68
aggregator_eco,power_mw,58.0895
aggregator_eco,setup_slack_ns,0.375516
aggregator_eco,synth_cells,5139
aggregator_eco,timed_endpoints,7487
aggregator_eco,wire_length_um,1.30837e+06
channel_slice,bench_latency_cycles,26
channel_slice,bench_latency_spread_cycles,0
channel_slice,bench_output_interval_cycles,8
channel_slice,bench_workload_end_ns,245828
channel_slice,bench_workload_start_ns,165081
channel_slice,cell_area_um2,329451
channel_slice,core_area_um2,1.13756e+06
channel_slice,die_area_um2,1.15718e+06
channel_slice,excepted_endpoints,68
channel_slice,exceptions,7
channel_slice,hold_slack_ns,0.012618
channel_slice,max_delays_ns,8.68
channel_slice,period_ns,8.68
channel_slice,power_mw,12.2714
channel_slice,setup_slack_ns,0.166241
channel_slice,synth_cells,17539
channel_slice,timed_endpoints,9910
channel_slice,wire_length_um,838562
