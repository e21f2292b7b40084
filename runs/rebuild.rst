Rebuild on a new machine
========================

The fifth pass's database (record of the fifth pass) was lost with the
machine it was built on, before its full sign-off run had ended; the run had
passed every check but DRC, which was still running. This record covers
the rebuild from the committed files, on a machine of the same kind
(15 cores, 48 GB), with ``build/`` empty. The RTL is the frozen one of
``95e056c``; the stages up to the closing round are those of the fifth pass.

Two builds side by side
-----------------------

``make views`` started from ``71b866e`` (the fifth pass's flow; the Makefile
takes the OpenROAD thread count as ``THREADS``, 4 by default). A second
build, ``make views BUILD=build/t10 THREADS=10``, ran beside it to learn
whether the thread count changes the result. Through the repair stage the
two databases were byte for byte the same; after the tree stage the
databases differed in bytes, but the DEF written from each was the same, as
were every report of the stage. Both detailed routes run at the 8 threads
that ``flow/detail_route.tcl`` fixes, and they differed from the first
iteration on:

::

   build/adonara_sc   Completing 60% with 8197 violations.   Completing 80% with 12186 violations.
   build/t10          Completing 60% with 8199 violations.   Completing 80% with 12182 violations.

The global-route databases differ in bytes as well; their guides were not
compared, so whether the global route's thread count or the router itself
made the difference is not known. The rebuild is therefore not the fifth
pass's database, and the figures of the fifth pass stand for that pass
only. The second build was stopped during its detailed route, since the
two routers together asked for 16 threads on 15 cores (each took about
7 cores).

Stage times
-----------

From the stage stamps and logs of this rebuild (``build/adonara_sc``):

.. list-table::
   :header-rows: 1

   * - stages
     - start
     - end
     - time
   * - synth to global route
     - 11:32
     - 12:08
     - 36 min
   * - detailed route (8 threads; antenna rounds 56, 7, 0 nets)
     - 12:08
     - 13:22
     - 74 min
   * - functional round ``eco`` (12 threads; antenna rounds 40, 6, 0 nets)
     - 13:22
     - 14:12
     - 50 min
   * - shift round ``eco_shift`` (antenna rounds 9, 0 nets)
     - 14:12
     - 14:39
     - 27 min
   * - closing round ``eco_close`` (42 nets rerouted)
     - 14:39
     - 15:11
     - 32 min
   * - clock round ``eco_clock`` of ``754c171`` (450 nets, then 4; antenna rounds 7, 1, 0 and 1, 1, 0 nets)
     - 15:11
     - 16:31
     - 80 min
   * - final stage
     - 16:31
     - 16:39
     - 8 min

Each ECO round is an extraction (about a minute), 10 to 15 minutes of
repair, and an incremental detailed route that repeats the router's pin
access and first passes (about 13 minutes at 12 threads), then one more
route for each antenna round that finds a net (about 7 to 10 minutes).
The views were stopped unfinished (see below). From an empty build/ to the
final stage took 5 h 7 min here, the views take some 15 minutes more, and
the full sign-off run about 2 h 15 min (its DRC alone took 1 h 50 min on
the fifth pass), so a rebuild and its sign-off do not fit one working
session of 8 hours with time left to record them.

From the functional round on, the ECO rounds route at 12 threads instead of
8 (``aa5234c``): make was stopped after the detailed route and started
again, so the rounds of this rebuild ran with the new count.

Functional round
----------------

::

   worst slack max -0.280
   worst slack min -0.179
   clock drivers: 1 clock gate buffers, 33 buffers sized up, 12 sg13g2_buf_16 still over 0.15 ns
   [INFO RSZ-0034] Found 329 slew violations.
   [INFO RSZ-0036] Found 191 capacitance violations.
   [INFO RSZ-0038] Inserted 197 buffers in 489 nets.
   [INFO RSZ-0032] Inserted 380 hold buffers.
   ECO: 1814 nets to reroute, 380 hold buffers added
   antenna round 1: 40 nets
   antenna round 2: 6 nets
   antenna round 3: 0 nets

