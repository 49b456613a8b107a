name,figure,value
pfb,bench_cycles,20494
pfb,bench_cycles_per_fetch,2.047
pfb,bench_peak_cells_per_cycle,1
pfb,bench_spread_cycles_per_fetch,1.68
pfb,cell_area_um2,16893.1
pfb,core_area_um2,65318.4
pfb,die_area_um2,67576.6
pfb,excepted_endpoints,572
pfb,exceptions,10
pfb,hold_slack_ns,0.007697
pfb,max_delays_ns,0.909
pfb,period_ns,0.909
pfb,power_mw,152.14
pfb,setup_slack_ns,0.038879
pfb,synth_cells,74933
pfb,timed_endpoints,93352
pfb,wire_length_um,1.20336e+06
pfb_b0,bench_cycles,20494
pfb_b0,bench_cycles_per_fetch,2.047
pfb_b0,bench_peak_cells_per_cycle,1
pfb_b0,bench_spread_cycles_per_fetch,1.68
pfb_b0,cell_area_um2,16894.2
pfb_b0,core_area_um2,65318.4
pfb_b0,die_area_um2,67576.6
pfb_b0,excepted_endpoints,572
pfb_b0,exceptions,10
pfb_b0,hold_slack_ns,0.002494
pfb_b0,max_delays_ns,0.909
pfb_b0,period_ns,0.909
pfb_b0,power_mw,152.143
pfb_b0,setup_slack_ns,0.038879
pfb_b0,synth_cells,74933
pfb_b0,timed_endpoints,93352
pfb_b0,wire_length_um,1.20341e+06
pfb_c0,bench_cycles,20494
pfb_c0,bench_cycles_per_fetch,2.047
pfb_c0,bench_peak_cells_per_cycle,1
pfb_c0,bench_spread_cycles_per_fetch,1.68
pfb_c0,cell_area_um2,18605.3
pfb_c0,cell_power_mw,27.6125
pfb_c0,core_area_um2,65318.4
pfb_c0,die_area_um2,67576.6
pfb_c0,excepted_endpoints,576
pfb_c0,exceptions,10
pfb_c0,hold_slack_ns,0.007054
pfb_c0,max_delays_ns,0.909
pfb_c0,period_ns,0.909
pfb_c0,power_mw,143.494
pfb_c0,setup_slack_ns,0.0272
pfb_c0,synth_cells,80350
pfb_c0,timed_endpoints,93804
pfb_c0,wire_length_um,1.18976e+06
