name,figure,value
gw_slice,bench_header_to_rewrite_cycles,15
gw_slice,bench_mbist_cycles,5162
gw_slice,bench_packet_interval_cycles,3
gw_slice,cell_area_um2,7443.88
gw_slice,core_area_um2,26862.2
gw_slice,die_area_um2,28434.5
gw_slice,excepted_endpoints,96
gw_slice,exceptions,9
gw_slice,hold_slack_ns,0.007033
gw_slice,max_delays_ns,0.7407
gw_slice,period_ns,0.7407
gw_slice,power_mw,85.158
gw_slice,setup_slack_ns,0.013656
gw_slice,synth_cells,35308
gw_slice,timed_endpoints,66857
gw_slice,wire_length_um,593437
