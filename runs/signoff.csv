name,figure,value
mee_slice,bench_request_interval_cycles,2
mee_slice,bench_return_latency_cycles,5
mee_slice,bench_verify_interval_cycles,2
mee_slice,cell_area_um2,12004.5
mee_slice,core_area_um2,47057.2
mee_slice,die_area_um2,48988.8
mee_slice,excepted_endpoints,0
mee_slice,exceptions,3
mee_slice,hold_slack_ns,-0.021804
mee_slice,period_ns,0.892
mee_slice,power_mw,80.83
mee_slice,setup_slack_ns,-0.058357
mee_slice,synth_cells,75836
mee_slice,timed_endpoints,54471
mee_slice,wire_length_um,856589