The fourth pass's functional round, on the route of that pass, had inserted
193 buffers in 491 nets and 296 hold buffers, and rerouted 1,630 nets.

The schedule's tail in the clock round
--------------------------------------

The fifth pass missed the skew schedule in two places (``signoff/pending``):
the column flops of channel 1 at 2.877 ns against the cap of 2.85 ns, and
three flops that drive the macros 14 to 17 ps past their window. The column
flops' clock path (record of the fifth pass) shows the functional round's
gate buffer, clock_gate_buffer47480, costing the whole gated tree 0.16 ns;
the gate drove 287 um of wire to its root buffer, which is why the buffer
was there. The clock round now moves such a gate beside its root buffer and
takes the gate buffer out, and hangs a macro-driving flop that is clocked
more than 0.23 ns after the core mean on a nearer, earlier net of its own
gated tree (``754c171``, described under the clock round in the physical
design document).

It has not run as a stage yet. A scratch session on this rebuild's
functional-round database, with its extracted SPEF (from the shift round's
extraction), ran the new step with the far-sink step before it, then the
round's electrical, setup and hold repair and a legalisation, without a
route:

::

   far clock sinks: 7 joined a nearer net of their tree, 3 moved beside one, 0 buffered
   clock gate u_interp.column_channel\[1\].u_gate.u_cell: moved 287 um to its root buffer clkbuf_0_u_interp.column_channel\[1\].gclk, clock_gate_buffer47480 dropped, enable slack 7.604 ns, clock input joins clock_delay_net46267, 111 um from its buffer
   clock gates: 1 moved beside their root buffer
   late clock sinks: 18 joined an earlier net of their tree, 83 left (core mean 2.590 ns)
   [INFO RSZ-0038] Inserted 40 buffers in 184 nets.
   [INFO RSZ-0032] Inserted 224 hold buffers.
   Total Placement Failures:          0
   max displacement           87.1 u

A first version took every macro-driving flop over 0.20 ns after the mean
and moved 188 of them on that database; the threshold is 0.23 ns, 20 ps
inside the window, since the gate move makes the core mean about 5 ps
earlier (470 of 11,503 sinks, 0.12 ns). The functional-round database is
not the one the clock round reads: two more rounds come between, and its
hold misses (262 endpoints) are those that the shift and closing rounds
repair. The stage's run
---------------

``make views`` ran the clock round of ``754c171`` on the closing round's
result (worst slack +0.019 ns setup, +0.051 ns hold on entry):

::

   far clock sinks: 3 joined a nearer net of their tree, 3 moved beside one, 0 buffered
   clock gate u_interp.column_channel\[1\].u_gate.u_cell: moved 287 um to its root buffer clkbuf_0_u_interp.column_channel\[1\].gclk, clock_gate_buffer47480 dropped, enable slack 7.598 ns, clock input joins clock_delay_net46267, 111 um from its buffer
   clock gates: 1 moved beside their root buffer
   late clock sinks: 12 joined an earlier net of their tree, 87 left (core mean 2.589 ns)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 206 hold buffers.
   ECO: 450 nets to reroute, 206 cells added

The final stage's own report: setup +0.015 ns, hold +0.149 ns slow and
+0.027 ns fast (core_clk), +0.055 ns fast (cfg_clk), and one load over its
limit (place27020/X, 0.31 pF against 0.30); row ``rebuild`` in
``runs/runs.csv`` (the standard-cell area was not measured on it). The skew schedule on its slow
SPEF (``make skew-schedule``) failed:

::

   core_clk   11503   2.307   2.606   3.817   1.511       4.008  MISSED
   scheduled sinks, late, missed: 37
   FAIL core_clk unscheduled sinks span 2.307 to 3.817 ns, outside 2.30 to 2.85

The 200 sinks over 2.85 ns are the column flops of channel 1. Their clock
path on the final database shows why:

