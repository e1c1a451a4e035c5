name,figure,value
csm,bench_fft_lanes,1
csm,bench_frame_cycles,8192
csm,bench_track_cycles,4568
csm,bench_traffic_start_ns,52314
csm,cell_area_um2,8408.64
csm,core_area_um2,39410.7
csm,die_area_um2,40796.6
csm,excepted_endpoints,833
csm,exceptions,25
csm,frame_cycles_at_two_lanes,4096
csm,hold_slack_ns,0.00305
csm,logic_power_mw,23.7925
csm,max_delays_ns,10.8889
csm,period_ns,0.8889
csm,power_mw,82.3762
csm,setup_slack_ns,0.029631
csm,synth_cells,48622
csm,timed_endpoints,48498
csm,track_cycles_bound,2468
csm,wire_length_um,425636
csm_eco,bench_fft_lanes,1
csm_eco,bench_frame_cycles,8192
csm_eco,bench_track_cycles,4568
csm_eco,bench_traffic_start_ns,52314
csm_eco,cell_area_um2,8408.64
csm_eco,core_area_um2,39410.7
csm_eco,die_area_um2,40796.6
csm_eco,excepted_endpoints,833
csm_eco,exceptions,25
csm_eco,frame_cycles_at_two_lanes,4096
csm_eco,hold_slack_ns,0.00305
csm_eco,logic_power_mw,23.8291
csm_eco,max_delays_ns,10.8889
csm_eco,period_ns,0.8889
csm_eco,power_mw,82.4128
csm_eco,setup_slack_ns,0.029631
csm_eco,synth_cells,48622
csm_eco,timed_endpoints,48498
csm_eco,track_cycles_bound,2468
csm_eco,wire_length_um,429097
