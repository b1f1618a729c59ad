name,figure,value
agw_req,bench_reply_latency_cycles,19
agw_req,bench_request_interval_after_mixed_cycles,2.002
agw_req,bench_request_interval_after_stalls_cycles,2
agw_req,bench_request_interval_cycles,2
agw_req,bench_request_interval_flood_long_cycles,2
agw_req,bench_request_interval_flood_one_cycles,2
agw_req,bench_request_interval_flood_short_cycles,2
agw_req,bench_request_interval_flood_short_learning_cycles,2
agw_req,bench_request_interval_misses_cycles,2
agw_req,bench_request_interval_reply_long_cycles,2
agw_req,bench_request_interval_reply_one_cycles,2
agw_req,bench_request_interval_reply_short_cycles,2
agw_req,bench_update_interval_cycles,4
agw_req,bench_update_interval_flood_short_learning_cycles,3.99
agw_req,cell_area_um2,13231.8
agw_req,core_area_um2,31572.7
agw_req,die_area_um2,32426.3
agw_req,excepted_endpoints,0
agw_req,exceptions,1
agw_req,hold_slack_ns,0.004401
agw_req,period_ns,0.833
agw_req,power_mw,68.0747
agw_req,setup_slack_ns,0.023177
agw_req,synth_cells,55422
agw_req,timed_endpoints,113118
agw_req,wire_length_um,1.06058e+06
agw_slice,bench_reply_latency_cycles,19
agw_slice,bench_request_interval_after_mixed_cycles,2.002
agw_slice,bench_request_interval_after_stalls_cycles,2
agw_slice,bench_request_interval_cycles,2
agw_slice,bench_request_interval_flood_long_cycles,2
agw_slice,bench_request_interval_flood_one_cycles,2
agw_slice,bench_request_interval_flood_short_cycles,2
agw_slice,bench_request_interval_flood_short_learning_cycles,2
agw_slice,bench_request_interval_misses_cycles,2
agw_slice,bench_request_interval_reply_long_cycles,2
agw_slice,bench_request_interval_reply_one_cycles,2
agw_slice,bench_request_interval_reply_short_cycles,2
agw_slice,bench_update_interval_cycles,4
agw_slice,bench_update_interval_flood_short_learning_cycles,3.99
agw_slice,cell_area_um2,4565.32
agw_slice,core_area_um2,59389.7
agw_slice,die_area_um2,60457.4
agw_slice,excepted_endpoints,0
agw_slice,exceptions,1
agw_slice,hold_slack_ns,0.010113
agw_slice,period_ns,0.833
agw_slice,power_mw,121.734
agw_slice,setup_slack_ns,0.003478
agw_slice,synth_cells,19001
agw_slice,timed_endpoints,29261
agw_slice,wire_length_um,789977
agw_top,bench_reply_latency_cycles,19
agw_top,bench_request_interval_after_mixed_cycles,2.002
agw_top,bench_request_interval_after_stalls_cycles,2
agw_top,bench_request_interval_cycles,2
agw_top,bench_request_interval_flood_long_cycles,2
agw_top,bench_request_interval_flood_one_cycles,2
agw_top,bench_request_interval_flood_short_cycles,2
agw_top,bench_request_interval_flood_short_learning_cycles,2
agw_top,bench_request_interval_misses_cycles,2
agw_top,bench_request_interval_reply_long_cycles,2
agw_top,bench_request_interval_reply_one_cycles,2
agw_top,bench_request_interval_reply_short_cycles,2
agw_top,bench_update_interval_cycles,4
agw_top,bench_update_interval_flood_short_learning_cycles,3.99
agw_top,cell_area_um2,4523.24
agw_top,core_area_um2,690486
agw_top,die_area_um2,694426
agw_top,excepted_endpoints,0
agw_top,exceptions,1
agw_top,hold_slack_ns,-0.009783
agw_top,period_ns,0.833
agw_top,power_mw,571.448
agw_top,setup_slack_ns,-0.037184
agw_top,synth_cells,15157
agw_top,timed_endpoints,43144
agw_top,wire_length_um,1.47366e+06
