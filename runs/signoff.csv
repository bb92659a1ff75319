name,figure,value
hdrr,bench_pixels_per_clock,1
hdrr,bench_regen_clocks,20650
hdrr,cell_area_um2,8516.4
hdrr,core_area_um2,21584.4
hdrr,die_area_um2,22909.9
hdrr,excepted_endpoints,2380
hdrr,exceptions,24
hdrr,hold_slack_ns,0.004119
hdrr,max_delays_ns,0.84175
hdrr,multicycles,-1
hdrr,period_ns,0.84175
hdrr,power_mw,48.5015
hdrr,setup_slack_ns,0.006453
hdrr,synth_cells,51014
hdrr,timed_endpoints,37754
hdrr,wire_length_um,263117
hdrr-eco,bench_pixels_per_clock,1
hdrr-eco,bench_regen_clocks,20650
hdrr-eco,cell_area_um2,8530.67
hdrr-eco,core_area_um2,21584.4
hdrr-eco,die_area_um2,22909.9
hdrr-eco,excepted_endpoints,2382
hdrr-eco,exceptions,24
hdrr-eco,hold_slack_ns,0.003155
hdrr-eco,max_delays_ns,0.84175
hdrr-eco,multicycles,-1
hdrr-eco,period_ns,0.84175
hdrr-eco,power_mw,48.5257
hdrr-eco,setup_slack_ns,0.007711
hdrr-eco,synth_cells,51194
hdrr-eco,timed_endpoints,37822
hdrr-eco,wire_length_um,265292
