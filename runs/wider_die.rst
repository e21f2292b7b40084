Wider die
=========

The layout of the second set of repairs (code of ``83307b3``, core of
2,426.88 x 2,426.76 um) finished with 1,731,435 um2 of standard cells, and
the floorplan check on its final database failed:

::

   core 2426.88 x 2426.76 um, aspect 1.000, cells 1731435 um2, macros with halos 2594341 um2, utilization 52.5%
   FAIL utilization 52.5%, more than 0.5 points from 52.0%

The figure is 52.545%, over the half point by about 1,500 um2 of cells. The
macros with their halos cover 6,008 um2 more than on the earlier core of
2,423.04 x 2,419.20 um, because the east tower stood against that core's
edge, where its halo was clipped, and now stands 0.32 um inside it. The
standard cells grew 0.5% over the repaired-RTL run's 1,722,198 um2, as
projected from the global route.

The die had 8,500 um2 left within the outline's 5,935,000 um2. One more row
up (3.78 um) would pass the outline by 723 um2. Seven more sites across
(3.36 um) give a die of 2,437.92 x 2,434.32 um (5,934,677 um2) and a core of
2,430.24 x 2,426.76 um. The east tower moves with the core's east edge, so
the new area lies in the centre band, and the same cells give 52.42%. Area
recovery on the routed database was tried as well, in memory on the
route-fix database with its extracted parasitics: ``repair_timing
-recover_power 100 -setup_margin 0.3`` resized 1,880 cells in 216 s and took
11,242 um2 off (0.65%), setup slack went from +0.235 to +0.123 ns, and 134
pins broke their slew limits, among them macro inputs at up to 0.77 ns
against 0.6 ns and gated-clock enables, where there were none before. It
would need a repair round and a reroute of every resized cell's nets, and it
was dropped for the wider die.

Global route trials
-------------------

Both trials ran the code of ``83307b3`` on the wider die at 8 threads,
outside the release build.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route
   * - 1
     - die 3.36 um wider, Metal3 reserve 0.25
     - overflow 8, all in the tile column x 1,677.6 to 1,684.8 um of the
       c1_f2 channel, 28 um inside the east tower's edge: 24 wires for 23
       tracks in four tiles beside the macro's data pins, and three tiles
       over the top edge of c1_f3 with a capacity of 0 or 6
   * - 2
     - Metal3 reserve 0.2, same placement
     - overflow 0 (Metal2 50.5%, Metal3 41.6%, Metal4 18.0%, Metal5 10.1%);
       after the route repair setup +0.036 ns and hold +0.080 ns on the
       estimate

The same tile column had overflowed by 1 at a reserve of 0.3 on the last
core, so the channel's wires beside the data pins, not the tower's place
against the tiles, set the limit there. At placement the trial had
1,661,716 um2 of standard cells after the tree, against 1,675,285 um2 in
the layout of ``83307b3``.

Main's RTL on the wider die
---------------------------

The third set of repairs added 343 flops and 50,625 um2 at synthesis
(68,327 cells, 1,238,373 um2). CI's dry run of ``e7895a0`` failed on it, in
the floorplan check of the placed design:

::

   core 2430.24 x 2426.76 um, aspect 1.001, cells 1561039 um2, macros with halos 2594341 um2, utilization 47.3%
   FAIL utilization 47.3%, more than 4.0 points from 43.2%

