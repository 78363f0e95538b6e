name,figure,value
brx,bench_peak_latency_cycles,2813
brx,synth_cells,55638
