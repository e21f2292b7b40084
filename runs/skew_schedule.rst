Skew schedule of the signed-off database
========================================

The skew schedule report of the final database of flow commit 1872d95, the
database on which full sign-off run 2 passed. It was written by
``flow/skew_schedule.tcl`` of this revision, as the own checks call it::

   make skew-schedule SCHEDULE_DB=build/adonara_sc/final/adonara_sc.odb \
       PARASITICS=build/adonara_sc/final/adonara_sc_slow.spef \
       SCHEDULE_REPORT=build/adonara_sc/final/skew_schedule.rpt

The report reads the extracted SPEF of the slow and the fast corner and the
functional constraints. Latencies are those of the slow corner from each
clock pin, without derate unless marked derated. Setup and hold slack through
a sink is the worst over both corners with the 5% derates, as signed off.
The check fails only on the specification's figures, and on this database it
met all of them:

::

   core_clk insertion with the late derate, every sink  at most 3.0 ns   2.989 ns               met
   field-store port registers                           2.5 to 3.0 ns    2.554 to 2.713 ns      met
   skew among unscheduled sinks, core_clk               at most 0.6 ns   0.530 ns               met
   skew among unscheduled sinks, cfg_clk                at most 0.6 ns   0.172 ns               met
   skew among unscheduled sinks, vin0_clk               at most 0.6 ns   0.074 ns               met
   skew among unscheduled sinks, vin1_clk               at most 0.6 ns   0.055 ns               met
   skew among unscheduled sinks, vout_clk               at most 0.6 ns   0.126 ns               met
   scheduled offset, macros and macro-driving flops     at most 0.8 ns   -0.686 ns              met

Against the windows of the physical design, which the tree is built to, 36 of
the 2,181 flops that drive the macros lie outside their window. Every other
sink lies inside its own window, and the cfg_clk tree as a whole lies outside
its window against core_clk:

::

   class                                                window                              sinks     min    mean     max  derated  outside
   cfg_clk sinks                                        mean +0.30 within 0.15 of core_clk    578   1.727   1.868   1.898    1.993        0
   field-store port registers                           2.50 to 2.85 ns                       445   2.554   2.637   2.713    2.848        0
   macro clock pins                                     offset -0.80 to -0.50                  10   1.900   1.948   2.027    2.129        0
   macro-driving flops, coefficient store               offset 0 to +0.25, at most 2.85 ns     77   2.716   2.792   2.820    2.961        0
   macro-driving flops, line store outside the ports    offset 0 to +0.25, at most 2.85 ns      4   2.705   2.744   2.783    2.922        0
   macro-driving flops, line-buffer port c0_f0          offset 0 to +0.25, at most 2.85 ns    320   2.680   2.746   2.819    2.960        0
   macro-driving flops, line-buffer port c0_f1          offset 0 to +0.25, at most 2.85 ns    256   2.647   2.784   2.842    2.984       17
   macro-driving flops, line-buffer port c0_f2          offset 0 to +0.25, at most 2.85 ns    253   2.711   2.760   2.809    2.950        0
   macro-driving flops, line-buffer port c0_f3          offset 0 to +0.25, at most 2.85 ns    253   2.671   2.702   2.808    2.949        0
   macro-driving flops, line-buffer port c1_f0          offset 0 to +0.25, at most 2.85 ns    256   2.648   2.734   2.836    2.978        0
   macro-driving flops, line-buffer port c1_f1          offset 0 to +0.25, at most 2.85 ns    256   2.529   2.685   2.847    2.989        7
   macro-driving flops, line-buffer port c1_f2          offset 0 to +0.25, at most 2.85 ns    253   2.584   2.718   2.847    2.989       12
   macro-driving flops, line-buffer port c1_f3          offset 0 to +0.25, at most 2.85 ns    253   2.626   2.761   2.805    2.945        0
   unscheduled core_clk sinks                           2.30 to 2.85 ns                     11058   2.307   2.584   2.837    2.979        0
   vin0_clk sinks                                       at most 1.5 ns                        478   0.984   1.026   1.057    1.110        0
   vin1_clk sinks                                       at most 1.5 ns                        478   0.987   1.016   1.042    1.094        0
   vout_clk sinks                                       at most 1.5 ns                        172   0.707   0.751   0.833    0.875        0

They are the 36 that the earlier version of the report listed. 28 lie up to
11 ps past the window's end at the core mean plus 0.25 ns (2.836 ns), the
latest at 2.847 ns and 2.989 ns with the late derate, inside the cap. 8 hold
flops of ports c1_f1 and c1_f2 lie up to 58 ps before the core mean. Through
these flops setup keeps at least 2.056 ns and hold at least 0.081 ns:

