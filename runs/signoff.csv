name,figure,value
brx,bench_peak_latency_cycles,2813
brx,cell_area_um2,888432
brx,core_area_um2,6.68884e+06
brx,die_area_um2,6.90494e+06
brx,excepted_endpoints,696
brx,exceptions,16
brx,hold_slack_ns,0.02475
brx,max_delays_ns,13.333
brx,period_ns,13.333
brx,power_mw,107.179
brx,setup_slack_ns,0
brx,synth_cells,50260
brx,timed_endpoints,63361
brx,wire_length_um,3.57432e+06
