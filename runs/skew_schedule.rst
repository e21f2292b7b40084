Skew schedule of release 1.0
============================

The skew schedule report of the final database of the release run: the
clean ``make signoff`` of commit afd332d from an empty ``build/`` (record of
closure, section "Release run of afd332d"). Its own checks wrote it with
``flow/skew_schedule.tcl``, as they call it::

   make skew-schedule SCHEDULE_DB=build/adonara_sc/final/adonara_sc.odb \
       PARASITICS=build/adonara_sc/final/adonara_sc_slow.spef \
       SCHEDULE_REPORT=build/adonara_sc/final/skew_schedule.rpt

The excerpts below are copied from that report (2,691 lines, of which the
list of every scheduled sink is left out here). The report reads the
extracted SPEF of the slow and the fast corner and the functional
constraints. Latencies are those of the slow corner from each clock pin,
without derate unless marked derated. Setup and hold slack through a sink is
the worst over both corners with the 5% derates, as signed off. The check
fails only on the specification's figures, and on this database it met all of
them:

::

   core_clk insertion with the late derate, every sink  at most 3.0 ns   2.914 ns               met
   field-store port registers                           2.5 to 3.0 ns    2.582 to 2.754 ns      met
   skew among unscheduled sinks, core_clk               at most 0.6 ns   0.431 ns               met
   skew among unscheduled sinks, cfg_clk                at most 0.6 ns   0.217 ns               met
   skew among unscheduled sinks, vin0_clk               at most 0.6 ns   0.089 ns               met
   skew among unscheduled sinks, vin1_clk               at most 0.6 ns   0.113 ns               met
   skew among unscheduled sinks, vout_clk               at most 0.6 ns   0.081 ns               met
   scheduled offset, macros and macro-driving flops     at most 0.8 ns   -0.784 ns              met

Against the windows of the physical design, which the tree is built to, 10
sinks lie outside their class window, all of them macro-driving flops up to
10 ps past the window's end at the core mean plus 0.25 ns. The cfg_clk tree
lies inside its window against core_clk:

::

   class                                                window                              sinks     min    mean     max  derated  outside
   cfg_clk sinks                                        mean +0.30 within 0.15 of core_clk    573   1.978   2.134   2.195    2.305        0
   field-store port registers                           2.50 to 2.85 ns                       445   2.582   2.657   2.754    2.892        0
   macro clock pins                                     offset -0.80 to -0.50                  10   1.717   1.787   1.853    1.946        0
   macro-driving flops, coefficient store               offset 0 to +0.25, at most 2.85 ns     77   2.543   2.626   2.757    2.895        3
   macro-driving flops, line store outside the ports    offset 0 to +0.25, at most 2.85 ns      4   2.561   2.587   2.613    2.744        0
   macro-driving flops, line-buffer port c0_f0          offset 0 to +0.25, at most 2.85 ns    320   2.527   2.630   2.729    2.866        0
   macro-driving flops, line-buffer port c0_f1          offset 0 to +0.25, at most 2.85 ns    256   2.543   2.613   2.750    2.888        0
   macro-driving flops, line-buffer port c0_f2          offset 0 to +0.25, at most 2.85 ns    253   2.525   2.624   2.709    2.844        0
   macro-driving flops, line-buffer port c0_f3          offset 0 to +0.25, at most 2.85 ns    253   2.537   2.580   2.658    2.791        0
   macro-driving flops, line-buffer port c1_f0          offset 0 to +0.25, at most 2.85 ns    256   2.520   2.620   2.711    2.847        0
   macro-driving flops, line-buffer port c1_f1          offset 0 to +0.25, at most 2.85 ns    256   2.531   2.605   2.762    2.900        7
   macro-driving flops, line-buffer port c1_f2          offset 0 to +0.25, at most 2.85 ns    253   2.563   2.635   2.741    2.878        0
   macro-driving flops, line-buffer port c1_f3          offset 0 to +0.25, at most 2.85 ns    253   2.512   2.571   2.670    2.804        0
   unscheduled core_clk sinks                           2.30 to 2.85 ns                     11054   2.344   2.495   2.775    2.914        0
   vin0_clk sinks                                       at most 1.5 ns                        478   1.004   1.040   1.093    1.148        0
   vin1_clk sinks                                       at most 1.5 ns                        478   0.997   1.032   1.110    1.165        0
   vout_clk sinks                                       at most 1.5 ns                        172   0.700   0.737   0.780    0.819        0
   cfg_clk mean 2.134 ns from its pin, 2.434 ns with the divider's 0.30 ns, against the core_clk mean 2.502 ns: -0.068 ns (window 0.15), inside
   