The placed design had 57,847 um2 more than the second set's on the same
floorplan (1,503,192 um2, 45.5%). A synthesis of each module with its
hierarchy kept put 64% of the growth in field control (the skip's line
timing, its lead arithmetic and the unreached range), 20% in the eight
line-buffer ports (a flush loaded the full write pointer into the chunk
base, so its low bits became flops) and 12% in the interpolator (the skip
entry's credit as a third operand of the credit count). Four changes keep
the skip's behaviour and make it cheaper: the chunk base is a chunk number,
the skip entry's credit joins the issue increment, the formatter finds the
head entry's line with one adder, and the line timing is sized to the
longest output line the registers allow (14 bits, lead 15). Every bench
run's log is the same as before them.

The line-buffer port gets an assertion that, at every completed flush, the
chunk compare agrees with the full word compare. On a copy with ``landed``
forced to 1 it fires in the disable and stalls runs:

::

   [4263975000] %Error: asc_lb_port.v:334: Assertion failed in adonara_sc_tb.dut.u_line_store.u_lbp_c0_f0: 'assert' failed.
   [750905000] %Error: asc_lb_port.v:334: Assertion failed in adonara_sc_tb.dut.u_line_store.u_lbp_c1_f2: 'assert' failed.

A copy whose chunk compare used bits 8:5 only passed the disable run
without firing it, so the bench does not reach that damage.

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesis
     - placed (12 threads)
   * - ``83307b3``
     - 64,046 cells, 1,187,748 um2
     - 1,503,192 um2, 45.5%
   * - third set, ``1f3572b``
     - 68,327 cells, 1,238,373 um2
     - 1,561,039 um2, 47.3%, check fails
   * - third set, cheaper skip, ``5b9287c``
     - 66,661 cells, 1,224,321 um2
     - 1,548,999 um2, 46.9%, check passes

With the second-set run's growth from placement to the final stage (15.2%),
the routed design would read about 54%. The layout of ``83307b3``'s cells
alone fits the target on this die by arithmetic; the third set's cells do
not, and the outline cannot grow further.

The run of ``1f3572b`` (12 threads, stopped in detailed routing for the
cheaper skip) reached global route with 0 overflow, setup +0.008 ns and
hold +0.080 ns on the estimate after the route repair, and the shift-mode
hold stage added 147 hold buffers.

Main's layout
-------------

``make signoff`` of ``5b9287c`` at 12 threads from an empty ``build/``,
started at 11:50. Lines from its stages:

::

   global route     Total  3279392  915874  27.93%  0 / 0 / 0; after the route repair: worst slack max -0.007, min 0.080
   detailed route   Number of violations = 0; antenna rounds 108, 4 and 0 nets
   clock trim       first extraction: worst slack max -0.947, min -0.096; after the trim -0.809, -0.096
   data round       hold cells of the round: 1093; ECO: 5026 nets to reroute, 1325 cells added; extracted +0.142, +0.057
   slew ECO         held input test_mode: 2.812 ns of slew, buffered at its pin; slow clock sinks: 7 flops on 2 nets
   route fix        late clock sinks: 10 core_clk sinks over their limit by the estimate; route fix: 0 violations
   final            slow max core_clk 0.205; fast min core_clk 0.000 (0 failing)
   floorplan check  cells 1797954 um2, utilization 54.4%: FAIL, more than 0.5 points from 52.0%

The worst first-extraction path ran from ``u_lbp_c1_f1.n[1]`` through five
``sg13g2_buf_1`` placement repeaters to the c1_f1 macro's ``A_DIN[3]``; the
data round sized it away. The late clock step's estimate left 10 core_clk
sinks late. The picture ``runs/third_set_routed.png`` is this run's final
DEF.

Late gated branches and a macro output
--------------------------------------

The own checks and the full sign-off run (``signoff run -j 8 --record``)
were made on that database beside each other. The skew schedule missed, and
sign-off failed on one check:

::

   skew schedule   core_clk insertion with the late derate, every sink  at most 3.0 ns  3.307 ns  MISSED
                   skew among unscheduled sinks, core_clk               at most 0.6 ns  0.865 ns  MISSED
   signoff         FAIL electrical 17 of 19: capacitance/func/slow_1p08V_125C: 1 pins over;
                   worst u_line_store.u_lbp_c1_f2.g_macro.u_lb_c1_f2.u_mem/A_DOUT[12] 64.33 fF (at most 64)
                   SIGNOFF FAIL adonara_sc (not signed off): 28 passed; failed: electrical

The other 28 checks passed, ``slack`` 36 of 36, ``crossings`` 14 of 14
with the new ``u_sync_line``, ``drc`` 3 of 3 and ``lvs`` 11 of 11.

Two gated branches were late on the extracted wires. The c1_f0 port's
``g_hold[0].pairs[56]`` hung behind the slew ECO's ``clock_slow47328`` at
the end of a 1,476 um route on Metal2 and Metal3 from ``clock_far45999``
(0.189 ns of wire and 0.378 ns of slew at the buffer's input), and reached
3.307 ns with the late derate. Three c0_f0 port flops (``pairs[3]``,
``pairs[23]``, ``pairs[40]``) hung behind a leaf buffer 780 um from the
repeater ``wire42217`` (0.147 ns of wire, 0.304 ns of slew) and reached
3.061 ns. The late clock step had sized the buffers above them and found no
driver within 500 um for either. The macro output had 60.6 fF of wire
between the c1_f2 macro's pin and ``rd_data[12]``, and the repair of macro
pins had last run in the slew ECO, before the route fix.

The late clock step now feeds the highest buffer above a late sink whose
sinks are all late from another buffer of the same gated tree at any
distance (``flow/late_clock.tcl``, with the step's own estimate and 50 ps
under the upper limit), and runs the repair of macro pins once more before
its reroute. The route-fix stage was run again from the slew ECO's
database, then the final stage and the views:

::

   late clock sinks: clock_slow47328 (1 sinks, latest 3.120 ns) from clock_far45999 to clkbuf_0_u_line_store.u_lbp_c1_f0.g_hold\[0\].gclk, input 2.313 ns estimated against 2.895 ns
   late clock sinks: wire42217 (9 sinks, latest 2.915 ns) from clock_split42064 to clkbuf_0_u_line_store.u_lbp_c0_f0.g_hold\[0\].gclk, input 2.255 ns estimated against 2.396 ns
   macro pins: 8 input and 6 output buffers
   ECO: 43 nets to reroute, 13 cells added; antenna round 1: 0 nets; route fix: 0 violations
   final: slow max core_clk 0.205; fast min core_clk 0.000 (0 failing)

.. list-table::
   :header-rows: 1

   * - skew schedule (final stage)
     - before
     - after
   * - core_clk insertion, late derate
     - 3.307 ns, missed
     - 2.972 ns
   * - skew among unscheduled core_clk sinks
     - 0.865 ns, missed
     - 0.546 ns
   * - field-store port registers
     - 2.520 to 2.933 ns
     - 2.520 to 2.933 ns
   * - largest scheduled offset
     - -0.773 ns
     - -0.773 ns


A second full sign-off run on that database passed ``electrical`` (19 of
19) and ``slack``, and failed ``clocks``:

::

   FAIL  clocks       32 of 34 items passed
           fail slew/func/typ_1p20V_25C: 162.05 ps (at most 150), u_line_store.u_lbp_c0_f0.g_hold[1].pairs[3]$_DFF_P_/CLK; 3 of 15880 pins over

The three flops (``g_hold[1].pairs[3]``, ``[23]`` and ``[43]`` of the
c0_f0 port) are those that the late clock step's move to an earlier driver
had hung on ``clkbuf_4_1__f`` of their gate, an ``sg13g2_buf_8`` 430 um
away (0.175 pF of wire, 0.215 ns of slew at the slow corner). The same move
was made on the layout before, whose ``clocks`` passed, so the route drawn
after the change made the difference. The run was stopped with 21 checks
finished, the others passing. The slew ECO looks at clock pins before the
route fix draws the late clock step's wires, so a new stage,
``clock_slew``, extracts the route fix's database and sizes up in place
each clock buffer that drives a register, clock gate or macro clock pin
over 0.18 ns at the slow corner, the slew ECO's measure:

::

   clock slew: clkbuf_4_1__f_u_line_store.u_lbp_c0_f0.g_hold[1].gclk sg13g2_buf_8 to sg13g2_buf_16
   clock slew: 1 clock buffers sized up, 0 pins over 0.18 ns left

The final stage then read setup +0.205 ns and hold +0.000 ns as before, and
the own checks on its database failed the floorplan check alone
(utilization 54.4%, 1,798,234 um2 of cells); the skew schedule was met
(2.972 ns, 0.546 ns, 85 sinks outside their class windows, listed not
failed), hold buffers 3.37%, the chain flush passed in 3,608 shift cycles.
The full sign-off run on it (``signoff run -j 8 --record``):

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       34 of 34 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    14 of 14 items passed
   PASS  mutants      2 of 2 items passed   (survivors 12, 23, 26; 94 in control)
   PASS  drc          3 of 3 items passed   (0 violations; the SRAM macros are the kit's black boxes)
   SIGNOFF PASS adonara_sc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - worst slack, ns
     - slow
     - typical
     - fast
   * - func setup
     - +0.205
     - +3.079
     - +4.030
   * - func hold
     - +0.201
     - +0.071
     - +0.008
   * - shift setup
     - +1.710
     - +5.132
     - +6.950
   * - shift hold
     - +0.201
     - +0.071
     - +0.008

The worst hold path runs from ``scan_in[1]`` to the scan input of
``u_lbp_c1_f0.g_hold[1].pairs[44]`` in both modes, 8 ps at the fast
corner; on the layout before the two changes sign-off read the same
figure (``hold_slack_ns`` 0.008358). The picture ``runs/main_routed.png``
is this run's final DEF.
