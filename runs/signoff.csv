name,figure,value
hdrr,bench_pixels_per_clock,1
hdrr,bench_regen_clocks,20650
hdrr,cell_area_um2,8518.51
hdrr,core_area_um2,21571.9
hdrr,die_area_um2,22896.9
hdrr,excepted_endpoints,2380
hdrr,exceptions,24
hdrr,hold_slack_ns,0.003142
hdrr,max_delays_ns,0.84175
hdrr,multicycles,-1
hdrr,period_ns,0.84175
hdrr,power_mw,63.8763
hdrr,setup_slack_ns,0.0083
hdrr,synth_cells,50950
hdrr,timed_endpoints,37656
hdrr,wire_length_um,256357
