name,figure,value
csm,bench_fft_lanes,1
csm,bench_frame_cycles,8192
csm,bench_track_cycles,4568
csm,bench_traffic_start_ns,52314
csm,cell_area_um2,8664.78
csm,core_area_um2,39997.3
csm,die_area_um2,41393.1
csm,excepted_endpoints,1235
csm,exceptions,25
csm,frame_cycles_at_two_lanes,4096
csm,hold_slack_ns,0.003357
csm,max_delays_ns,10.8889
csm,period_ns,0.8889
csm,power_mw,85.1964
csm,setup_slack_ns,0.03251
csm,synth_cells,49955
csm,timed_endpoints,48468
csm,track_cycles_bound,2468
csm,wire_length_um,440139
