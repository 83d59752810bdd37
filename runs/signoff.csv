name,figure,value
gw_slice,bench_header_to_rewrite_cycles,15.0
gw_slice,bench_mbist_cycles,5162.0
gw_slice,bench_packet_interval_cycles,3.0
gw_slice,cell_area_um2,7443.87732
gw_slice,core_area_um2,26862.192
gw_slice,die_area_um2,28434.4992
gw_slice,excepted_endpoints,96
gw_slice,exceptions,9
gw_slice,hold_slack_ns,0.007033
gw_slice,max_delays_ns,0.7407
gw_slice,period_ns,0.7407
gw_slice,power_mw,85.15802507921214
gw_slice,setup_slack_ns,0.013656
gw_slice,synth_cells,35308
gw_slice,timed_endpoints,66857
gw_slice,wire_length_um,593437.184
ermenek_gw,bench_header_to_rewrite_cycles,15.0
ermenek_gw,bench_mbist_cycles,5162.0
ermenek_gw,bench_packet_interval_cycles,3.0
ermenek_gw,cell_area_um2,9831.42522
ermenek_gw,core_area_um2,231304.58496
ermenek_gw,die_area_um2,231304.58496
ermenek_gw,excepted_endpoints,1830
ermenek_gw,exceptions,21
ermenek_gw,hold_slack_ns,0.005826
ermenek_gw,max_delays_ns,0.7407
ermenek_gw,period_ns,0.7407
ermenek_gw,power_mw,368.8509007837274
ermenek_gw,setup_slack_ns,0.007774
ermenek_gw,synth_cells,31851
ermenek_gw,timed_endpoints,94507
ermenek_gw,wire_length_um,1961775.354
