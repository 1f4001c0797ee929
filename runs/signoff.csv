name,figure,value
whitchurch_hdr,bench_lanes,1
whitchurch_hdr,bench_latency_cycles,4294
whitchurch_hdr,bench_line_cycles,1056
whitchurch_hdr,cell_area_um2,19483.7
whitchurch_hdr,core_area_um2,55864.9
whitchurch_hdr,die_area_um2,57318.2
whitchurch_hdr,excepted_endpoints,0
whitchurch_hdr,exceptions,2
whitchurch_hdr,hold_slack_ns,0.008591
whitchurch_hdr,latency_margin_cycles,2
whitchurch_hdr,line_overrun_cycles,0
whitchurch_hdr,period_ns,1
whitchurch_hdr,power_mw,123.354
whitchurch_hdr,setup_slack_ns,0.014383
whitchurch_hdr,synth_cells,129206
whitchurch_hdr,timed_endpoints,75000
whitchurch_hdr,wire_length_um,695485
