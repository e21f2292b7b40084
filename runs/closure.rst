Closure before routing
======================

The rebuild of flow ``1872d95`` reached SIGNOFF PASS after five ECO rounds on
the routed design, and its first extraction after detailed routing found the
misses that those rounds then repaired. This record covers the flow that
moves that work ahead of detailed routing, from ``294ba80`` to ``3c3b3cb``,
run from an empty ``build/`` in ``/work`` checkouts of those commits at one
OpenROAD thread count of 12 for every stage.

Changes
-------

.. list-table::
   :header-rows: 1

   * - class
     - cause on the rebuild
     - change
   * - clock gate far from its gated tree's root
     - the tree builder roots a gated tree at the centre of its flops, and one
       gate stood 287 um away; the gate buffer that the wire then needed cost
       the tree 0.16 ns after routing
     - each gate with 1.5 ns of enable slack moves to the centre of its sinks
       before the tree is built (319 moved)
   * - clock schedule off after routing
     - trunks that detour round the macros are longer than the placement
       estimate, up to 0.5 ns later on the routed wires
     - the schedule trim and the clock drivers run on the global route's
       estimate
   * - slew, capacitance and hold at the first extraction
     - long and detoured wires that the placement estimate misses; hold
       repaired before the schedule moved
     - electrical, setup and hold repair on the global route's estimate, read
       as SPEF, hold with a 0.08 ns margin
   * - shift-mode hold after the functional rounds
     - in shift mode cfg_clk has no divider latency; the later functional
       rounds left one cfg to core path 17 ps short
     - shift-mode hold repair on the estimate of the last global route, so
       that only the ECO round comes after it
   * - shift setup on reset paths
     - the reset ports were free in the shift constraints, so core_rst_n to
       vout0_data[6] through the bypassed synchronizers was the worst shift
       setup path (-0.920 ns at the shift round's first extraction)
     - the shift constraints hold every reset port inactive by case analysis
   * - two builds route differently
     - the tree stage and detailed routing ran at thread counts that the
       scripts set, and a second build at another count differed from the
       tree stage on
     - one count, ``THREADS := 12`` in the Makefile, for every stage

Three first tries failed and were fixed before the stages ran through:

::

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 79 EST-0104

The schedule trim and the clock drivers edit the database directly, and
``repair_design`` then refused the session's estimate, also after an
incremental reroute and a new estimate. The repairs moved to a session of
their own (``e9faf62``). In that session, with the global route as the source
of parasitics, ``repair_design`` legalized the whole design after each buffer
(84,834, 84,835, 84,836 cells, a ``detailed_placement`` a minute), and the
shift-mode hold repair did the same. The global route's estimate is now
written as SPEF (``estimate_parasitics -global_routing -spef_file``) and read
by the repair session, as the ECO round reads extracted wires (``41d40b6``,
``3c3b3cb``); the functional repair then took about three minutes.

Repeatability
-------------

A second build (``make shift_hold BUILD=<second folder>``, same commit, same
thread count) ran beside the first. Every stage database from the scan stage
to the global-route stage was byte for byte the same, and the DEF and route
guides that the shift stage writes for the router were the same (sha256
``f10577f86eb8ea14...`` and ``c34ed2ff88206be2...`` in both builds).

Stage times
-----------

From the stage stamps and logs of the first run (``build/adonara_sc`` of
``/work/clean``). The global-route and shift stages ran with the scripts of
``41d40b6`` and ``3c3b3cb``, after the first tries above were stopped; the
times are those of the runs that completed.

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis to the tree stage (tree stage 16 min)
     - 31 min
   * - global route: clock schedule (5 min), repairs on the estimate (5 min)
     - 10 min
   * - shift stage: estimate, shift-mode hold, route for the router,
       antennas
     - 10 min
   * - detailed route, 12 threads (antenna rounds 74, 2, 0 nets)
     - 49 min
   * - ECO round: extraction, repair, reroute (antenna rounds 24, 3, 0 nets)
     - 45 min
   * - final stage with the shift-mode report
     - 5 min
   * - **synthesis to the final database**
     - **2 h 30 min**

The rebuild of ``1872d95`` took 5 h 7 min to its final stage, 3 h 32 min of
it in the five ECO rounds.

First extraction after detailed routing
---------------------------------------

Functional mode, slow corner for setup and fast for hold, as the ECO round
reads them before any repair. Slew, capacitance and fanout are counted with
the round's 30% margins.

.. list-table::
   :header-rows: 1

   * - class
     - rebuild of ``1872d95``
     - this flow
   * - worst setup slack
     - -0.280 ns
     - +0.268 ns
   * - worst hold slack
     - -0.179 ns
     - -0.089 ns
   * - slew, capacitance, fanout violations
     - 329, 191, 20
     - 183, 173, 29
   * - buffers from the electrical repair
     - 197 in 489 nets
     - 150 in 341 nets
   * - macro pin buffers, input and output
     - 122, 86
     - 54, 58
   * - hold buffers
     - 380 (and 75 more in the shift round)
     - 95
   * - clock schedule trim
     - 1 gate buffer, 33 buffers sized up
     - 64 delay buffers bypassed, 6 pads, 19 buffers sized up
   * - nets rerouted by the round
     - 1,814 (then 333, 42, 450 and about 30 in the later rounds)
     - 878
   * - ECO rounds after detailed routing
     - 5, 3 h 32 min
     - 1, 45 min

Before detailed routing, on the global route's estimate, the repairs found
343 slew and 115 capacitance violations (162 buffers in 426 nets, 173 input
and 31 output macro pin buffers) and 1,365 hold endpoints (962 hold buffers,
worst -0.326 ns before repair), and the shift stage 237 shift-mode hold
endpoints (198 hold buffers, worst -0.065 ns).

The one ECO round and its blind spot
------------------------------------

The first run's final stage read -1.471 ns of setup at the slow corner, 60
core_clk endpoints failing, although the round had started from +0.268 ns::

   u_line_store.issue_phase[1]$_DFFE_PN0P_ to u_line_store.u_lbp_c0_f0...u_mem
     2  0.083  0.525  0.489  11.845 ^ place21639/X (sg13g2_buf_1)
     1  0.192  1.213  1.085  12.930 ^ load_slew49618/X (sg13g2_buf_1)
                                  -1.471   slack (VIOLATED)

The round's repair_design had added ``load_slew49618`` as sg13g2_buf_1 on a
net without wires, and routed it drove 0.19 pF. The rebuild's closing round
had met the same class on the shift round's buffers and barred the two
smallest buffers outside hold repair; with one round there is no later round
to catch it, so the round now bars them too (``f6e2078``). One cfg_clk path
read -0.024 ns through a hold buffer that the round put on ``csr_awaddr[3]``.
The sign-off run that had started on that database was stopped after lock,
design, size, structure and equiv had passed.
The second run of the round barred sg13g2_buf_1 and sg13g2_buf_2, and
repair_design took sg13g2_dlygate4sd3_1 for the fanout buffers instead::

     8  0.225  1.164  1.615   5.026 v fanout49735/X (sg13g2_dlygate4sd3_1)
     8  0.144  0.916  1.565   7.801 ^ fanout49727/X (sg13g2_dlygate4sd3_1)
                                  -1.952   slack (VIOLATED)

The rebuild's clock round had barred the delay cells outside hold repair for
the same reason, and the round now bars them as well (``cc2abee``).

Result of the third run
-----------------------

The round of ``cc2abee`` ran on the same detailed route (150 buffers in 340
nets, 52 input and 58 output macro pin buffers, 98 hold buffers, 882 nets
rerouted, antenna rounds 33, 4, 1 and 0 nets, 53 min). The final stage's
reports, on its extracted SPEF:

.. list-table::
   :header-rows: 1

   * - mode, check
     - slow
     - fast
   * - functional setup, core_clk
     - +0.097 ns
     - +3.977 ns
   * - functional setup, cfg_clk
     - -0.016 ns, 1 endpoint
     - +5.993 ns
   * - functional hold, core_clk and cfg_clk
     - +0.174, +0.686 ns
     - +0.041, +0.064 ns
   * - shift setup, core_clk and cfg_clk
     - +23.587, +19.684 ns
     - +27.077, +25.693 ns
   * - shift hold, core_clk and cfg_clk
     - +0.174, +0.737 ns
     - +0.008, +0.264 ns

The one miss is ``csr_awaddr[3]`` to ``stage_data[17]``, through a hold buffer
that the round's hold repair put on the input's net::

     4  0.161  1.014  0.783  13.115 ^ input43251/X (sg13g2_buf_1)
     1  0.076  0.492  1.319  14.434 ^ hold49883/X (sg13g2_dlygate4sd3_1)
                                  -0.016   slack (VIOLATED)

The floorplan check on the final database::

   core 2414.40 x 2411.64 um, aspect 1.001, cells 1704420 um2, macros with halos 2588333 um2, utilization 52.7%
   hold buffers: 55243 um2, 3.24% of the standard-cell area
   FAIL utilization 52.7%, more than 0.5 points from 52.0%

The routed layout of this database is ``runs/closure_routed.png``, drawn by
``make routed-picture`` (``flow/picture.py``) from the final DEF.

The repairs before routing added 1,160 hold buffers with the 0.08 ns margin,
and the hold buffers take 3.24% of the cell area against 2.70% on the
rebuild.

Clean run of ``50d9b21``
------------------------

``make signoff`` from a clean clone of ``50d9b21`` in ``/work/rel10``, with
``build/`` an empty folder, at 12 OpenROAD threads: started 09:56, the final
database at 12:49, views and own checks at 12:59, the sign-off run's end at
15:00 UTC, **5 h 4 min in all** (the target is 5 h 30 min). Two earlier
starts did not finish: the one of ``a864c1b`` stopped at the global-route
stage after 39 min with EST-0104 (cause and fix in ``50d9b21``), and one of
``50d9b21`` was lost with the machine during detailed routing.

Stage end times (stamps of ``build/adonara_sc``): synthesis and scan 09:58,
global placement and stitching 10:12, placement 10:13, repair 10:15, tree
10:30, global route 10:41, shift stage 10:50, detailed route 11:37 (47 min),
ECO round 12:11 (34 min), views 12:32, final 12:49.

First extraction after detailed routing (functional, slow setup and fast
hold, as the ECO round reads them): setup **-1.539 ns** on one line-buffer
data input, ``u_line_store.issue_phase[2]`` to ``u_lb_c1_f1`` ``A_DIN[45]``,
through two sg13g2_buf_1 wire buffers from the repairs before routing that drove 0.184 and
0.285 pF once routed (1.12 and 1.32 ns); hold -0.086 ns (260 endpoints under the round's 0.05 ns margin
when its hold repair ran).
The round's electrical repair (154 slew, 153 capacitance, 19 fanout
violations; 112 buffers in 283 nets, 38 resized) removed that setup miss
before its setup repair ran. The round then added 52 input and 47 output
macro pin buffers and 222 hold buffers, bypassed 150 delay buffers and padded
15 clock nets in the clock schedule (875 sinks still outside their windows),
and rerouted 1,135 nets; 298 cells added, antenna rounds 24 and 0 nets.

