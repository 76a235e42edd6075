name,figure,value
nce_slice,bench_cycles,3548
nce_slice,bench_header_latency_cycles,84
nce_slice,bench_idle_end_ns,6375
nce_slice,bench_idle_start_ns,921
nce_slice,bench_load_end_ns,1636
nce_slice,bench_load_start_ns,921
nce_slice,bench_samples_per_cycle,16
nce_slice,cell_area_um2,4158.87
nce_slice,core_area_um2,10197
nce_slice,die_area_um2,10637.9
nce_slice,excepted_endpoints,0
nce_slice,exceptions,4
nce_slice,hold_slack_ns,0.005317
nce_slice,period_ns,0.909
nce_slice,power_mw,31.9878
nce_slice,setup_slack_ns,0.019293
nce_slice,synth_cells,27726
nce_slice,timed_endpoints,17914
nce_slice,wire_length_um,143100
nce_top,bench_cycles,3548
nce_top,bench_header_latency_cycles,84
nce_top,bench_idle_end_ns,6375
nce_top,bench_idle_start_ns,921
nce_top,bench_load_end_ns,1636
nce_top,bench_load_start_ns,921
nce_top,bench_samples_per_cycle,16
nce_top,cell_area_um2,3793.72
nce_top,core_area_um2,63947.9
nce_top,die_area_um2,65050.1
nce_top,excepted_endpoints,608
nce_top,exceptions,15
nce_top,hold_slack_ns,0.01355
nce_top,max_delays_ns,0.909
nce_top,period_ns,0.909
nce_top,power_mw,191.246
nce_top,setup_slack_ns,0.00587
nce_top,synth_cells,19021
nce_top,timed_endpoints,21636
nce_top,wire_length_um,374585
nce_top-eco1,bench_cycles,3548
nce_top-eco1,bench_header_latency_cycles,84
nce_top-eco1,bench_idle_end_ns,6375
nce_top-eco1,bench_idle_start_ns,921
nce_top-eco1,bench_load_end_ns,1636
nce_top-eco1,bench_load_start_ns,921
nce_top-eco1,bench_samples_per_cycle,16
nce_top-eco1,cell_area_um2,3813.73
nce_top-eco1,core_area_um2,63947.9
nce_top-eco1,die_area_um2,65050.1
nce_top-eco1,excepted_endpoints,608
nce_top-eco1,exceptions,15
nce_top-eco1,hold_slack_ns,0.000651
nce_top-eco1,max_delays_ns,0.909
nce_top-eco1,period_ns,0.909
nce_top-eco1,power_mw,190.976
nce_top-eco1,setup_slack_ns,0.002506
nce_top-eco1,synth_cells,19123
nce_top-eco1,timed_endpoints,21582
nce_top-eco1,wire_length_um,378940