::

   sink                                                               latency derated deviation  setup   hold
   u_line_store.u_lbp_c0_f1.g_hold[1].pairs[14]$_DFF_P_/CLK             2.837   2.979    +0.001  6.602  0.104
   u_line_store.u_lbp_c0_f1.g_hold[1].pairs[16]$_DFF_P_/CLK             2.837   2.979    +0.001  6.856  0.118
   u_line_store.u_lbp_c0_f1.last_pairs[15]$_DFF_P_/CLK                  2.842   2.984    +0.006  6.228  0.174
   u_line_store.u_lbp_c0_f1.last_pairs[18]$_DFF_P_/CLK                  2.837   2.979    +0.000  6.731  0.192
   u_line_store.u_lbp_c0_f1.last_pairs[19]$_DFF_P_/CLK                  2.838   2.979    +0.001  6.526  0.122
   u_line_store.u_lbp_c0_f1.last_pairs[26]$_DFF_P_/CLK                  2.840   2.982    +0.004  6.616  0.193
   u_line_store.u_lbp_c0_f1.last_pairs[27]$_DFF_P_/CLK                  2.838   2.980    +0.001  6.546  0.160
   u_line_store.u_lbp_c0_f1.last_pairs[28]$_DFF_P_/CLK                  2.837   2.979    +0.001  6.917  0.121
   u_line_store.u_lbp_c0_f1.last_pairs[35]$_DFF_P_/CLK                  2.837   2.979    +0.001  6.556  0.179
   u_line_store.u_lbp_c0_f1.last_pairs[39]$_DFF_P_/CLK                  2.837   2.979    +0.001  6.436  0.174
   u_line_store.u_lbp_c0_f1.last_pairs[47]$_DFF_P_/CLK                  2.838   2.980    +0.002  6.625  0.191
   u_line_store.u_lbp_c0_f1.last_pairs[4]$_DFF_P_/CLK                   2.841   2.983    +0.005  6.536  0.122
   u_line_store.u_lbp_c0_f1.last_pairs[50]$_DFF_P_/CLK                  2.841   2.983    +0.004  7.186  0.107
   u_line_store.u_lbp_c0_f1.last_pairs[52]$_DFF_P_/CLK                  2.836   2.978    +0.000  6.165  0.172
   u_line_store.u_lbp_c0_f1.last_pairs[53]$_DFF_P_/CLK                  2.838   2.980    +0.002  6.635  0.128
   u_line_store.u_lbp_c0_f1.last_pairs[55]$_DFF_P_/CLK                  2.837   2.979    +0.001  6.937  0.156
   u_line_store.u_lbp_c0_f1.last_pairs[7]$_DFF_P_/CLK                   2.837   2.979    +0.001  6.059  0.133
   u_line_store.u_lbp_c1_f1.g_hold[1].pairs[38]$_DFF_P_/CLK             2.534   2.661    -0.052  5.933  0.250
   u_line_store.u_lbp_c1_f1.g_hold[1].pairs[39]$_DFF_P_/CLK             2.529   2.655    -0.058  6.383  0.216
   u_line_store.u_lbp_c1_f1.g_macro.u_lb_c1_f1.addr[1]$_DFFE_PP_/CLK    2.847   2.989    +0.010  2.334  0.197
   u_line_store.u_lbp_c1_f1.g_macro.u_lb_c1_f1.addr[2]$_DFFE_PP_/CLK    2.847   2.989    +0.010  2.333  0.184
   u_line_store.u_lbp_c1_f1.g_macro.u_lb_c1_f1.addr[3]$_DFFE_PP_/CLK    2.846   2.989    +0.010  2.509  0.257
   u_line_store.u_lbp_c1_f1.g_macro.u_lb_c1_f1.addr[6]$_DFFE_PP_/CLK    2.847   2.989    +0.010  2.327  0.187
   u_line_store.u_lbp_c1_f1.g_macro.u_lb_c1_f1.wen$_SDFF_PN0_/CLK       2.846   2.989    +0.010  3.486  0.167
   u_line_store.u_lbp_c1_f2.g_hold[0].pairs[24]$_DFF_P_/CLK             2.584   2.713    -0.002  6.947  0.081
   u_line_store.u_lbp_c1_f2.g_hold[0].pairs[25]$_DFF_P_/CLK             2.584   2.714    -0.002  6.813  0.166
   u_line_store.u_lbp_c1_f2.g_hold[0].pairs[2]$_DFF_P_/CLK              2.586   2.715    -0.001  6.752  0.084
   u_line_store.u_lbp_c1_f2.g_hold[0].pairs[3]$_DFF_P_/CLK              2.584   2.713    -0.002  6.571  0.101
   u_line_store.u_lbp_c1_f2.g_hold[0].pairs[4]$_DFF_P_/CLK              2.584   2.713    -0.002  6.926  0.136
   u_line_store.u_lbp_c1_f2.g_hold[0].pairs[5]$_DFF_P_/CLK              2.586   2.715    -0.000  6.874  0.089
   u_line_store.u_lbp_c1_f2.g_macro.u_lb_c1_f2.addr[7]$_DFFE_PP_/CLK    2.847   2.989    +0.011  3.654  0.158
   u_line_store.u_lbp_c1_f2.g_macro.u_lb_c1_f2.men$_SDFF_PN0_/CLK       2.842   2.984    +0.006  4.257  0.211
   u_line_store.u_lbp_c1_f2.rd_data[14]$_DFF_P_/CLK                     2.838   2.980    +0.002  2.269  0.209
   u_line_store.u_lbp_c1_f2.rd_data[16]$_DFF_P_/CLK                     2.842   2.984    +0.006  2.167  0.162
   u_line_store.u_lbp_c1_f2.rd_data[19]$_DFF_P_/CLK                     2.841   2.983    +0.005  2.312  0.257
   u_line_store.u_lbp_c1_f2.rd_data[29]$_DFF_P_/CLK                     2.842   2.984    +0.006  2.056  0.188

The cfg_clk line of the report counts that tree from its pin:

::

   cfg_clk mean 1.868 ns from its pin, 2.168 ns with the divider's 0.30 ns, against the core_clk mean 2.586 ns: -0.418 ns (window 0.15), outside

The earlier version of the report read +0.032 ns here. It took the cfg_clk
latencies with the late source latency of 0.45 ns in them and added the
divider's 0.30 ns on top. From the pin, the cfg_clk registers sit 1.868 ns
after the edge, 2.168 ns with a divider of 0.30 ns, and so 0.418 ns before the
core_clk mean. The tree stage sets cfg_clk's target with the same measure, so
the built tree carries the offset. Sign-off times the cfg to core paths with
the source latency as the constraints give it, and they passed in full
sign-off run 2.
