name,figure,value
aggregator,bench_latency_cycles,26
aggregator,bench_latency_spread_cycles,0
aggregator,bench_output_interval_cycles,8
aggregator,bench_workload_end_ns,245828
aggregator,bench_workload_start_ns,165081
aggregator,cell_area_um2,185640
aggregator,core_area_um2,6.75987e+06
aggregator,die_area_um2,6.80539e+06
aggregator,excepted_endpoints,858
aggregator,exceptions,7
aggregator,hold_slack_ns,0.015189
aggregator,max_delays_ns,8.68
aggregator,period_ns,8.68
aggregator,power_mw,58.36
aggregator,setup_slack_ns,0.308772
aggregator,synth_cells,5050
aggregator,timed_endpoints,7427
aggregator,wire_length_um,1.29557e+06
channel_slice,bench_latency_cycles,26
channel_slice,bench_latency_spread_cycles,0
channel_slice,bench_output_interval_cycles,8
channel_slice,bench_workload_end_ns,245828
channel_slice,bench_workload_start_ns,165081
channel_slice,cell_area_um2,320844
channel_slice,core_area_um2,1.13756e+06
channel_slice,die_area_um2,1.15718e+06
channel_slice,excepted_endpoints,68
channel_slice,exceptions,7
channel_slice,hold_slack_ns,0.016347
channel_slice,max_delays_ns,8.68
channel_slice,period_ns,8.68
channel_slice,power_mw,12.2409
channel_slice,setup_slack_ns,0.268198
channel_slice,synth_cells,17568
channel_slice,timed_endpoints,9908
channel_slice,wire_length_um,832215
