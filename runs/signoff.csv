name,figure,value
csm,bench_fft_lanes,1
csm,bench_frame_cycles,8192
csm,bench_track_cycles,4568
csm,bench_traffic_start_ns,52314
csm,cell_area_um2,8660.52
csm,core_area_um2,39997.3
csm,die_area_um2,41393.1
csm,excepted_endpoints,1235
csm,exceptions,25
csm,frame_cycles_at_two_lanes,4096
csm,hold_slack_ns,0.00857
csm,max_delays_ns,10.8889
csm,period_ns,0.8889
csm,power_mw,85.2629
csm,setup_slack_ns,0.030781
csm,synth_cells,49955
csm,timed_endpoints,48468
csm,track_cycles_bound,2468
csm,wire_length_um,431751
csm_eco,bench_fft_lanes,1
csm_eco,bench_frame_cycles,8192
csm_eco,bench_track_cycles,4568
csm_eco,bench_traffic_start_ns,52314
csm_eco,cell_area_um2,8660.52
csm_eco,core_area_um2,39997.3
csm_eco,die_area_um2,41393.1
csm_eco,excepted_endpoints,1235
csm_eco,exceptions,25
csm_eco,frame_cycles_at_two_lanes,4096
csm_eco,hold_slack_ns,0.008601
csm_eco,max_delays_ns,10.8889
csm_eco,period_ns,0.8889
csm_eco,power_mw,85.3017
csm_eco,setup_slack_ns,0.030781
csm_eco,synth_cells,49955
csm_eco,timed_endpoints,48468
csm_eco,track_cycles_bound,2468
csm_eco,wire_length_um,435503