The final stage's report on the extracted SPEF: setup +0.148 ns (core_clk)
and +0.039 ns (cfg_clk) at the slow corner; hold at the fast corner
-0.029 ns (core_clk, 2 endpoints, functional) and -0.179 ns (core_clk,
10 endpoints, shift).

The sign-off run (``signoff run signoff/adonara_sc.toml -j 8 --record``,
figures in ``runs/signoff.csv``)::

   FAIL  electrical   17 of 19 items passed
   FAIL  slack        31 of 36 items passed
   FAIL  clocks       32 of 34 items passed
   SIGNOFF FAIL adonara_sc (not signed off): 26 passed; failed: slack, clocks, electrical

   hold/func/fast_1p32V_m40C   -0.069877 ns, stage_data[22]$_SDFFE_PN0P_/Q to stage_q[150]$_DFF_P_/D; 5 of 31786 endpoints miss
   hold/shift/fast_1p32V_m40C  -0.21989 ns, same path; 18 of 31783 endpoints miss
   slew/func/typ_1p20V_25C     227.42 ps (at most 150), u_line_store.u_lbp_c0_f1.last_pairs[4]$_DFF_P_/CLK
   slew/func/slow_1p08V_125C   15 pins over; worst _47862_/S 2.619 ns (at most 2.507)

