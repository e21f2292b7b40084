Fifth pass
==========

The fourth pass (record of the fourth pass) left one load miss, six clock
pins over the typical-corner slew limit and the skew schedule's late tail.
The fifth pass adds a clock round (``flow/eco_clock.tcl``, stage
``eco_clock``) after the closing round, on the closing round's routed
database of the fourth pass; the stages before it are unchanged. The RTL is
the frozen one of ``95e056c``.

Causes read on the fourth pass
------------------------------

Sign-off's clocks check lists register clock pins, so the six pins over
150 ps at the typical corner are flops. Their slow-corner slews and nets,
from the final database with its slow SPEF:

::

   0.287  u_interp.tree_v[9]           clknet_8_254 (sg13g2_buf_16, 761 um, 3 leaf buffers and this flop)
   0.246  u_interp.tree_v[34]          clknet_8_255 (sg13g2_buf_16, 926 um, 1 leaf buffer, 2 flops, 6 diodes)
   0.237  u_interp.tree_v[5]           clknet_8_255
   0.226  u_lbp_c0_f1.last_pairs[3]    clknet_4_9_0 last_clk (sg13g2_buf_16, 665 um, 4 flops, 4 diodes)
   0.223  u_lbp_c0_f1.last_pairs[23]   clknet_4_9_0 last_clk
   0.195  u_lbp_c0_f1.g_hold[1].pairs[43]  clknet_4_0 g_hold[1] (sg13g2_buf_16, 545 um)

Each of them hangs on a branch net 400 to 900 um from its buffer, which the
tree builder placed where it was in the tree stage. The branch buffer's own
output slew is about 0.11 ns; the wire loads it with about 0.3 pF
(clknet_4_9_0: 0.291 pF of wire, 0.034 pF of pins). The last_clk tree's
other leaf buffers all stand 400 um or more south of the two far flops.

The skew schedule's latest unscheduled sinks (2.877 ns against 2.85) are
u_interp.column[440..475] below the column clock gate of channel 1, whose
gated tree has a root net of 807 um and three more levels of 350 to 680 um.
The three late flops that drive the macros sit below one sg13g2_buf_8
(clock_split45421, 361 um).

The load miss: fanout48295 was a sg13g2_dlygate4sd3_1 driving 336 fF; the
closing round's repair had seen less before its reroute added diodes.

First try: copies of the branch buffer
--------------------------------------

A copy of the branch buffer (sg13g2_buf_8) at the centre of each group of
far flops, on the branch buffer's input net, in a scratch session on the
closing round's database with the extracted SPEF (no reroute). It gives
the flops a short wire, but the input net has to reach the copy, 400 to
900 um away. Together with a first rule that sized up every buffer above a
late sink, the scratch session read the core mean 60 ps earlier and the
earliest sink at 2.207 ns (floor 2.30 ns). Dropped before any stage ran.

Second try: a neighbour's net or a buffer halfway
-------------------------------------------------

A far flop joins the nearest net of the same gated tree whose buffer is
within 150 um and has room under the fanout limit of 8; otherwise an
sg13g2_buf_8 halfway along the wire drives it. Buffers above a late sink
that drive over 250 um go up a size when no sink below is earlier than
2.45 ns and at most 256 sinks lie below. The diodes of the nets that lose a
flop were taken off inside the incremental session. The stage's first run
crashed in the antenna repair after the route:

::

   antenna round 1: 4 nets
   [INFO GRT-0012] Found 4 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

With the diodes left in place it ran through (36 nets rerouted, 14 cells,
antenna round 2 clean):

::

   far clock sinks: 3 moved to a nearer net of their tree, 3 buffered halfway
   late clock paths: 24 sinks over their cap (core mean 2.580 ns), 6 buffers sized up

The final stage and the skew schedule on its slow SPEF then read:

::

   u_lbp_c0_f1.last_pairs[23]  late  2.988  3.137  +0.406  MISSED
   u_lbp_c0_f1.last_pairs[3]   late  2.936  3.083  +0.354  MISSED
   core_clk   11503   2.309   2.582   2.896   0.587       3.137  MISSED
   max fanout: fanout48317/X  limit 8  fanout 10  (VIOLATED)

Setup +0.219 ns, hold +0.188 ns slow and +0.047 ns fast (core_clk). Three
things went wrong. Halfway between the last_clk buffer (527, 1325) and the
flops (341..498, 1730) lies a macro, and the legaliser moved the two
buffers up to 185 um, back beside the branch buffer: last_pairs[23] still
had 413 um of wire and 0.203 ns of slew, and both flops came out 110 to
160 ps later. Sizing up the column tree's two sg13g2_buf_8 to sg13g2_buf_16
raised the load on its 811 um root net, whose slew went from 0.163 to
0.226 ns, and the column sinks came out 14 ps later (2.891 ns). And the
repair split the 336 fF net, but the antenna repair after the route put two
more diodes on one half, whose buffer then drove 4 gates and 6 diodes.

Third try
---------

The flop that has no neighbour's net within 150 um moves itself, beside the
flops of the nearest net of its gated tree with room, when its paths have
over 1.5 ns of setup slack (4.8 to 8.0 ns here); otherwise it would get an
sg13g2_buf_4 beside it. The late-path sizing is dropped. After the route, a
net over 8 pins gets a buffer for the farther half of its gates and is
routed again. A scratch session on the closing round's database planned and
applied the moves without error:

