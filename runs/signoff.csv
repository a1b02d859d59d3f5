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
bsu-band_eco,bench_frame_cycles,512
bsu-band_eco,bench_track_latency_cycles,198
bsu-band_eco,cell_area_um2,943187
bsu-band_eco,core_area_um2,2.22185e+06
bsu-band_eco,die_area_um2,2.26838e+06
bsu-band_eco,excepted_endpoints,422
bsu-band_eco,exceptions,11
bsu-band_eco,hold_slack_ns,0.093769
bsu-band_eco,max_delays_ns,7.5
bsu-band_eco,period_ns,7.5
bsu-band_eco,power_mw,34.4618
bsu-band_eco,setup_slack_ns,0.73391
bsu-band_eco,synth_cells,39267
bsu-band_eco,timed_endpoints,39635
bsu-band_eco,wire_length_um,3.87898e+06
bsu-lp,bench_frame_cycles,512
bsu-lp,bench_track_latency_cycles,198
bsu-lp,cell_area_um2,953547
bsu-lp,core_area_um2,2.22185e+06
bsu-lp,die_area_um2,2.26838e+06
bsu-lp,excepted_endpoints,422
bsu-lp,exceptions,11
bsu-lp,hold_slack_ns,0.136461
bsu-lp,max_delays_ns,7.5
bsu-lp,period_ns,7.5
bsu-lp,power_mw,21.6256
bsu-lp,setup_slack_ns,0.412203
bsu-lp,synth_cells,36439
bsu-lp,timed_endpoints,39715
bsu-lp,wire_length_um,3.5644e+06
bsu150,bench_frame_cycles,512
bsu150,bench_track_latency_cycles,198
bsu150,cell_area_um2,974926
bsu150,core_area_um2,2.22185e+06
bsu150,die_area_um2,2.26838e+06
bsu150,excepted_endpoints,422
bsu150,exceptions,11
bsu150,hold_slack_ns,0.077413
bsu150,max_delays_ns,6.667
bsu150,period_ns,6.667
bsu150,power_mw,39.3895
bsu150,setup_slack_ns,0.699043
bsu150,synth_cells,39504
bsu150,timed_endpoints,39635
bsu150,wire_length_um,3.70418e+06
bsu150-regen,bench_frame_cycles,512
bsu150-regen,bench_track_latency_cycles,198
bsu150-regen,cell_area_um2,974926
bsu150-regen,core_area_um2,2.22185e+06
bsu150-regen,die_area_um2,2.26838e+06
bsu150-regen,excepted_endpoints,422
bsu150-regen,exceptions,11
bsu150-regen,hold_slack_ns,0.076795
bsu150-regen,max_delays_ns,6.667
bsu150-regen,period_ns,6.667
bsu150-regen,power_mw,39.395
bsu150-regen,setup_slack_ns,0.656208
bsu150-regen,synth_cells,39435
bsu150-regen,timed_endpoints,39635
bsu150-regen,wire_length_um,3.70813e+06
bsu2,bench_frame_cycles,1023
bsu2,bench_track_latency_cycles,201
bsu2,cell_area_um2,754052
bsu2,core_area_um2,1.77771e+06
bsu2,die_area_um2,1.81935e+06
bsu2,excepted_endpoints,422
bsu2,exceptions,11
bsu2,hold_slack_ns,0.12151
bsu2,max_delays_ns,7.5
bsu2,period_ns,7.5
bsu2,power_mw,24.3213
bsu2,setup_slack_ns,0.674955
bsu2,synth_cells,30049
bsu2,timed_endpoints,31261
bsu2,wire_length_um,2.6399e+06