DRC, LVS, antenna, IR drop, equivalence, the bench, gate-level simulation,
coverage and mutants passed. Own checks: the floorplan check passes,
**utilization 51.6%** (1,688,152 um2 of cells in the 2,423.04 x 2,419.20 um
core); hold buffers 3,265 cells, 53,316 um2, 3.16%; the skew schedule check
fails (core_clk insertion 3.474 ns with the late derate, 660 of 13,690 sinks
over 3.0 ns; skew 1.027 ns among unscheduled sinks); the rest pass, each
self-test failing its damaged input.

Cause, as far as read: the ECO round's clock schedule acts on the extracted
tree with the same bypass rule as at global route, and bypassed 150 delay
buffers (18 at global route), seven of them trunk buffers above 80 to 1,286
sinks; the reroute of the 1,135 changed nets, clock nets among them, is not
re-extracted before the round ends, so the round's own figures (+0.058 ns
setup, +0.050 ns hold) did not survive. Not run for lack of time: the path
report through the late sinks and the slow clock pin, and a second round.

The routed layout of this database is ``runs/clean_run_routed.png`` (``make
routed-picture``, ``flow/picture.py``, from the final DEF of this run).


The ECO stage in two sessions
-----------------------------

These runs were made on 2026-12-22 on a machine of the same kind (15 cores, 48 GB) that
runs the flow about twice as fast as the one of the clean run: ``make
detail_route`` from an empty ``build/`` in
``/work/main`` (flow of ``bb00239``, whose stages up to detailed routing are
those of ``0072965``) took 51 min, against 1 h 41 min on the clean run.

