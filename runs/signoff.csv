name,figure,value
agw_slice,bench_reply_latency_cycles,19
agw_slice,bench_request_interval_cycles,2
agw_slice,bench_update_interval_cycles,4
agw_slice,cell_area_um2,4966.82
agw_slice,core_area_um2,59646.2
agw_slice,die_area_um2,60726.4
agw_slice,synth_cells,20021
agw_slice,wire_length_um,786153
