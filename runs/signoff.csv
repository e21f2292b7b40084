name,figure,value
adonara_sc,bench_cycles,68257
adonara_sc,bench_output_msps,54
adonara_sc,cell_area_um2,1.73143e+06
adonara_sc,core_area_um2,5.88946e+06
adonara_sc,die_area_um2,5.9265e+06
adonara_sc,excepted_endpoints,1534
adonara_sc,exceptions,27
adonara_sc,hold_slack_ns,0.063891
adonara_sc,max_delays_ns,67
adonara_sc,period_ns,10
adonara_sc,power_mw,43.5662
adonara_sc,setup_slack_ns,0.234772
adonara_sc,synth_cells,64036
adonara_sc,timed_endpoints,69142
adonara_sc,wire_length_um,6.47578e+06