Where the tree's late arrivals come from
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Read with a probe script (not committed) that lists the core_clk sinks'
latencies at the slow corner without derate and walks the buffers above a
sink, on the tree stage's database (placement estimate with the Metal4 and
Metal5 clock wire values), on the global route's database with its estimate
SPEF, and on the detailed route with the first extraction:

::

   core_clk sinks (13,690)          mean    max     over 2.857 ns (3.0 with derate)
   tree stage, placement estimate   2.537   2.759       0
   global route estimate            2.580   3.014     246
   first extraction after routing   2.660   3.421   1,547
   after the clock trim, extracted  2.617   3.331     693

The latest sink, ``u_line_store.u_lbp_c1_f1.g_hold[0].pairs[38]``, sits
behind four long wires between the H-tree tap ``clkbuf_4_6__f_core_clk`` and
its clock gate (half perimeters 577, 522, 984 and 955 um). The tree stage
modelled them at 0.021, 0.020, 0.044 and 0.017 ns; extracted they take 0.096,
0.101, 0.142 and 0.113 ns, and the sink moved from 2.715 ns to 3.421 ns. No
single clock wire resistance and capacitance reproduces the extracted
arrivals on the placement estimate: against the Metal4 and Metal5 values the
extracted arrival is later by 0.136 ns on average, by 0.043 ns at the 10th
percentile, 0.250 ns at the 90th and 0.775 ns at worst; the platform's clock
values overshoot the mean by 0.228 ns and still miss the tail. Compared net by
net, the extracted resistance is 1.42 times the global route's estimate on
clock nets (median) and 1.34 times on the rest. The tail sits on long branch
wires whose extracted delay is three to six times the tree stage's model;
detours round the macro towers, which the tree builder does not see, are the
likely cause (the routes of those nets were not drawn). The ECO round's
bypasses cannot reach it, since the latest sink's branch carries no delay
buffer below the root. This is why the skew schedule check still fails; it
needs a change in the tree stage, which was not made.

Where that branch runs (cell origins on the detailed route, um): it climbs the
east tower. ``clkbuf_4_6__f_core_clk`` stands at (1899, 367) in the south
band, ``wire45625`` at (1860, 873) in the channel between ``u_lb_c1_f3`` (y
525 to 861) and ``u_lb_c1_f2`` (952 to 1289), ``max_length45773`` at (1819,
1315) in the next channel up, and ``clkbuf_leaf_24_core_clk`` at (1914, 1792)
under ``u_lb_c1_f0``, with its four clock gates in three channels from y 1362
to 2164. The tower's macros span x 1644 to 2428, and no vertical layer is
free over a macro (the tree stage's macro branch is drawn round that for the
same reason), so every hop between channels has to leave the channel for the
tower's inner edge and come back, by the geometry 175 to 270 um each way
beyond its half perimeter (the routes themselves were not drawn). A register tree
that climbs the centre band and enters each channel from its mouth, as the
macro branch does, would avoid those hops; that is the tree-stage change the
skew schedule needs.

The split
^^^^^^^^^