::

   far clock sink: u_lbp_c0_f1.g_hold[1].pairs[43] moved to the flops of clknet_4_11 g_hold[1] at (839, 1626), 463 um from its old buffer, setup slack 7.954 ns
   far clock sink: u_lbp_c0_f1.last_pairs[23] moved to the flops of clknet_4_8_0 last_clk at (461, 1306), 439 um from its old buffer, setup slack 6.008 ns
   far clock sink: u_lbp_c0_f1.last_pairs[3] moved to the flops of clknet_4_8_0 last_clk at (461, 1306), 592 um from its old buffer, setup slack 4.819 ns
   far clock sinks: 3 joined a nearer net of their tree, 3 moved beside one, 0 buffered

The stage's first run of this version took the old nets' diodes off before
the incremental session started, and the antenna repair crashed in the same
place as before (segmentation fault in its diode placement). The repair
names new diodes ANTENNA_<n> by a running number; a name already in use is
the likely cause, not confirmed. The diodes now stay, as in the second try,
which ran through.

Third try, the stage's run
--------------------------

The stage (``make eco_clock``, flow of ``0893c1f``) ran through in about an
hour with its extraction, most of it in the two incremental routes:

::

   far clock sinks: 3 joined a nearer net of their tree, 3 moved beside one, 0 buffered
   [INFO RSZ-0034] Found 54 slew violations.
   [INFO RSZ-0036] Found 66 capacitance violations.
   [INFO RSZ-0038] Inserted 7 buffers in 120 nets.
   macro pins: 2 input and 0 output buffers
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   ECO: 35 nets to reroute, 9 cells added
   antenna round 1: 7 nets
   antenna round 2: 0 nets
   fanout: 3 nets over 8 pins after the antenna repair
   ECO: 6 nets to reroute, 3 cells added
   antenna round 1: 2 nets
   antenna round 2: 0 nets
   fanout: 3 nets over 8 pins after the second route

The legaliser moved one of the two flops that went to the same place by
up to 145 um. The fanout split did not bring the three nets under 9 pins,
since most of their pins are antenna diodes: fanout48314 drives 2 gates, a
buffer and 8 diodes, and hold44468, the hold buffer in front of the moved
last_pairs[3], drives a buffer and 8 diodes over the 550 um that the move
added to its D wire. The final stage's report (OpenSTA, which counts the
diodes as fanout) lists two of them:

::

   fanout48314/X                             8     11     -3 (VIOLATED)
   hold44468/X                               8     10     -2 (VIOLATED)

and setup +0.219 ns, hold +0.197 ns slow and +0.051 ns fast (core_clk),
+0.057 ns fast (cfg_clk).

Sign-off
--------

A full run (``signoff run -j 8 --record``, checkout of ``0893c1f``) was
stopped 26 minutes in, after its timing checks, because the pending rows of
the fourth pass for electrical and clocks no longer failed:

::

   PASS  slack        39 of 39 items passed, 1385 s
   FAIL  electrical   19 of 20 items passed, 1343 s
           fail pending/*: nothing fails under the pending row adonara_sc:electrical: remove the row
           note: antenna diodes count as capacitance, and not as fanout
   PASS  corners      12 of 12 items passed, 1383 s
   PASS  crossings    12 of 12 items passed, 1481 s
   PASS  grid         7 of 7 items passed, 1524 s

Structure, equiv, placement, antenna, bench (19 of 19, "the runs took 40 s
in all") and parasitics had passed as well. Clocks had not reported yet,
but its typical-corner table listed no register clock pin over 0.12 ns
(the fourth pass had six over 0.15 ns). The rows came off in ``71910e8``
and the full run started again from that checkout.

Own checks
----------

``make own-checks`` on the fifth pass: chain flush passes (12 chains, 3,486
shift cycles), the four-state simulation passes, every self-test fails its
damaged copy; the floorplan check fails on utilization alone (53.1%,
1,684,288 um2 of cells; hold buffers 2.60%), and the skew schedule fails:

::

   u_lbp_c0_f1.g_hold[2].pairs[19]  late  2.843  2.985  +0.264  MISSED
   u_lbp_c0_f1.g_hold[2].pairs[36]  late  2.846  2.988  +0.267  MISSED
   u_lbp_c0_f1.g_hold[2].pairs[39]  late  2.842  2.985  +0.264  MISSED
   core_clk   11503   2.300   2.579   2.877   0.577       3.021  MISSED

The moved flops are within their windows now; the latest unscheduled sinks
are the column flops below the column clock gate of channel 1, as on the
fourth pass.

The late column flops' clock path on the final database (slow corner,
without derate) shows where the time goes below the column clock gate of
channel 1:

::

     1    0.017    0.122    0.254   11.836 ^ u_interp.column_channel[1].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     1    0.110    0.063    0.162   11.998 ^ clock_gate_buffer47480/X (sg13g2_buf_16)
     4    0.217    0.100    0.175   12.173 ^ clkbuf_0_u_interp.column_channel[1].gclk/X (sg13g2_buf_16)
     2    0.083    0.087    0.264   12.437 ^ clkbuf_2_1_0_u_interp.column_channel[1].gclk/X (sg13g2_buf_8)
     4    0.130    0.122    0.206   12.644 ^ clkbuf_3_2_0_u_interp.column_channel[1].gclk/X (sg13g2_buf_8)
     6    0.175    0.088    0.190   12.833 ^ clkbuf_5_10__f_u_interp.column_channel[1].gclk/X (sg13g2_buf_16)
                   0.124    0.044   12.877 ^ u_interp.column[460]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The functional round's clock-gate buffer (clock_gate_buffer47480), added
because the gate drove 287 um of wire to its tree's root buffer, costs this
whole gated tree 0.16 ns. Placing the gate beside its root buffer instead
would take that stage out; it was not tried on this pass.
