name,figure,value
pfb,bench_cycles,20494
pfb,bench_cycles_per_fetch,2.219
pfb,bench_peak_cells_per_cycle,1
pfb,bench_spread_cycles_per_fetch,1.686
pfb,cell_area_um2,16317.8
pfb,core_area_um2,65318.4
pfb,die_area_um2,67576.6
pfb,excepted_endpoints,556
pfb,exceptions,10
pfb,hold_slack_ns,0.008015
pfb,max_delays_ns,0.909
pfb,period_ns,0.909
pfb,power_mw,149.381
pfb,setup_slack_ns,0.043009
pfb,synth_cells,75011
pfb,timed_endpoints,93324
pfb,wire_length_um,1.09048e+06
pfb_b0,bench_cycles,20494
pfb_b0,bench_cycles_per_fetch,2.219
pfb_b0,bench_peak_cells_per_cycle,1
pfb_b0,bench_spread_cycles_per_fetch,1.686
pfb_b0,cell_area_um2,16318.5
pfb_b0,core_area_um2,65318.4
pfb_b0,die_area_um2,67576.6
pfb_b0,excepted_endpoints,556
pfb_b0,exceptions,10
pfb_b0,hold_slack_ns,0.003015
pfb_b0,max_delays_ns,0.909
pfb_b0,period_ns,0.909
pfb_b0,power_mw,149.387
pfb_b0,setup_slack_ns,0.043007
pfb_b0,synth_cells,75011
pfb_b0,timed_endpoints,93324
pfb_b0,wire_length_um,1.09026e+06
pfb_c0,bench_cycles,20494
pfb_c0,bench_cycles_per_fetch,2.219
pfb_c0,bench_peak_cells_per_cycle,1
pfb_c0,bench_spread_cycles_per_fetch,1.686
pfb_c0,cell_area_um2,18922.7
pfb_c0,cell_power_mw,27.6242
pfb_c0,core_area_um2,65318.4
pfb_c0,die_area_um2,67576.6
pfb_c0,excepted_endpoints,560
pfb_c0,exceptions,10
pfb_c0,hold_slack_ns,0.005006
pfb_c0,max_delays_ns,0.909
pfb_c0,period_ns,0.909
pfb_c0,power_mw,143.476
pfb_c0,setup_slack_ns,0.017156
pfb_c0,synth_cells,80364
pfb_c0,timed_endpoints,93756
pfb_c0,wire_length_um,1.20072e+06
