Fourth pass
===========

The third pass (record of the routed repair) left electrical, clock-slew
and antenna misses and the skew schedule's late tail. The fourth pass
reruns the ECO stages on the same detailed-route database (second pass,
tree and route of commit ``519a481``) with the changes of commits
``4e5d147`` and ``80db23a``. The RTL is the frozen one of ``95e056c``.

Causes found on the third pass
------------------------------

* repair_design on the extracted wires left 83 violations "fixed" while
  sign-off still found 46 slew and 28 capacitance misses. With the SPEF
  loaded it sees the routed wires of the nets that exist and none on the
  nets it makes, and it does not buffer a macro output. Nets of 900 to
  1,700 um driven by sg13g2_buf_1, sg13g2_buf_2 or sg13g2_inv_2 were left
  alone. A trial on the third pass's database with margins of 30% found 322
  slew and 194 capacitance violations and left 15, all macro pins.
* The interpolator's column clock gate of channel 1 drove 287 um of wire to
  its gated tree's root; every other clock gate drives less than 35 um.
* The clock pins over 150 ps at the typical corner sat on leaf and branch
  nets of up to 665 um driven by sg13g2_buf_8 or sg13g2_buf_4 pads.
* The shift round's antenna report listed the remaining antenna net, which
  its single repair and reroute did not clear and nothing checked again.

Changes
-------

Both ECO rounds now mend the clock drivers (a sg13g2_buf_16 beside a clock
gate whose output wire spans over 100 um; clock buffers whose loads see over
0.15 ns of slew at the slow corner go up a size), repair slew, capacitance
and fanout with 30% margins, buffer macro data, address and enable pins
within a quarter of their limits, and check antennas after each of up to
three repairs. A closing round in the functional mode follows the shift
round (below).

Functional round
----------------

::

   clock drivers: 1 clock gate buffers, 34 buffers sized up, 11 sg13g2_buf_16 still over 0.15 ns
   clock ECO: 131 delay buffers bypassed, 0 pads on 0 nets, 198 sinks still over their window, core mean 2.584 ns
   [INFO RSZ-0034] Found 329 slew violations.
   [INFO RSZ-0036] Found 192 capacitance violations.
   [INFO RSZ-0038] Inserted 193 buffers in 491 nets.
   macro pins: 121 input and 81 output buffers
   [INFO RSZ-0032] Inserted 296 hold buffers.
   ECO: 1630 nets to reroute, 296 hold buffers added
   antenna round 1: 35 nets
   antenna round 2: 4 nets
   antenna round 3: 2 nets

One net was still over its ratio after the third round; the shift round's
first check took it up. The round took 95 minutes, about 10 of them for each
antenna round.

Shift round
-----------

::

   worst slack max -0.935
   clock drivers: 0 clock gate buffers, 2 buffers sized up, 13 sg13g2_buf_16 still over 0.15 ns
   [INFO RSZ-0034] Found 111 slew violations.
   [INFO RSZ-0036] Found 79 capacitance violations.
   [INFO RSZ-0038] Inserted 41 buffers in 178 nets.
   macro pins: 20 input and 3 output buffers
   ECO: 278 nets to reroute, 122 cells added
   antenna round 1: 10 nets
   antenna round 2: 0 nets

Setup stood at -0.227 ns after the electrical repair and +0.115 ns after the
setup repair, shift mode.

Before the closing round
------------------------

The final stage on the shift round's database (flow of ``4e5d147``) read
functional setup -0.110 ns on 4 endpoints. ``signoff run --only`` with 23
checks (DRC separately, the function checks left out) agreed: slack failed
on setup/func/slow (-0.10985 ns, u_interp.fresh[0] to u_interp.op_taps[35]);
the path runs through fanout48180, an sg13g2_buf_1 that the shift round
added and that drives 204 fF at 1.2 ns once routed. Electrical had 10 slew
and 4 capacitance misses left, among them a macro write enable at 0.851 ns.
The antenna check passed. Clocks had 6 pins over 150 ps (236.6 ps at
u_interp.tree_v[9]). ``signoff run --only drc`` on this database passed (3
of 3 items, 1 h 52 min); DRC was not run on the database of the closing
round below, which reroutes 48 nets and adds 20 cells.

