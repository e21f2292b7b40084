Routed repair
=============

The second full pass (record of that pass) left setup, hold, electrical and
skew-schedule misses that only the routed wires show. Two ECO stages now
run between detailed routing and the final stage, on the second pass's
detailed-route database: a functional round (flow/eco.tcl) and a shift
round (flow/eco_shift.tcl), each on parasitics extracted in a session of its
own by flow/extract.tcl.

Extraction in the same session
------------------------------

The first attempt extracted inside the ECO session. The incremental router
then stopped on wires that extraction had rewritten::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(47.04, 509.88) end=(47.22, 510.43), layer Metal2 on net net43268
   Error: eco.tcl, 290 DRT-1010

Extraction rewrites the router's patches in memory (the final stage writes
its database before extracting for the same reason), so extraction moved
to a session of its own that writes only SPEF.

Functional round
----------------

On the extracted wires the round bypassed 186 delay buffers of the tree,
most of them the builder's balancing buffers high in the trunks::

   clock ECO: delaybuf_61_core_clk bypassed, 0.125 ns earlier for 704 sinks, 432 more in their windows
   clock ECO: delaybuf_98_core_clk bypassed, 0.098 ns earlier for 4521 sinks, 581 more in their windows
   clock ECO: 186 delay buffers bypassed, 0 pads on 0 nets, 219 sinks still over their window, core mean 2.580 ns

A first version chose buffers without counting the shift of the core mean,
and bypassed 518 buffers for the same result, so the choice now allows for
it. The repair that followed found 83 slew, 18 fanout and 29 capacitance
violations (18 cells resized, 32 buffers), 4 setup endpoints (2 cells
resized) and 401 hold endpoints (320 hold buffers). 916 nets were rerouted,
then 22 antenna violations took 31 diodes and 2 jumpers and a second
incremental route. The round took 67 minutes, most of it in the router's
first passes, which each incremental route repeats.

The skew schedule report on that database, extracted afresh::

   core_clk   11503   2.304   2.585   3.278   0.974       3.442  MISSED
   cfg_clk      578   2.143   2.303   2.360   0.217       2.455  met
   scheduled sinks, late, met: 2085
   scheduled sinks, late, missed: 96
   scheduled sinks, macro, met: 10
   scheduled sinks, port, met: 445

.. list-table::
   :header-rows: 1

   * - core_clk, extracted, slow corner
     - before the round
     - after
   * - mean of the unscheduled sinks (ns)
     - 2.677
     - 2.585
   * - latest unscheduled sink (ns)
     - 3.298
     - 3.278
   * - flops that drive the macros, missed
     - 1,449
     - 96
   * - macros, port registers
     - met
     - met

The late tail did not move. 232 sinks lie past 2.85 ns, 180 of them the
interpolator's column registers. Their path shows the cause: each column
clock gate is an sg13g2_slgcp_1 that drives the wire to the root buffer of
its gated tree, 103 fF, far from the gate::

     2    0.120    0.114    0.207   11.589 ^ clkbuf_leaf_25_core_clk/X (sg13g2_buf_8)
     1    0.103    0.655    0.618   12.207 ^ u_interp.column_channel[1].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     4    0.220    0.129    0.356   12.563 ^ clkbuf_0_u_interp.column_channel[1].gclk/X (sg13g2_buf_16)

There is no delay buffer above these sinks to take out. A strong buffer
beside each clock gate's output, placed by the tree stage, would cut about
0.3 ns here and the slow clock edges with it. That is the next change to the
tree stage; it was not run.

Shift round
-----------

With the shift constraints the round read setup -0.897 ns (the reset input
through the bypassed synchronizers) and hold -0.096 ns. It repaired 41 setup
endpoints and 121 hold endpoints (39 hold buffers, 100 cells in all) and
rerouted 207 nets.

Third pass
----------

The final stage on the shift round's database (flow of commit 034ed9b). The
flow's own report on the extracted SPEF, functional mode::

   slow   max    core_clk           0.018       0.000          0
   slow   max    cfg_clk            0.191       0.000          0
   slow   min    core_clk           0.154       0.000          0
   fast   min    core_clk           0.047       0.000          0
   fast   min    cfg_clk            0.015       0.000          0

It still lists 77 slew, capacitance and fanout violations (193 on the
second pass), among them macro data pins at 1.01 ns against 0.60 ns.

The floorplan check on the routed database (ROUTED=1)::

   core 2400.48 x 2400.30 um, aspect 1.000, cells 1677019 um2, macros with halos 2588333 um2, utilization 52.8%
   hold buffers: 44792 um2, 2.67% of the standard-cell area
   floorplan check passed

The skew schedule report on the extracted slow-corner SPEF::

   core_clk   11503   2.305   2.578   3.269   0.964       3.432  MISSED
   scheduled sinks, late, missed: 64
   scheduled sinks, macro, met: 10
   scheduled sinks, port, met: 445
   cfg_clk mean with the 0.30 ns divider against the core_clk mean: +0.025 ns (limit 0.15)

The final stage's antenna check found one net over its ratio, the enable of
a line-buffer clock gate on Metal3 (214.8 against 200). The ECO stages
repair antennas once after their route and do not check again, as the
detailed-route stage does; that is to be mended with the next change to
the ECO stages.

Sign-off on the third pass
--------------------------

``signoff run --only`` with 20 checks (DRC, the function checks and the
mutants left out) on the final database of the third pass:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - placement, structure, equiv, grid, crossings, parasitics, corners,
       slack (39 of 39 items), constrained, exceptions, sdc, macros, routing,
       power (43.3 mW), ir (0.140% on VDD, 0.080% on VSS), lvs (11 of 11),
       gatesim (24 of 24, with the testbench of commit 693e9da)
   * - fail
     - antenna (the net above), electrical (46 slew and 28 capacitance misses
       at the slow corner, 5 macro outputs over 64 fF at the fast corner),
       clocks (clock-pin slew at the typical corner up to 248.6 ps on 5 pins,
       limit 150 ps)

The run ended ``SIGNOFF FAIL adonara_sc (not signed off): 17 passed; failed:
antenna, clocks, electrical``. The chain flush on the third pass's netlist passed (12 chains, 3,486 shift
cycles).

Full sign-off run on the third pass
-----------------------------------

``signoff run signoff/adonara_sc.toml -j 6 --record`` on the same final
database (checkout of commit ``dbe9534``, whose ECO scripts differ from
``034ed9b`` only in layout; the functional round gave a byte-identical
database), 2 h 16 min, figures in ``runs/signoff.csv``. It ended ``SIGNOFF
OPEN adonara_sc (not signed off): 26 passed; open: antenna, clocks,
electrical``, the three open checks failing only under their rows in
``signoff/pending``. DRC passed (862 KLayout rules, 0 shapes missing from the
GDS), as did LVS (239,149 instances, 84,971 nets), IR drop (0.140% VDD,
0.080% VSS), power (43.34 mW), slack (39 of 39 items; setup +0.018 ns, hold
+0.032 ns), gatesim (24 of 24), bench (19 of 19), coverage (98.7% of lines,
97.8% of branches) and mutants (27 of 30, 18 of 20).
