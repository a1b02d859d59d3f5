name,figure,value
bsu,bench_frame_cycles,512
bsu,bench_track_latency_cycles,198
bsu,cell_area_um2,916807
bsu,core_area_um2,2.22185e+06
bsu,die_area_um2,2.26838e+06
bsu,excepted_endpoints,422
bsu,exceptions,11
bsu,hold_slack_ns,0.09334
bsu,max_delays_ns,7.5
bsu,period_ns,7.5
bsu,power_mw,32.377
bsu,setup_slack_ns,0.734926
bsu,synth_cells,38360
bsu,timed_endpoints,38591
bsu,wire_length_um,3.70651e+06
