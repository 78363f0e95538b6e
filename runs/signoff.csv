name,figure,value
brx,bench_peak_latency_cycles,2813
brx,cell_area_um2,956995
brx,core_area_um2,6.85141e+06
brx,die_area_um2,7.0701e+06
brx,excepted_endpoints,640
brx,exceptions,16
brx,hold_slack_ns,-0.113593
brx,max_delays_ns,13.333
brx,period_ns,13.333
brx,power_mw,98.137
brx,setup_slack_ns,-0.113896
brx,synth_cells,55638
brx,timed_endpoints,62858
brx,wire_length_um,3.77123e+06
