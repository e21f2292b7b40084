name,figure,value
adonara_sc,bench_cycles,68257
adonara_sc,bench_output_msps,54
adonara_sc,cell_area_um2,1.68602e+06
adonara_sc,core_area_um2,5.76187e+06
adonara_sc,die_area_um2,5.86516e+06
adonara_sc,excepted_endpoints,18960
adonara_sc,exceptions,26
adonara_sc,hold_slack_ns,0.039515
adonara_sc,max_delays_ns,67
adonara_sc,period_ns,10
adonara_sc,power_mw,43.6767
adonara_sc,setup_slack_ns,0.018338
adonara_sc,synth_cells,63725
adonara_sc,timed_endpoints,72444
adonara_sc,wire_length_um,6.13425e+06
