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
tracker,bench_sweep_cycles,2304
tracker,cell_area_um2,465559
tracker,core_area_um2,1.68064e+06
tracker,die_area_um2,1.31605e+07
tracker,excepted_endpoints,434
tracker,exceptions,8
tracker,hold_slack_ns,0.083315
tracker,max_delays_ns,28.5
tracker,period_ns,8.5
tracker,power_mw,311.221
tracker,setup_slack_ns,0.178532
tracker,synth_cells,19420
tracker,timed_endpoints,22961
tracker,wire_length_um,3.67957e+06