::

     1    0.004    0.026    0.115    2.566 ^ clkbuf_leaf_428_core_clk_regs/X (sg13g2_buf_8)
     1    0.005    0.036    0.123    2.689 ^ clock_delay46273/X (sg13g2_buf_4)
     3    0.033    0.075    0.165    2.854 ^ clock_delay46274/X (sg13g2_buf_4)
     1    0.017    0.126    0.232    3.086 ^ u_interp.column_channel[1].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     4    0.228    0.106    0.184    3.270 ^ clkbuf_0_u_interp.column_channel[1].gclk/X (sg13g2_buf_16)

The gate itself now drives its root buffer in 0.232 ns, as intended, and
the gate buffer's 0.16 ns is gone; but the gate's clock input had joined a
net behind two of the functional round's pad buffers, whose sinks are
early flops padded later, and the gate's clock arrived 1.25 ns later than
before. The rule was to join a net whose flops are no later than those of
the gate's old net, and the old net drove clock gates only, with no flop to
compare with, so every net passed. The 206 hold buffers, the lower setup
slack and the 37 late sinks over their cap follow from the column tree
being about 0.9 ns later (the core mean rose by 27 ps).

The rebuild's routed layout (``runs/rebuild_routed.png``, drawn by
``flow/picture.py`` from the final DEF with the command of ``make
routed-picture``, run by hand because the target would now rebuild the
changed clock round first) shows the same floorplan and routing as the
fifth pass's picture; the column gate's move is not visible at this scale.

The fix (``a443a79``): the gate's clock input stays on
its own net, whose wire the move lengthens by about 287 um. The step was
run again in a scratch session on the functional-round database, to the
legalisation, without error; it has not run as a stage. The views and a
partial sign-off run (slack, electrical, clocks) were stopped, since this
database is not one to hand off. The fifth pass remains the best result
for the skew schedule (``signoff/pending``).
The fixed clock round as a stage
--------------------------------

On a later session the rebuild's ``build/`` was still there, so ``make
views`` (checkout of ``fcbac95``, whose flow is that of ``5ff7093``) reran
only the clock round, the final stage and the views on the closing round's
result. The clock round took 71 min (17:47 to 18:58), the final stage
7 min and the views 16 min.

::

   far clock sinks: 3 joined a nearer net of their tree, 3 moved beside one, 0 buffered
   clock gate u_interp.column_channel\[1\].u_gate.u_cell: moved 287 um to its root buffer clkbuf_0_u_interp.column_channel\[1\].gclk, clock_gate_buffer47480 dropped, enable slack 7.598 ns, clock input stays on clknet_leaf_25_core_clk
   late clock sinks: 12 joined an earlier net of their tree, 87 left (core mean 2.589 ns)
   [INFO RSZ-0038] Inserted 1 buffers in 106 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   ECO: 38 nets to reroute, 0 cells added
   antenna round 1: 6 nets
   antenna round 2: 1 nets
   antenna round 3: 0 nets
   fanout: 3 nets over 8 pins after the antenna repair
   ECO: 6 nets to reroute, 3 cells added
   fanout: 0 nets over 8 pins after the second route

The final stage's own report (``flow/final.tcl``, func mode): setup
+0.019 ns, hold +0.158 ns slow and +0.034 ns fast (core_clk), +0.055 ns
fast (cfg_clk), no electrical violation. ``make own-checks`` on it:

::

   core 2400.48 x 2400.30 um, aspect 1.000, cells 1685940 um2, macros with halos 2588333 um2, utilization 53.1%
   hold buffers: 45413 um2, 2.69% of the standard-cell area
   FAIL utilization 53.1%, more than 1 points from 52.0%
   FLUSH PASS 12 chains, 3486 shift cycles

   clock      sinks     min    mean     max    skew derated_max  result
   core_clk   11503   2.307   2.586   2.837   0.530       2.989  met
   cfg_clk      578   2.177   2.318   2.348   0.172       2.443  met
   vin0_clk     478   0.984   1.026   1.057   0.074       1.110  met
   vin1_clk     478   0.987   1.016   1.042   0.055       1.094  met
   vout_clk     172   0.707   0.751   0.833   0.126       0.875  met
   cfg_clk mean with the 0.30 ns divider against the core_clk mean: +0.032 ns (limit 0.15)
   scheduled sinks, late, met: 2145
   scheduled sinks, late, missed: 36
   scheduled sinks, macro, met: 10
   scheduled sinks, port, met: 445
   FAIL 36 late sinks miss their targets