``0072965`` runs the ECO stage as the clock trim (``flow/eco_clock.tcl``:
clock drivers sized, flops with more than 0.15 ns of clock slew moved behind a
buffer of their own, the schedule's bypasses and pads, incremental route), an
extraction of the trimmed design, and then the data round (``flow/eco.tcl``)
on those wires. The data round no longer touches the clock schedule, sizes an
inverter or buffer that still drives a slew violation after repair_design,
and repairs cfg_clk to core_clk hold with the shift mode's 0.15 ns less
early latency as uncertainty.

Trials of the data round
^^^^^^^^^^^^^^^^^^^^^^^^

Each on the same detailed route; the first two as ``make eco`` and ``make
final`` in ``/work/main``, the last three by hand (``openroad -threads 12
flow/eco.tcl`` with the make rule's variables, on the trimmed database and
SPEF of the second, then ``flow/final.tcl``). Figures are the final stage's
report (slow corner setup, fast corner hold, functional mode):

.. list-table::
   :header-rows: 1

   * - trial
     - data round
     - final report
     - read on the miss
   * - 1 (working copy before ``0072965``)
     - hold margin 0.05 ns
     - setup +0.188 ns (core_clk), +0.120 ns (cfg_clk); hold -0.008 ns, one
       scan link; sign-off ``--only timing``: hold -0.025 ns, the test_mode
       inverter's 15 slew pins, one clock pin at 265 ps
     - the clock pin's buffer (already sg13g2_buf_16) drove one flop 430 um
       from its three siblings over 0.31 pF; test_mode's sg13g2_inv_1 drove
       0.39 pF on a net that case analysis hides from repair_design
   * - 2 (``0072965``, full sign-off below)
     - far clock sinks, slew drivers, hold margin 0.10 ns, cfg to core hold
       with the shift mode's 0.15 ns
     - setup -0.125 ns (core_clk), -0.046 ns (cfg_clk); hold -0.035 ns
     - the line-buffer data input ``issue_phase[2]`` to ``u_lb_c1_f1``
       ``A_DIN[45]`` runs through four sg13g2_buf_1 from the repairs before
       routing (0.14 to 0.34 pF routed, 1.0 to 1.6 ns each); a round's buffer
       on such a net takes the net's extracted wires away, so the round
       judged the path met. The hold miss is scan_in[2] behind a wire buffer
       that repair_design added and the hold repair saw unloaded
   * - 3
     - setup margins 0.10 ns (repair) and 0.15 ns (kept by the hold repair),
       new nets loaded before the hold repair
     - setup -0.226 ns, hold -0.038 ns
     - the same data input (+0.197 ns in the round), and a hold cell hung on
       ``csr_awaddr[3]``'s sg13g2_buf_1 input buffer
   * - 4
     - changed nets loaded like new ones
     - setup -0.156 ns (the same data input, one endpoint), hold +0.079 ns;
       wire47328 at 0.34 pF against 0.30
     - the weak drivers themselves
   * - 5 (``8f8c38e``'s ``eco.tcl``)
     - weak drivers sized first (1,119 cells with more than 0.6 ns of slew)
     - setup +0.296 ns (core_clk), +0.521 ns (cfg_clk); hold +0.075 ns
       (core_clk), +0.066 ns (cfg_clk); no electrical violation
     - sign-off ``--only timing`` on its final database: parasitics,
       electrical (19 of 19), corners, slack (36 of 36), clocks (34 of 34),
       constrained, exceptions and sdc pass; setup +0.261 ns, hold
       +0.035 ns

Trial 5's data round added 1,187 hold buffers (1,455 endpoints under its
0.10 ns margin) and rerouted 4,632 nets; the clock trim before it bypassed
150 delay buffers, padded 15 nets and moved 3 flops behind 2 buffers.

Full sign-off run of ``0072965``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` in ``/work/main`` at ``0072965``, on the build whose stages
up to detailed routing ran from an empty ``build/`` on 2026-12-22: the ECO
stage 20:43 to 21:18 (``make eco`` with the files that ``0072965`` then
committed; 35 min: extraction 1, clock trim 13, extraction 1, data round 20),
final 21:24, views 21:29, own checks, and the sign-off run
(``-j 8 --record``) to 22:42; 1 h 24 min for the ``make signoff`` call
(``/usr/bin/time``), the sign-off run about 1 h of it, DRC the longest
(3,588 s from its start). Figures in ``runs/signoff.csv`` as of ``24b2fa4``.

::

   SIGNOFF FAIL adonara_sc (not signed off): 27 passed; failed: slack, electrical
   setup/func/slow   -0.125 ns, issue_phase[2] to u_lb_c1_f1 A_DIN[45]; 2 endpoints
   hold/func/fast    -0.023 ns, scan_in[2] to u_lbp_c1_f1.last_pairs[5] SCD; 2 endpoints
   hold/shift/fast   -0.023 ns, the same path
   capacitance       wire47328/X 342.8 fF at slow, 307.5 fF at typical (at most 300), both modes

Clocks now pass (34 of 34, after the trim moved 3 flops on 2 nets behind
buffers of their own), as do
DRC, LVS, antenna, IR drop, equivalence, crossings, the bench, gate-level
simulation, coverage and mutants. Own checks: floorplan check passes at
**52.0%** (1,703,324 um2 of cells); hold buffers 4,184 cells, 68,323 um2,
4.01%; the skew schedule fails (3.500 ns with derate, 635 of 13,690 sinks over
3.0 ns; skew 1.047 ns); model check, chain flush and the four-state runs pass,
each self-test failing its damaged input.

The routed layout of the final database that ``make signoff`` built from
``24b2fa4`` (flow of ``8f8c38e``; the commits after it touch records only) is ``runs/split_eco_routed.png``, drawn by
``make routed-picture`` from its final DEF: vertical Metal4 (orange) runs in
the centre band and the south band only, and the towers' channels carry
Metal5 (green), which is the layer picture behind the branch's hops above.

Full sign-off run of the flow of ``8f8c38e``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` in ``/work/main``, started at ``24b2fa4`` (flow of
``8f8c38e``) at 22:55 on the same build, so the stages up to detailed routing
are those built from an empty ``build/`` above; make ran eco_clock (to
23:11), eco (to 23:28, the same figures as trial 5 by hand), final (23:34),
views (23:40), the own checks and the sign-off run (``-j 8 --record``) to
00:58; 1 h 58 min for the call (``/usr/bin/time``), DRC 3,463 s of the
sign-off run. Figures in ``runs/signoff.csv`` as of the commit after this
record.

::

   SIGNOFF PASS adonara_sc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   worst slack, ns    setup slow / typ / fast      hold slow / typ / fast
   func               +0.261 / +2.481 / +3.755     +0.206 / +0.143 / +0.035
   shift              +2.252 / +5.465 / +7.162     +0.206 / +0.137 / +0.035

The worst hold at the fast corner is ``u_coef_store.data_q[57]`` to
``stage_q[185]`` SCD (a scan link), the worst setup ``fs_arready`` to
``u_fs_port.fill[7].chunk[2]``; electrical 19 of 19, clocks 34 of 34 (worst
clock pin 122.7 ps at typical), DRC, LVS, antenna, IR drop, equivalence and
the rest pass. Own checks: floorplan check passes at **52.3%**
(1,712,425 um2 of cells); hold buffers 4,230 cells, 69,074 um2, 4.03%; the
skew schedule fails (3.530 ns with derate, 699 of 13,690 sinks over 3.0 ns;
skew 1.078 ns among unscheduled sinks; port registers 2.553 to 2.777 ns and
the largest scheduled offset -0.772 ns met); model check, chain flush and the
four-state runs pass, each self-test failing its damaged input.

This database is signed off by the sign-off command, but it is not the
product of one clean ``make signoff``: the stages up to detailed routing ran
in one call from an empty ``build/`` and the rest in later calls on that
build, and the data round was changed in between (trials above).

Not run for this record
^^^^^^^^^^^^^^^^^^^^^^^

``8f8c38e`` was not run as one ``make signoff`` from a clean checkout; the run
time of the split stage on the clean run's machine is not known (35 min here for the stage of ``0072965``, where the whole flow ran
about twice as fast as on the clean run's machine). The tree change that the
skew schedule needs was not tried.


Clean runs of ``1d0f88e`` and ``21bfb2f``
-----------------------------------------

Two ``make signoff`` runs, each from a fresh clone of one commit with
``build/`` a link to an empty folder, on this machine (15 cores, 48 GB), at
the Makefile's 12 threads. They overlapped each other and, later, trials of
the tree and clock-trim stages in a working copy; the times below are with
that load. Stage times are from the start of the run to each stage's stamp.

.. list-table::
   :header-rows: 1

   * - figure
     - ``1d0f88e`` (flow of ``8f8c38e``)
     - ``21bfb2f`` (channel sinks in the tree stage)
   * - tree stage done
     - 16 min
     - 16 min
   * - detailed routing done
     - 47 min
     - 59 min
   * - clock trim, data round, final stage done
     - 61, 78, 84 min
     - 80, 100, 107 min
   * - views done
     - 89 min
     - 112 min
   * - whole ``make signoff`` (own checks and the full sign-off run
       included)
     - 2 h 49 min 27 s
     - 3 h 22 min 3 s
   * - first extraction after routing, functional setup / hold
     - -1.539 / -0.086 ns
     - -0.510 / -0.088 ns
   * - clock trim
     - 
     - 13 delay buffers bypassed, 44 pads, 29 far flops on 13 nets behind
       a buffer
   * - data round
     - 
     - 1,112 weak drivers sized, 739 hold buffers
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - worst setup, func slow / typical / fast (ns)
     - +0.261 / +2.481 / +3.755
     - +0.066 / +2.339 / +3.646
   * - worst setup, shift (ns)
     - +2.252 / +5.465 / +7.162
     - +2.090 / +5.372 / +7.107
   * - worst hold, func slow / typical / fast (ns)
     - +0.206 / +0.143 / +0.035
     - +0.247 / +0.141 / +0.078
   * - worst hold, shift (ns)
     - +0.206 / +0.137 / +0.035
     - +0.233 / +0.131 / +0.053
   * - worst clock pin slew, typical
     - 122.7 ps
     - 114.3 ps
   * - utilization (floorplan check)
     - 52.3%
     - 52.2% (1,707,624 um2 of cells)
   * - hold buffers
     - 4.03%
     - 3.07% (3,207 cells, 52,369 um2)
   * - skew schedule: core_clk insertion with the late derate
     - 3.530 ns, 699 of 13,690 sinks over 3.0 ns: missed
     - 3.029 ns, 8 of 13,690 sinks over 3.0 ns: missed
   * - skew schedule: skew among unscheduled core_clk sinks
     - 1.078 ns: missed
     - 0.542 ns: met
   * - skew schedule: port registers, largest offset
     - 2.553 to 2.777 ns, -0.772 ns: met
     - 2.582 to 2.757 ns, -0.783 ns: met
   * - other own checks
     - pass
     - pass

The run of ``1d0f88e`` repeated the build of ``8f8c38e``'s flow that the
earlier record signed off in several ``make`` calls: its final DEF is the same
file byte for byte, and its sign-off figures are the same. ``make signoff``
failed on both runs (exit status 2) only because the skew schedule check
failed; ``signoff run`` itself gave SIGNOFF PASS.

On ``21bfb2f`` the eight sinks over 3.0 ns had two causes, read from the trimmed
tree's extraction with a probe script (not part of the flow): a pad that the
global route stage's schedule trim added took 0.2 ns where 0.12 ns was
counted, and the trim on routed wires could not take it out, since it
bypassed delay buffers only; and the far-sink split moved one flop of
0.160 ns clock slew behind a new buffer, 0.17 ns later than the rest of its
leaf. Commit ``ee5cc2a`` lets the trim bypass those pads, hangs a far-sink
buffer beside its slow one where the net ahead has room, and splits behind it
only over 0.18 ns; run by hand on this run's detailed route, the latest sink
after the trim read 2.865 ns without derate (3.008 ns derated, one sink),
below a clock_split sg13g2_buf_8 with eight loads. Commit ``aa2f445`` then
makes each sg13g2_buf_8 among the four drivers above a sink still past
2.80 ns sg13g2_buf_16; on the same detailed route the latest sink read
2.795 ns (2.935 ns derated) and the earliest unscheduled one 2.345 ns. Those
two trials ran the clock-trim stage and its extraction only, not the data
round, the final stage or sign-off.

Not run
-------

No full sign-off run was made on a database of this flow, and ``make
signoff`` was not run from a clean checkout in one piece: each fix above
restarted ``make`` from the stage that changed, in the same build folder.
The shift mode was not read at the first extraction, only in the final
stage's report. Hold at the first extraction was not compared endpoint by
endpoint with the global route's estimate, so the 0.08 ns margin rests on the
worst figures alone.

Clean run of ``de00cf7`` and the slew ECO
-----------------------------------------

``make signoff`` from a fresh clone of ``de00cf7`` (flow of ``aa2f445``) with
an empty ``build/`` ran in 2 h 34 min 51 s at 12 threads. Detailed routing
was done 50 min in, the data round 80 min, the views 90 min. The clock trim
repeated the earlier by-hand build exactly (19 delay buffers bypassed, 44
pads, 13 far flops on 4 nets, 2 buffers sized for late sinks), and the first
extraction read -0.510 ns setup and -0.088 ns hold, as on ``21bfb2f``. Every
own check passed: skew schedule 2.914 ns derated, skew 0.431 ns, port
registers 2.582 to 2.752 ns, utilization 52.2%, hold buffers 3.07%.

Sign-off failed on two items, with 27 of 29 checks passing::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst _66795_/S 2.518 ns (at most 2.507)
   FAIL  clocks       32 of 34 items passed
         fail slew/func/typ_1p20V_25C: 159.11 ps (at most 150), u_line_store.u_lbp_c1_f2.rd_data[46]$_DFF_P_/CLK; 4 of 15381 pins over

The six pins are the loads of ``test_mode``, which case analysis holds, so
``buffer_ports`` left it unbuffered: its pin on the north edge drove 0.65 pF
of wire to the south band, and the data round's antenna diodes took it over
the limit. The four flops hung on a leaf net in a tower channel, 520 to
790 um from their leaf buffer. The data round sized that buffer up, which
moved it, and the net's new route grew from 0.164 to 0.211 pF, so the far
flops kept 0.198 ns of slew at the slow corner.

Commit ``846b10b`` adds a slew ECO stage after the data round, on its own
extraction: an input whose loads see more than 1.25 ns gets an
sg13g2_buf_16 at its pin, and flops over 0.18 ns of clock slew move behind
an sg13g2_buf_8 at the one nearest the leaf. On the build of ``de00cf7``
above, continued by ``make signoff`` from the data round with that flow
(1 h 24 min, stage, views, own checks and full sign-off run), it buffered
``test_mode`` and moved 8 flops on 2 nets (3 cells, 6 nets rerouted, no
route violation), and gave:

.. list-table::
   :header-rows: 1

   * - figure
     - clean run of ``de00cf7``
     - continued with the slew ECO of ``846b10b``
   * - sign-off
     - SIGNOFF FAIL, 27 of 29
     - SIGNOFF PASS, 29 passed
   * - electrical, clock-pin slew
     - 6 pins at 2.518 ns; 159.1 ps
     - 19 of 19; worst 133.0 ps, 34 of 34
   * - setup, func slow / typical / fast (ns)
     - +0.160 (final stage report)
     - +0.084 / +2.348 / +3.651
   * - setup, shift (ns)
     -
     - +2.105 / +5.380 / +7.112
   * - hold, func slow / typical / fast (ns)
     -
     - +0.246 / +0.150 / +0.080
   * - hold, shift (ns)
     -
     - +0.235 / +0.131 / +0.053
   * - skew schedule, own checks
     - met, 18 sinks outside windows; all own checks pass
     - met (2.914 ns derated, 0.431 ns), 10 outside; all own checks pass
   * - utilization, hold buffers
     - 52.2%, 3.07%
     - 52.2% (1,707,280 um2), 3.07% (3,207 cells)

Not run: a ``make signoff`` of ``846b10b`` or a later commit from an empty
``build/`` (one was started and stopped at once for lack of session time),
and ``signoff run --release``. The continued run reuses the clean run's
stages up to the data round, whose inputs that commit does not change, so
it is expected to repeat, but that is not shown.

Release run of ``afd332d``
--------------------------

``make signoff`` from a fresh clone of ``afd332d`` (flow of ``846b10b``)
with ``build/`` an empty folder, at the Makefile's 12 threads, ran in
3 h 9 min 7 s. Times from the start, read from the stages' stamp files:

.. list-table::
   :header-rows: 1

   * - stage done
     - time
   * - placement with scan stitching and repair
     - 7 min
   * - clock tree (``cts``)
     - 17 min
   * - global route with its repairs
     - 22 min
   * - shift-mode hold, route guides
     - 28 min
   * - detailed route
     - 54 min
   * - clock trim on the extracted route (``eco_clock``)
     - 67 min
   * - data round (``eco``)
     - 84 min
   * - slew ECO (``eco_slew``)
     - 96 min
   * - final database, GDS, SPEF
     - 102 min
   * - views
     - 107 min
   * - own checks passed
     - 122 min
   * - full sign-off run (``signoff run -j 8 --record``) ended
     - 189 min (its DRC took 67 min, with the release run beside it)

The run repeats earlier builds: its shift-hold DEF and route guides equal
those of the clean run of ``de00cf7``, byte for byte, and so does its
extracted SPEF after the clock trim (all but the date line); its final DEF
equals that of the build of ``846b10b``'s flow continued from that run's data
round. The first extraction read -0.510 ns setup and -0.088 ns hold, as
before. The clock trim bypassed delay buffers and pads and sized 25 clock
buffers up; the data round added 893 cells (739 hold buffers, 85 electrical
buffers, 69 buffers at macro pins) and rerouted 3,738 nets, and ended at
+0.199 ns setup and +0.100 ns hold on its estimates; the slew ECO buffered
``test_mode`` at its pin (2.518 ns of slew before) and moved 8 flops on 2
clock nets behind a buffer, 3 cells and 6 nets rerouted. Every detailed
route ended with 0 violations and global route with 0 overflow.

Every own check passed (``build/adonara_sc/own_checks.log``): floorplan
check 52.2%, skew schedule met (2.914 ns derated, skew 0.431 ns, port
registers 2.582 to 2.754 ns, offset -0.784 ns, 10 sinks outside their class
windows), hold buffers 3.07%, both timing models within 1 ps of the block,
chain flush of 12 chains, the four-state runs, and each self-test failing on
its damaged input.

The full sign-off run inside it gave SIGNOFF PASS, 29 passed, not
applicable: frozen, rebuilt, levels, faults, record; its ``--record`` wrote
``runs/signoff.csv``. Once the own checks had passed, ``signoff run
signoff/adonara_sc.toml --release -j 8 --out build/signoff/release`` ran on
the same database beside it, with no pending item, in 27 min 16 s::

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       34 of 34 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS adonara_sc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's notes on that run: DRC ran the kit's 590 KLayout rules but not its
extra rules (a release of over 10,000 cells) and did not check density; the
SRAM macros are black boxes; ``equiv`` compared the netlists only with
scan_en and test_mode at 0. Worst setup +0.084 ns (func, slow,
``fs_arready`` to the field-store port's fill buffer), worst hold +0.053 ns
(shift, fast), static IR drop 0.066% on VDD and 0.060% on VSS, 42.9 mW on
the workload at the typical corner.