Closing round
-------------

flow/eco_close.tcl repairs the functional mode once more on the shift
round's extracted result, with sg13g2_buf_1 and sg13g2_buf_2 kept out of
every repair but hold::

   worst slack max -0.110
   [INFO RSZ-0034] Found 70 slew violations.
   [INFO RSZ-0036] Found 70 capacitance violations.
   [INFO RSZ-0038] Inserted 9 buffers in 136 nets.
   macro pins: 6 input and 3 output buffers
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 48 nets to reroute, 20 cells added
   antenna round 1: 4 nets
   antenna round 2: 0 nets

The flow's final report, functional mode, extracted SPEF::

   slow   max    core_clk           0.220       0.000          0
   slow   max    cfg_clk            0.157       0.000          0
   slow   min    core_clk           0.189       0.000          0
   fast   min    core_clk           0.051       0.000          0
   fast   min    cfg_clk            0.057       0.000          0

Sign-off on the fourth pass
---------------------------

``signoff run --only`` with the 23 layout and timing checks (DRC, bench,
coverage, mutants and rtl left out) on the final database of the closing
round, with the pending rows of the third pass, from a copy of the
checkout outside the project folder, so lock compared nothing there (it
passes in the checkout itself). It ended ``SIGNOFF FAIL adonara_sc (not
signed off): 19 passed; failed: antenna; open: clocks, electrical``:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - design, size, placement, structure, equiv, crossings, grid,
       parasitics, corners, slack (39 of 39 items; worst setup +0.146 ns,
       worst hold +0.017 ns in the shift mode at the fast corner),
       exceptions, constrained, sdc, macros, routing, gatesim (24 of 24),
       power (43.66 mW), lvs (11 of 11; 239,448 instances, 85,408 nets), ir
       (0.144% VDD, 0.082% VSS)
   * - open
     - electrical: one pin, fanout48295/X at 336.4 fF against 300 fF (slow
       corner), every slew limit met; clocks: 6 pins over 150 ps at the
       typical corner, worst 236.55 ps
   * - fail
     - antenna, only because its pending row now has nothing to cover: no
       net breaks a rule

The last load miss is a fanout buffer of the shift round's repair that is
now sg13g2_dlygate4sd3_1, a hold repair's resize by its cell, on a 1,657 um
net with 8 antenna diodes; its limit is half that of sg13g2_buf_2. The
clock-pin misses sit on long branch nets of the core_clk tree already driven
by sg13g2_buf_16 (u_interp.tree_v[9] on a 761 um net), which the ECO's
sizing cannot help.

Own checks on the fourth pass
-----------------------------

``make own-checks`` on the same database::

   core 2400.48 x 2400.30 um, aspect 1.000, cells 1683975 um2, macros with halos 2588333 um2, utilization 53.1%
   hold buffers: 43747 um2, 2.60% of the standard-cell area
   FAIL utilization 53.1%, more than 1 points from 52.0%

The skew schedule report on the final slow-corner SPEF::

   core_clk   11503   2.309   2.580   2.877   0.568       3.021  MISSED
   cfg_clk      578   2.166   2.311   2.349   0.183       2.444  met
   cfg_clk mean with the 0.30 ns divider against the core_clk mean: +0.031 ns (limit 0.15)
   scheduled sinks, late, met: 2178
   scheduled sinks, late, missed: 3
   scheduled sinks, macro, met: 10
   scheduled sinks, port, met: 445

Against the third pass the latest unscheduled sink moved from 3.269 ns to
2.877 ns, the skew from 0.964 ns to 0.568 ns (limit 0.6 ns), and the missed
flops that drive the macros from 64 to 3.
