name,figure,value
tmn,bench_curve_update_cycles,4391
tmn,bench_init_cycles,267
tmn,bench_latency_cycles,32
tmn,bench_pixels_per_cycle,2
tmn,cell_area_um2,22765
tmn,core_area_um2,63638.8
tmn,die_area_um2,66288.8
tmn,excepted_endpoints,5320
tmn,exceptions,6
tmn,hold_slack_ns,0.001417
tmn,latency_spread_cycles,0
tmn,multicycles,3
tmn,period_ns,0.943
tmn,power_mw,239.542
tmn,setup_slack_ns,0.007717
tmn,synth_cells,154180
tmn,throughput_gpixel_s,2.12089
tmn,timed_endpoints,90722
tmn,wire_length_um,1.10432e+06
