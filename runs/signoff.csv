name,figure,value
zaurak_ics-base,bench_frame_cycles,256
zaurak_ics-base,bench_latency_cycles,267
zaurak_ics-base,bench_traffic_end_ns,454593
zaurak_ics-base,bench_traffic_start_ns,10677
zaurak_ics-base,cell_area_um2,682094
zaurak_ics-base,core_area_um2,4.54317e+06
zaurak_ics-base,die_area_um2,4.64014e+06
zaurak_ics-base,excepted_endpoints,2078
zaurak_ics-base,exceptions,17
zaurak_ics-base,hold_slack_ns,0.02884
zaurak_ics-base,max_delays_ns,53.333
zaurak_ics-base,period_ns,13.333
zaurak_ics-base,power_mw,127.393
zaurak_ics-base,setup_slack_ns,0.051369
zaurak_ics-base,synth_cells,64730
zaurak_ics-base,timed_endpoints,27823
zaurak_ics-base,wire_length_um,4.39598e+06
zaurak_ics-clamp,bench_frame_cycles,256
zaurak_ics-clamp,bench_latency_cycles,267
zaurak_ics-clamp,bench_traffic_end_ns,454593
zaurak_ics-clamp,bench_traffic_start_ns,10677
zaurak_ics-clamp,cell_area_um2,687763
zaurak_ics-clamp,core_area_um2,4.54317e+06
zaurak_ics-clamp,die_area_um2,4.64014e+06
zaurak_ics-clamp,eco_cells_added_or_moved,383
zaurak_ics-clamp,eco_cells_removed,30
zaurak_ics-clamp,eco_cells_resized,219
zaurak_ics-clamp,excepted_endpoints,2114
zaurak_ics-clamp,exceptions,17
zaurak_ics-clamp,hold_slack_ns,0.025262
zaurak_ics-clamp,max_delays_ns,53.333
zaurak_ics-clamp,period_ns,13.333
zaurak_ics-clamp,power_mw,127.796
zaurak_ics-clamp,setup_slack_ns,0.03727
zaurak_ics-clamp,synth_cells,65027
zaurak_ics-clamp,timed_endpoints,27913
zaurak_ics-clamp,wire_length_um,4.47531e+06
