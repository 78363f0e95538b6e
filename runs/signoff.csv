name,figure,value
brx,bench_peak_latency_cycles,2813
brx,cell_area_um2,884625
brx,core_area_um2,6.68988e+06
brx,die_area_um2,6.906e+06
brx,excepted_endpoints,656
brx,exceptions,16
brx,hold_slack_ns,0.048768
brx,max_delays_ns,13.333
brx,period_ns,13.333
brx,power_mw,104.916
brx,setup_slack_ns,0
brx,synth_cells,50230
brx,timed_endpoints,63313
brx,wire_length_um,3.49445e+06
