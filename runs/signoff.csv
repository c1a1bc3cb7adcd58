name,figure,value
mee_slice,bench_held_burst_latency_cycles,6
mee_slice,bench_request_interval_cycles,2
mee_slice,bench_return_latency_cycles,5
mee_slice,bench_verify_interval_cycles,2
mee_slice,cell_area_um2,12330.2
mee_slice,core_area_um2,47057.2
mee_slice,die_area_um2,48988.8
mee_slice,excepted_endpoints,0
mee_slice,exceptions,3
mee_slice,hold_slack_ns,0.000209
mee_slice,period_ns,0.892
mee_slice,power_mw,81.3216
mee_slice,setup_slack_ns,-0.026968
mee_slice,synth_cells,76926
mee_slice,timed_endpoints,54482
mee_slice,wire_length_um,913632
mee_top,bench_request_interval_cycles,2
mee_top,bench_return_latency_cycles,5
mee_top,bench_verify_interval_cycles,2
mee_top,cell_area_um2,7568.43
mee_top,core_area_um2,261163
mee_top,die_area_um2,261163
mee_top,excepted_endpoints,980
mee_top,exceptions,14
mee_top,hold_slack_ns,0.004016
mee_top,max_delays_ns,4.00266
mee_top,period_ns,0.892
mee_top,power_mw,359.496
mee_top,setup_slack_ns,-0.066115
mee_top,synth_cells,37447
mee_top,timed_endpoints,59717
mee_top,wire_length_um,836185
