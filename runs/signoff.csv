name,figure,value
adonara_sc,bench_cycles,68257
adonara_sc,bench_output_msps,54
adonara_sc,cell_area_um2,1.79823e+06
adonara_sc,core_area_um2,5.89761e+06
adonara_sc,die_area_um2,5.93468e+06
adonara_sc,excepted_endpoints,1558
adonara_sc,exceptions,27
adonara_sc,hold_slack_ns,0.008378
adonara_sc,max_delays_ns,67
adonara_sc,period_ns,10
adonara_sc,power_mw,48.4434
adonara_sc,setup_slack_ns,0.204822
adonara_sc,synth_cells,66651
adonara_sc,timed_endpoints,70671
adonara_sc,wire_length_um,6.80745e+06
