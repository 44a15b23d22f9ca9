name,figure,value
lane,bench_sweep_cycles,2304
lane,cell_area_um2,981997
lane,core_area_um2,2.55874e+06
lane,die_area_um2,2.58609e+06
lane,excepted_endpoints,920
lane,exceptions,8
lane,hold_slack_ns,0.089647
lane,max_delays_ns,37
lane,period_ns,8.5
lane,power_mw,56.3117
lane,setup_slack_ns,0.056859
lane,synth_cells,44998
lane,timed_endpoints,36899
lane,wire_length_um,3.6213e+06
tracker,bench_sweep_cycles,2304
tracker,cell_area_um2,476755
tracker,core_area_um2,1.22965e+07
tracker,die_area_um2,1.24444e+07
tracker,excepted_endpoints,434
tracker,exceptions,8
tracker,hold_slack_ns,0.146964
tracker,max_delays_ns,37
tracker,period_ns,8.5
tracker,power_mw,266.836
tracker,setup_slack_ns,0.791749
tracker,synth_cells,19410
tracker,timed_endpoints,22961
tracker,wire_length_um,3.32177e+06
