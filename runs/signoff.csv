name,figure,value
ermenek_gw,bench_header_to_rewrite_cycles,15
ermenek_gw,bench_mbist_cycles,5162
ermenek_gw,bench_packet_interval_cycles,3
ermenek_gw,cell_area_um2,8895.43
ermenek_gw,core_area_um2,231305
ermenek_gw,die_area_um2,231305
ermenek_gw,excepted_endpoints,1834
ermenek_gw,exceptions,21
ermenek_gw,hold_slack_ns,0.011996
ermenek_gw,max_delays_ns,0.7407
ermenek_gw,period_ns,0.7407
ermenek_gw,power_mw,366.599
ermenek_gw,setup_slack_ns,0.010025
ermenek_gw,synth_cells,31865
ermenek_gw,timed_endpoints,94537
ermenek_gw,wire_length_um,1.95756e+06
gw_slice,bench_header_to_rewrite_cycles,15
gw_slice,bench_mbist_cycles,5162
gw_slice,bench_packet_interval_cycles,3
gw_slice,cell_area_um2,7292.45
gw_slice,core_area_um2,26862.2
gw_slice,die_area_um2,28434.5
gw_slice,excepted_endpoints,96
gw_slice,exceptions,9
gw_slice,hold_slack_ns,0.002603
gw_slice,max_delays_ns,0.7407
gw_slice,period_ns,0.7407
gw_slice,power_mw,85.0715
gw_slice,setup_slack_ns,0.012137
gw_slice,synth_cells,35169
gw_slice,timed_endpoints,66857
gw_slice,wire_length_um,610566