Through the 10 sinks outside their windows setup keeps at least 2.306 ns and
hold at least 0.149 ns:

::

   sink                                                                   class                                         latency  derated deviation    setup     hold
   u_coef_store.data_q[20]$_SDFF_PP0_/CLK                                 macro-driving flops, coefficient store          2.757    2.895    +0.005    4.403    0.181
   u_coef_store.data_q[21]$_SDFF_PP0_/CLK                                 macro-driving flops, coefficient store          2.757    2.894    +0.005    4.415    0.153
   u_coef_store.data_q[22]$_SDFF_PP0_/CLK                                 macro-driving flops, coefficient store          2.757    2.895    +0.005    4.398    0.149
   u_line_store.u_lbp_c1_f1.rd_data[33]$_DFF_P_/CLK                       macro-driving flops, line-buffer port c1_f1     2.756    2.894    +0.005    2.340    0.247
   u_line_store.u_lbp_c1_f1.rd_data[34]$_DFF_P_/CLK                       macro-driving flops, line-buffer port c1_f1     2.758    2.896    +0.007    2.306    0.225
   u_line_store.u_lbp_c1_f1.rd_data[35]$_DFF_P_/CLK                       macro-driving flops, line-buffer port c1_f1     2.757    2.895    +0.005    2.340    0.339
   u_line_store.u_lbp_c1_f1.rd_data[38]$_DFF_P_/CLK                       macro-driving flops, line-buffer port c1_f1     2.761    2.899    +0.009    2.345    0.180
   u_line_store.u_lbp_c1_f1.rd_data[39]$_DFF_P_/CLK                       macro-driving flops, line-buffer port c1_f1     2.757    2.895    +0.006    2.370    0.219
   u_line_store.u_lbp_c1_f1.rd_data[46]$_DFF_P_/CLK                       macro-driving flops, line-buffer port c1_f1     2.761    2.899    +0.010    2.366    0.267
   u_line_store.u_lbp_c1_f1.rd_data[50]$_DFF_P_/CLK                       macro-driving flops, line-buffer port c1_f1     2.762    2.900    +0.010    2.367    0.312

Earlier databases
-----------------

.. list-table::
   :header-rows: 1

   * - database
     - core_clk insertion, derated
     - skew, unscheduled core_clk
     - port registers
     - largest offset
     - sinks outside their windows
   * - clean run of de00cf7 (before the slew ECO)
     - 2.914 ns
     - 0.431 ns
     - 2.582 to 2.752 ns
     - -0.783 ns
     - 18
   * - clean run of 21bfb2f
     - 3.029 ns (missed, 8 sinks)
     - 0.542 ns
     - 2.582 to 2.757 ns
     - -0.783 ns
     - 31
   * - flow of 1872d95, full run 2
     - 2.989 ns
     - 0.530 ns
     - 2.554 to 2.713 ns
     - -0.686 ns
     - 36

On the database of 1872d95 the cfg_clk registers sat 0.418 ns before the
core_clk mean, outside their window; the tree stage has since aimed cfg_clk
at its window, and on the release database it is 0.068 ns early, inside.
