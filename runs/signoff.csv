name,figure,value
lane,bench_sweep_cycles,2304
lane,cell_area_um2,1.0784e+06
lane,core_area_um2,2.73229e+06
lane,die_area_um2,2.76054e+06
lane,excepted_endpoints,920
lane,exceptions,8
lane,hold_slack_ns,0.091451
lane,max_delays_ns,37
lane,period_ns,8.5
lane,power_mw,67.7908
lane,setup_slack_ns,0.300053
lane,synth_cells,51807
lane,timed_endpoints,39309
lane,wire_length_um,3.86134e+06
tracker,bench_sweep_cycles,2304
tracker,cell_area_um2,480477
tracker,core_area_um2,1.30542e+07
tracker,die_area_um2,1.32066e+07
tracker,excepted_endpoints,434
tracker,exceptions,8
tracker,hold_slack_ns,0.139293
tracker,max_delays_ns,37
tracker,period_ns,8.5
tracker,power_mw,314.104
tracker,setup_slack_ns,0.826265
tracker,synth_cells,19437
tracker,timed_endpoints,22961
tracker,wire_length_um,3.40855e+06
