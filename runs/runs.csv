run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
first_synthesis,2026-12-20,d983ecc (patched),synth,,,,,,1414908
trial_route_1,2026-12-20,working copy,global_route,-3.331,-3680.6,-0.197,3355,,1955323
trial_route_2,2026-12-20,working copy,global_route,-3.325,-280.4,-0.189,6657,,1980602
square_core,2026-12-20,f5dbfb1,global_route,-9.395,-37.1,0.034,57,,1603353
no_repeaters,2026-12-20,f5dbfb1,global_route,-1.760,-31.1,0.032,17,,1591120
schedule,2026-12-20,0c3263b,global_route,-0.714,-10.6,0.054,16,,1596692
rtl_freeze_timing,2026-12-20,95e056c (old cfg_clk SDC),repair,0.221,0.000,0.046,,,
clock_tree_area,2026-12-20,9d8c632,cts,0.382,0.000,0.050,,,1663349
global_route_reserves,2026-12-20,f48ae02,global_route,-0.382,-1.684,-0.731,0,,
macro_branch,2026-12-20,e504e4c,global_route,-0.382,-1.685,-0.040,0,,
first_full_pass,2026-12-20,f48ae02 (tree of 9d8c632),final,-0.172,-0.228,-0.556,0,0,1672951
second_full_pass,2026-12-20,519a481,final,-0.250,-0.391,-0.143,0,0,1672739
third_pass,2026-12-20,034ed9b,final,0.018,0.000,0.015,0,0,1677019
fourth_pass,2026-12-21,80db23a,final,0.220,0.000,0.051,0,0,1683975
fifth_pass,2026-12-21,0893c1f,final,0.219,0.000,0.051,0,,1684288
rebuild,2026-12-21,754c171,final,0.015,0.000,0.027,0,,
rebuild_clock,2026-12-21,fcbac95,final,0.019,0.000,0.034,0,0,1685940
rebuild_hold,2026-12-21,1872d95,final,0.018,0.000,0.051,0,0,1686022
closure_eco_1,2026-12-22,3c3b3cb,final,-1.471,-18.909,0.043,0,0,
closure_eco_2,2026-12-22,f6e2078,final,-1.952,-207.495,0.042,0,0,
closure_eco_3,2026-12-22,cc2abee,final,-0.016,-0.016,0.041,0,0,1704420
clean_run_1,2026-12-22,50d9b21,final,0.039,0.000,-0.029,0,0,1688152
split_trial_1,2026-12-22,working copy after bb00239,final,0.120,0.000,-0.008,0,0,
split_trial_2,2026-12-22,0072965,final,-0.125,-0.171,-0.035,0,0,1703324
data_round_3,2026-12-22,working copy after 0072965,final,-0.226,-0.255,-0.038,0,0,
data_round_4,2026-12-22,working copy after 0072965,final,-0.156,-0.156,0.079,0,0,
data_round_5,2026-12-22,eco.tcl of 8f8c38e run by hand,final,0.296,0.000,0.066,0,0,
signoff_8f8c38e,2026-12-22,24b2fa4 (flow 8f8c38e),final,0.296,0.000,0.066,0,0,1712425
clean_1d0f88e,2026-12-23,1d0f88e (flow 8f8c38e),final,0.296,0.000,0.066,0,0,1712425
clean_21bfb2f,2026-12-23,21bfb2f,final,0.136,0.000,0.070,0,0,1707624
clean_de00cf7,2026-12-23,de00cf7,final,0.160,0.000,0.081,0,0,1707182
slew_eco_846b10b,2026-12-23,846b10b (continued from clean_de00cf7's data round),final,0.084,0.000,0.053,0,0,1707280
release_afd332d,2026-12-23,afd332d (release 1.0; flow 846b10b),final,0.084,0.000,0.053,0,0,1707280
clean_2fdfc1c,2026-12-24,2fdfc1c (RTL of 19c95c0),eco_clock (first extraction),-0.518,,-0.026,0,0,
repaired_rtl_3f1c4ee,2026-12-24,3f1c4ee (RTL of 19c95c0; stages to the clock trim from the flow of 7d6d773),final,0.573,0.000,0.039,0,0,1722198
late_clock_trial_3f1c4ee,2026-12-25,route-fix database of repaired_rtl_3f1c4ee with flow/late_clock.tcl at 2.84 ns,final,0.575,0.000,0.028,,0,
late_clock_trial_2_3f1c4ee,2026-12-25,route-fix database of repaired_rtl_3f1c4ee with flow/late_clock.tcl at 2.83 ns,route_fix,0.575,,0.037,,0,
core_trial_1,2026-12-25,0d491eb (RTL of 19c95c0; 4 threads; towers one row higher),global_route,,,,129,,
core_trial_2,2026-12-25,0d491eb with the towers in their rows (RTL of 19c95c0; 8 threads),global_route,,,,1,,
core_trial_3,2026-12-25,033c3fd (RTL of 19c95c0; 8 threads; Metal3 reserve 0.25),global_route,-0.295,,-0.067,0,,
rel18_83307b3,2026-12-25,83307b3 (RTL of the second set; larger core; not finished),detail_route (global route estimate after repair),0.046,,0.080,0,0,
rel18_83307b3,2026-12-25,83307b3 (RTL of the second set; larger core; not finished),eco_clock (first extraction),-0.030,,-0.055,0,0,
rel18_83307b3,2026-12-25,83307b3 (RTL of the second set; larger core),final,0.235,0.000,0.067,0,0,1731435
wide_die_trial_1,2026-12-25,83307b3 with the die 3.36 um wider (8 threads),global_route,,,,8,,
wide_die_trial_2,2026-12-25,83307b3 with the die 3.36 um wider and a Metal3 reserve of 0.2 (8 threads),global_route (estimate after repair),0.036,,0.080,0,,
main_5b9287c,2026-12-25,5b9287c (RTL of the third set; wider die; Metal3 reserve 0.2; not finished),global_route (estimate after repair),-0.007,,0.080,0,,
main_5b9287c,2026-12-25,5b9287c (RTL of the third set; wider die; Metal3 reserve 0.2; not finished),eco_clock (first extraction),-0.947,,-0.096,0,0,
main_5b9287c,2026-12-25,5b9287c (RTL of the third set; wider die; Metal3 reserve 0.2; skew schedule missed; sign-off failed electrical),final,0.205,0.000,0.000,0,0,1797954
main_f3526c0,2026-12-25,f3526c0 (RTL of 5b9287c; late gated branches fed nearer their gate; macro pins checked again),final,0.205,0.000,0.000,0,0,
main_b16e7ca,2026-12-25,b16e7ca (RTL of 5b9287c; clock_slew stage after the route fix),final,0.205,0.000,0.000,0,0,1798234
area_86a65e3,2026-12-26,86a65e3 (6 threads),cts,0.020,0.000,0.050,,,1736697
area_86a65e3,2026-12-26,86a65e3 (4 threads from the tree stage),global_route (estimate after repair),-0.007,,0.080,0,,1757312
area_early_leaves,2026-12-26,1329c7d tree stage on the repaired placement of area_86a65e3,cts,0.010,0.000,0.050,,,1712625
area_small_pads,2026-12-26,b5e7726 tree stage on the repaired placement of area_86a65e3 (with the pre-tree hold repair),cts,0.020,0.000,0.050,,,1708631
area_no_pretree_hold,2026-12-26,36da583 repair and tree stages on the placement of area_86a65e3,cts,0.010,0.000,0.050,,,1689569
area_nf,2026-12-26,a111ca2 synthesis with the later stages of 86a65e3 (4 threads),cts,0.116,0.000,0.050,,,1662564
area_nf_early_leaves,2026-12-26,a111ca2 synthesis with the tree stage of 1329c7d (4 threads),cts,0.124,0.000,0.049,,,1640258
area_no_pretree_hold,2026-12-26,36da583 from area_no_pretree_hold's tree stage (4 threads),global_route (estimate after repair),0.169,,0.080,,,1710936
area_nf_early_leaves,2026-12-26,a111ca2 synthesis from area_nf_early_leaves's tree stage (2 threads),global_route (estimate after repair),0.026,,0.080,,,1653372
main_96c522b,2026-12-26,96c522b (RTL of 6839003; &nf synthesis; stopped after the global route stage for the early leaves),global_route (estimate after repair),-0.008,,0.080,0,,1689359
main_00887fb,2026-12-26,e99c261 to 00887fb (early leaves at the core mean; Metal4 and Metal5 without reserve),global_route (estimate after repair),0.023,,0.080,0,,1673808
main_00887fb,2026-12-26,00887fb (data round extracted before the setup fix),eco (extracted),-0.171,,0.071,0,0,
main_00887fb,2026-12-26,00887fb (setup fix; electrical misses on two nets in the flow report; skew schedule missed),final,0.148,0.000,0.072,0,0,1710647
