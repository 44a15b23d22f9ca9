name,figure,value
lane,bench_sweep_cycles,2304
lane,cell_area_um2,1.01257e+06
lane,core_area_um2,2.61143e+06
lane,die_area_um2,2.63906e+06
lane,excepted_endpoints,920
lane,exceptions,8
lane,hold_slack_ns,0.074284
lane,max_delays_ns,37
lane,period_ns,8.5
lane,power_mw,57.7367
lane,setup_slack_ns,0.1577
lane,synth_cells,44998
lane,timed_endpoints,36899
lane,wire_length_um,3.66813e+06
tracker,bench_sweep_cycles,2304
tracker,cell_area_um2,519196
tracker,core_area_um2,1.25279e+07
tracker,die_area_um2,1.26772e+07
tracker,excepted_endpoints,434
tracker,exceptions,8
tracker,hold_slack_ns,0.121827
tracker,max_delays_ns,37
tracker,period_ns,8.5
tracker,power_mw,275.329
tracker,setup_slack_ns,0.56975
tracker,synth_cells,19429
tracker,timed_endpoints,22961
tracker,wire_length_um,3.33117e+06
