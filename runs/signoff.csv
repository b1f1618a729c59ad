name,figure,value
agw_req,bench_reply_latency_cycles,19
agw_req,bench_request_interval_cycles,2
agw_req,bench_update_interval_cycles,4
agw_req,cell_area_um2,12047.4
agw_req,core_area_um2,29499.3
agw_req,die_area_um2,30361
agw_req,excepted_endpoints,0
agw_req,exceptions,1
agw_req,hold_slack_ns,-0.000145
agw_req,period_ns,0.833
agw_req,power_mw,55.8644
agw_req,setup_slack_ns,-0.11094
agw_req,synth_cells,47157
agw_req,timed_endpoints,105477
agw_req,wire_length_um,1.05535e+06
agw_slice,bench_reply_latency_cycles,19
agw_slice,bench_request_interval_cycles,2
agw_slice,bench_update_interval_cycles,4
agw_slice,cell_area_um2,4966.82
agw_slice,core_area_um2,59646.2
agw_slice,die_area_um2,60726.4
agw_slice,synth_cells,20021
agw_slice,wire_length_um,786153
