Late clock sinks after the ECO rounds
=====================================

The skew schedule report of the repaired-RTL run (commit 3f1c4ee) missed two
of the specification's figures: core_clk insertion reached 3.191 ns with the
late derate, 21 sinks over 3.0 ns, and skew among the unscheduled core_clk
sinks was 0.667 ns. The clock trim had left no sink past 2.80 ns, so the late
sinks were made by the rounds after it and by the limits of the trim itself.

Cause
-----

Each late sink was traced up its tree on the final database with the final
stage's slow extraction. Latencies below are with the late derate.

.. list-table::
   :header-rows: 1

   * - sinks
     - before
     - path and cause
   * - c1_f2 port ``g_hold[1].pairs[58]`` (unscheduled, the skew outlier)
     - 3.111
     - behind ``clock_slow49950`` of the slew ECO, an sg13g2_buf_8 hung
       behind the leaf because the leaf's feed had 8 loads. The leaf wire
       to it runs 879 um (116 ps), and the added level costs 0.187 ns
   * - ``coef_y0[67]``, ``coef_c0[67]``, ``coef_y0[121]``
     - 3.023 to 3.024
     - behind ``clock_slow49951`` of the slew ECO, at the end of a 794 um
       leaf wire, 0.165 ns for the added level
   * - c0_f0 port ``last_pairs[0]``
     - 3.191
     - behind ``clock_far48767`` of the clock trim, 776 um (62 ps) from its
       leaf and 0.153 ns for the buffer, hung behind the leaf because
       ``clock_split46200`` had 8 loads
   * - ``stage_q[243]``
     - 3.035
     - behind ``clock_far48765`` of the clock trim, 805 um (69 ps) from its
       leaf, the feed again full
   * - c1_f1 port ``rd_data[36]``, ``[45]``, ``[52]``
     - 3.052 to 3.054
     - behind ``clock_pad48762``, an sg13g2_buf_4 pad of the clock trim that
       takes 0.246 ns on 3 loads over 257 um
   * - c0_f0 port, 4 flops of ``g_hold[1]`` and 8 of ``last_pairs``
     - 3.001 to 3.069
     - the gated trees of ``u_last_gate`` and ``g_hold[1].u_gate``, fed by
       ``clkbuf_leaf_15_core_clk`` (sg13g2_buf_8, 4 gates). Below each gate
       three sg13g2_buf_16 levels take 0.85 ns to flops along the 800 um
       channel, so the clock trim's sizing, which stops at the clock gate,
       had nothing left to size

Fix
---

The route-fix stage now starts with ``flow/late_clock.tcl`` on the slew
ECO's extraction. A buffer above a late sink goes up a size in place, past
the clock gates, and a sink still late moves to another buffer of its own
gated tree, after which the changed clock nets are routed again and the
stage's violation rounds follow. The rules are in the physical design,
section "Rounds after detailed routing".

Trial
-----

The step ran on a copy of the run's route-fix database at 4 threads, with
the limit at 2.84 ns, followed by the route fix and the final stage as the
Makefile runs them, and the skew schedule on that final database and its
SPEF::

   late clock sinks: 50 core_clk sinks over their limit before the touch-up
   late clock sinks: 7 buffers sized up, 4 sinks moved to an earlier driver, 2 buffers removed
   ECO: 19 nets to reroute, -2 cells added
   [INFO DRT-0199]   Number of violations = 0.
   antenna round 1: 0 nets
   route fix: 0 violations in build/trial/t2/clock/route_drc.rpt
   core_clk insertion with the late derate, every sink  at most 3.0 ns   3.003 ns               MISSED
   skew among unscheduled sinks, core_clk               at most 0.6 ns   0.564 ns               met
   FAIL core_clk insertion with the late derate over 3.0 ns: 3 of 13870 sinks, latest coef_y0[67]$_DFF_P_/CLK at 3.003 ns

The seven sizing steps were on ``clkbuf_leaf_15_core_clk``,
``clkbuf_leaf_49_core_clk``, ``clkbuf_4_11_0_core_clk``,
``clkbuf_leaf_25_core_clk`` and ``clkbuf_4_3_0_core_clk`` (sg13g2_buf_8 to
16) and two on ``clock_pad48762`` (sg13g2_buf_4 to 16). ``last_pairs[0]``,
``pairs[58]``, ``g_hold[1].pairs[24]`` and ``[25]`` moved to leaves of their
own gated trees, and ``clock_far48767`` and ``clock_slow49950`` were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - repaired-RTL run
     - trial
   * - core_clk insertion, derated
     - 3.191 ns, 21 sinks over 3.0
     - 3.003 ns, 3 sinks over 3.0
   * - skew, unscheduled core_clk sinks
     - 0.667 ns
     - 0.564 ns
   * - port registers, early and late derate
     - 2.534 to 2.947 ns
     - 2.534 to 2.949 ns
   * - largest scheduled offset
     - -0.776 ns
     - -0.771 ns
   * - sinks outside their class windows
     - 72
     - 28
   * - core_clk mean
     - 2.595 ns
     - 2.590 ns
   * - setup, slow, core_clk
     - 0.573 ns
     - 0.575 ns
   * - hold, fast, core_clk
     - 0.037 ns
     - 0.028 ns
   * - hold, fast, cfg_clk
     - 0.078 ns
     - 0.078 ns

Through the 1,974 flops below the changed buffers and the moved sinks, the
worst setup is 1.114 ns (1.133 before) and the worst hold 0.045 ns, the same
``coef_y0[67]`` path as before. The moved sinks keep at least 0.115 ns of
hold, and their clock pins read at most 0.148 ns of slew at the slow corner.
The worst hold of the design moved to ``fs_rdata[105]`` into its port
register (0.028 ns, fast), because the port budgets count from the core
mean, which came 5 ps earlier.

The three coefficient flops left over 3.0 ns were at 2.839 ns without derate
after the sizing, under the 2.84 ns limit, and came out 2.860 ns once the
resized buffers' nets were routed again. ``g_hold[1].pairs[25]`` came out
39 ps later than its move's estimate (2.846 against 2.807 ns), and the other
three moves within 15 ps of theirs. The limit is therefore 2.83 ns.

A second trial at 2.83 ns ran the step and the route fix on the same copy,
then the flow's extraction and the skew schedule on that database (the final
stage's fill and reports were not run for it)::

   late clock sinks: 11 size steps on clock buffers, 5 sinks moved to an earlier driver, 3 buffers removed
   [INFO DRT-0199]   Number of violations = 0.
   antenna round 1: 0 nets
   route fix: 0 violations in build/trial/t3/clock/route_drc.rpt
   core_clk insertion with the late derate, every sink  at most 3.0 ns   2.995 ns               met
   skew among unscheduled sinks, core_clk               at most 0.6 ns   0.517 ns               met
   skew schedule met the specification, see build/trial/t3/skew_schedule.rpt

It met every figure, with 25 sinks outside their class windows, port
registers 2.534 to 2.949 ns and the largest offset -0.771 ns. The core_clk
group read 0.575 ns of setup (slow) and 0.037 ns of hold (fast) in a timing
session on that extraction. The touched paths were not listed for it.

Left unchecked: the sign-off command, a full ``make`` run of the stage, the typical-corner clock slew (the
slow corner's worst clock pin reads 0.178 ns, at ``stage_q[147]``) and the
layout rule check of the trial's GDS.
