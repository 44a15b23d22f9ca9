name,figure,value
lane,bench_sweep_cycles,2304
lane,cell_area_um2,1.23678e+06
lane,core_area_um2,3.26541e+06
lane,die_area_um2,3.2963e+06
lane,excepted_endpoints,936
lane,exceptions,8
lane,hold_slack_ns,0.096695
lane,max_delays_ns,28.5
lane,period_ns,8.5
lane,power_mw,80.5626
lane,setup_slack_ns,0.553546
lane,synth_cells,60352
lane,timed_endpoints,44477
lane,wire_length_um,4.23258e+06
