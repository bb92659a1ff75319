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