The column tree of channel 1 now ends at 2.837 ns, inside the 2.85 ns cap
(2.989 ns derated against 3.0), so the unscheduled sinks, the skew, the
macros and the port registers all meet the schedule for the first time.
The late class misses in two ways:

* 28 flops are 0 to 11 ps past +0.25 ns (latest +0.261 ns, 2.847 ns): the
  last_pairs and g_hold[1] flops of line-buffer port c0_f1 and the address
  and enable flops of c1_f1 and c1_f2. The clock round's log names most of
  them with "no net of its tree in reach": every net of their gated tree
  is about as late, because the gate's clock input hangs on a late core
  leaf. The core mean also fell by 3 ps with the column move, which pushed
  more flops over the line.
* 8 flops (g_hold[1] of c1_f1, g_hold[0] of c1_f2) are 0 to 58 ps before
  the mean, under the schedule's lower bound of 0, which the physical
  design document sets for hold at the macro inputs.

Compared with the fifth pass (3 late misses of 12 to 17 ps, unscheduled
maximum 2.877 ns), the unscheduled cap is now met and the late misses are
more but no larger.

A scratch session on the final database tried the next step for the late
class: move a line-buffer hold or last-pair gate's clock input to another
core_clk net within 200 um whose arrival shifts the whole gated tree into
the window (late sinks 0.02 to 0.22 ns after the mean, the tree's other
sinks inside 2.32 to 2.83 ns). It estimated latencies from the extracted
wires of the unchanged nets, with no route, and is not part of the flow:

::

   before: core mean 2.584 max 2.837, late over +0.25: 41 (worst +0.263), under 0: 5 (worst -0.056)
   gate u_line_store.u_lbp_c0_f1.g_hold\[1\].u_gate.u_cell: ... clock input 2.035 ns on clknet_leaf_14_core_clk, shift -0.171 to -0.033
     clock input to delaynet_21_core_clk, 103 um, shift -0.057 ns
   gate u_line_store.u_lbp_c0_f1.u_last_gate.u_cell: ... clock input 2.053 ns on clknet_leaf_14_core_clk, shift -0.205 to -0.038
     no net in reach
   gate u_line_store.u_lbp_c1_f1.g_hold\[1\].u_gate.u_cell: ... shift +0.076 to +0.122
     clock input to delaynet_50_core_clk, 42 um, shift +0.105 ns
   gate u_line_store.u_lbp_c1_f2.g_hold\[0\].u_gate.u_cell: ... shift +0.020 to +0.119
     no net in reach
   after: core mean 2.584 max 2.817, late over +0.25: 39 (worst +0.263), under 0: 3 (worst -0.000)

(The session's own count differs from the skew schedule report's, which
reads the same SPEF with its own mean; the changes are what it shows.)
Two of four gates found a net, and the late sinks over the window fell
only from 41 to 39, because the last-pair gate of c0_f1 holds most of
them and has no earlier net in reach, and the address flops of c1_f1 and
c1_f2 hang on the ungated tree. This step alone would not close the late
class, so it was not put into the flow.

Full sign-off run on the clock round's database
-----------------------------------------------

``signoff run signoff/adonara_sc.toml -j 8 --record`` (checkout of
``fcbac95``) ran in full, 2 h 17 min, DRC last:

::

   FAIL  slack        38 of 39 items passed, 2310 s
           fail hold/shift/fast_1p32V_m40C: -0.016908 ns (at least 0), coef_set[3]$_SDFFE_PN0P_/Q to u_coef_store.commit_set_q[3]$_DFFE_PP_/D; 1 of 31801 endpoints miss, by 0.01691 ns in all
   PASS  lvs          11 of 11 items passed, 3122 s
   PASS  drc          3 of 3 items passed, 8210 s
   SIGNOFF FAIL adonara_sc (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: structure, equivalence, antennas, placement,
bench, grid, crossings, coverage, power, routing, parasitics, electrical,
corners, macros, gate-level simulation, IR drop, exceptions, constraints,
clocks, SDC, LVS, mutants, RTL and DRC. Its figures: setup +0.0185 ns,
hold -0.0169 ns, 43.68 mW, 1,685,940 um2 of cells (commit of its
``runs/signoff.csv``).

The one miss is in the shift mode, from cfg_clk to core_clk. In shift mode
cfg_clk has no divider, so it launches about 0.34 ns earlier against
core_clk than in the functional mode:

::

     0.7825 ^ coef_set[3]$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     1.0622 v u_coef_store.commit_set_q[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
     1.1256 ^ u_coef_store.commit_set_q[3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     0.0500    clock uncertainty, -0.0964 library hold time
    -0.0169   slack (VIOLATED)

The shift round repairs hold in this mode, but the closing and clock rounds
after it repair only the functional mode, where the path has room, and
their edits had left it 17 ps short. The fix (``1872d95``) is a last ECO
round, ``eco_hold``, that repairs hold in the shift mode only and routes
the changed nets.

Shift-hold round and the second full run
----------------------------------------

The new round ran on the clock round's database in a second build folder
(the first run was still reading the old final database), 23 min:

::

   worst slack max 0.260
   worst slack min -0.013
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 10 nets to reroute, 5 cells added
   antenna round 1: 0 nets

The final stage's own report (func mode): setup +0.018 ns, hold +0.165 ns
slow and +0.051 ns fast (core_clk), +0.055 ns fast (cfg_clk), no electrical
violation. ``make own-checks``: utilization 53.1% (1,686,022 um2 of cells),
hold buffers 2.70% of the standard-cell area (45,494 um2), the same skew
schedule figures as above (36 late sinks missed), chain flush passed.

The second full sign-off run (checkout ``1872d95``, 2 h 0 min) passed:

::

   PASS  slack        39 of 39 items passed, 1357 s
   PASS  lvs          11 of 11 items passed, 2799 s
   PASS  ir           2 of 2 items passed, 2809 s
   PASS  drc          3 of 3 items passed, 7208 s
   figures: ... cell_area_um2=1.686e+06 wire_length_um=6.1343e+06 power_mw=43.677 period_ns=10 setup_slack_ns=0.018338 hold_slack_ns=0.039515 timed_endpoints=72444 ...
   SIGNOFF PASS adonara_sc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths of that run, from its timing tables:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack (ns)
     - path
   * - func, slow, setup
     - +0.018
     - u_line_store.u_lbp_c1_f1.n[0] to ring_room5
   * - func, fast, hold
     - +0.040
     - u_line_store.u_lbp_c1_f1.g_hold[1].pairs[10] to g_hold[0].pairs[10] (SCD)
   * - shift, slow, setup
     - +0.260
     - core_rst_n to vout0_data[6]
   * - shift, fast, hold
     - +0.040
     - the same scan path as in func

Before and after the shift-hold round:

.. list-table::
   :header-rows: 1

   * - figure
     - full run 1 (``fcbac95``)
     - full run 2 (``1872d95``)
   * - sign-off
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 29 passed
   * - worst setup
     - +0.0185 ns
     - +0.0183 ns
   * - worst hold
     - -0.0169 ns (shift, fast)
     - +0.0395 ns
   * - cells (sign-off)
     - 1,685,940 um2
     - 1,686,020 um2
   * - power
     - 43.677 mW
     - 43.677 mW

Utilization stays at 53.1%, about 4,000 um2 of cells over the one-point
allowance. A scratch session on this final database ran ``repair_timing
-recover_power 100`` to see whether downsizing on paths with slack would
recover that area. It changed nothing in 1,500 passes (the library has one
threshold voltage, and the worst path stayed at +0.018 ns) and then stopped
with signal 11, so it is no way to the target here (the area line is the
session's own sum over core cells, not the floorplan check's count):

::

   area before: 1676143 um2
         1500 |     +0.0% |        0 |    0.018 | ring_room5$_DFF_PN0_/D
   Signal 11 received
