name,figure,value
nce_slice,bench_cycles,3548
nce_slice,bench_header_latency_cycles,84
nce_slice,bench_idle_end_ns,6375
nce_slice,bench_idle_start_ns,921
nce_slice,bench_load_end_ns,1636
nce_slice,bench_load_start_ns,921
nce_slice,bench_samples_per_cycle,16
nce_slice,cell_area_um2,4152.7
nce_slice,core_area_um2,10197
nce_slice,die_area_um2,10637.9
nce_slice,excepted_endpoints,0
nce_slice,exceptions,4
nce_slice,hold_slack_ns,0.003989
nce_slice,period_ns,0.909
nce_slice,power_mw,15.2314
nce_slice,setup_slack_ns,0.00995
nce_slice,synth_cells,27866
nce_slice,timed_endpoints,17914
nce_slice,wire_length_um,143204
