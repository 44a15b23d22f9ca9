name,figure,value
lane,bench_sweep_cycles,2304
lane,cell_area_um2,1.0754e+06
lane,core_area_um2,2.77245e+06
lane,die_area_um2,2.80092e+06
lane,excepted_endpoints,920
lane,exceptions,8
lane,hold_slack_ns,0.097818
lane,max_delays_ns,28.5
lane,period_ns,8.5
lane,power_mw,67.4273
lane,setup_slack_ns,0.41033
lane,synth_cells,52273
lane,timed_endpoints,39309
lane,wire_length_um,3.74284e+06
