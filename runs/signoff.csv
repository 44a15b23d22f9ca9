name,figure,value
lane,bench_sweep_cycles,2304
lane,cell_area_um2,1.0309e+06
lane,core_area_um2,2.64481e+06
lane,die_area_um2,2.67261e+06
lane,excepted_endpoints,934
lane,exceptions,8
lane,hold_slack_ns,0.070298
lane,max_delays_ns,37
lane,period_ns,8.5
lane,power_mw,49.4437
lane,setup_slack_ns,0.20865
lane,synth_cells,45970
lane,timed_endpoints,37427
lane,wire_length_um,3.83171e+06
tracker,bench_sweep_cycles,2304
tracker,cell_area_um2,481159
tracker,core_area_um2,1.26726e+07
tracker,die_area_um2,1.28227e+07
tracker,excepted_endpoints,434
tracker,exceptions,8
tracker,hold_slack_ns,0.111371
tracker,max_delays_ns,37
tracker,period_ns,8.5
tracker,power_mw,227.593
tracker,setup_slack_ns,0.827523
tracker,synth_cells,12028
tracker,timed_endpoints,24455
tracker,wire_length_um,2.66433e+06
