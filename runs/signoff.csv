name,figure,value
brx,bench_peak_latency_cycles,2813
brx,cell_area_um2,895951
brx,core_area_um2,6.68988e+06
brx,die_area_um2,6.906e+06
brx,excepted_endpoints,640
brx,exceptions,16
brx,hold_slack_ns,0.099247
brx,max_delays_ns,13.333
brx,period_ns,13.333
brx,power_mw,105.32
brx,setup_slack_ns,0.024615
brx,synth_cells,50219
brx,timed_endpoints,62692
brx,wire_length_um,3.3939e+06
