name,figure,value
bsna_slice,bench_aligned_gbps,1151.9
bsna_slice,bench_cycles,2650
bsna_slice,bench_latency_cycles,10
bsna_slice,cell_area_um2,3092.13
bsna_slice,core_area_um2,10038.9
bsna_slice,die_area_um2,10296
bsna_slice,excepted_endpoints,0
bsna_slice,exceptions,4
bsna_slice,hold_slack_ns,0.001669
bsna_slice,period_ns,0.889
bsna_slice,power_mw,32.7883
bsna_slice,setup_slack_ns,0.003218
bsna_slice,synth_cells,19613
bsna_slice,timed_endpoints,13054
bsna_slice,wire_length_um,148522
bsna_top,bench_aligned_gbps,1151.9
bsna_top,bench_cycles,2650
bsna_top,bench_latency_cycles,10
bsna_top,cell_area_um2,3298.01
bsna_top,core_area_um2,99524.4
bsna_top,die_area_um2,100480
bsna_top,excepted_endpoints,456
bsna_top,exceptions,10
bsna_top,hold_slack_ns,0.006632
bsna_top,max_delays_ns,0.889
bsna_top,period_ns,0.889
bsna_top,power_mw,165.932
bsna_top,setup_slack_ns,0.013844
bsna_top,synth_cells,11121
bsna_top,timed_endpoints,25408
bsna_top,wire_length_um,424088
bsna_xbar,cell_area_um2,3171.38
bsna_xbar,core_area_um2,6410.91
bsna_xbar,die_area_um2,6600
bsna_xbar,excepted_endpoints,0
bsna_xbar,exceptions,4
bsna_xbar,hold_slack_ns,0.00805
bsna_xbar,period_ns,0.889
bsna_xbar,power_mw,18.6609
bsna_xbar,setup_slack_ns,0.105077
bsna_xbar,synth_cells,18162
bsna_xbar,timed_endpoints,11446
bsna_xbar,wire_length_um,265300
