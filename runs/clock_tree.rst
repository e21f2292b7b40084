Clock tree to the schedule
==========================

The tree stage on the repaired placement of the mainline build (RTL of commit
4c441ba, 63,675 cells after synthesis, 15,258 flops, 332 clock gates), in a
working copy. Latencies are at the slow corner without derate, with parasitics
estimated from the placement, unless a line says otherwise. Trials A to F built
the trees only, on the placed database, and counted the core_clk sinks without
the 2,181 flops that drive the macros.

The tree as the builder makes it
--------------------------------

The first tree, at 100 um between buffers and with the platform's clock wire
estimate (2.49 ohm/um), came out almost twice as long as the plan's 2.6 ns mean.
The balancer put 15 buffers of delay at the root of the register tree to match
the branches behind the clock gates, and the clock port, driven as by
sg13g2_buf_2, took 0.41 to 0.72 ns to charge 0.23 pF of wire to the roots::

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 237 delay buffers
        2    0.23    0.67    0.41    0.41 ^ core_clk (in)
        1    0.03    0.06    0.29    0.71 ^ delaybuf_222_core_clk/X (sg13g2_buf_16)

Longer spans between buffers and clock wires on Metal4 and Metal5 alone
(0.63 and 0.68 ohm/um) shortened it.

.. list-table::
   :header-rows: 1

   * - trial
     - distance (um)
     - clock wire estimate
     - core_clk min / mean / max (ns)
     - cfg_clk max
     - video clocks max
   * - first
     - 100
     - platform
     - 4.29 / 4.66 / 5.04
     - 2.04
     - 1.44
   * - C
     - 150
     - platform
     - 3.94 / 4.27 / 4.60
     - 1.96
     - 1.33
   * - A
     - 200
     - platform
     - 3.65 / 3.94 / 4.36
     - 1.74
     - 1.33
   * - D
     - 200
     - Metal4 and Metal5
     - 3.04 / 3.24 / 3.51
     - 1.44
     - 1.22
   * - E
     - 300
     - Metal4 and Metal5
     - 2.62 / 2.84 / 3.00
     - 1.33
     - 1.22
   * - F
     - 400
     - Metal4 and Metal5
     - 2.55 / 2.74 / 2.89
     - 1.30
     - 1.22

The stage builds at 400 um with the clock nets routed on Metal4 and Metal5
(settings and timing setup). A buffer at each clock pin then took the port's
wire over: the core_clk mean fell from 2.74 to about 2.37 ns, and the trunk
delay of the schedule was added back on top of that.

Macro branch
------------

The builder ignores latencies on pins, so the macro clock pins are taken off
the net for the build and get a branch of their own from the core_clk pin.
Three ways of building that branch failed:

* a second clock_tree_synthesis on the branch net stopped with CTS-0065
  (normalized values in the LUT out of range), and on a copy skipped the net
  (CTS-0105, already has clock buffer), since the branch root was one of the
  builder's own buffer cells;
* a temporary clock on a sg13g2_buf_4 root built the branch, but the root came
  out 2.1 mm from the pin and loaded it, and five macros were left on a copy of
  the root (clone_1_macro_clock_root) without a clock;
* repeaters by repair_clock_nets at 400 um reached the towers, but also went
  into 183 nets of the built trees (250 buffers), and the core_clk sinks then
  spread from 2.28 to 3.42 ns.

Repeaters at 1,000 um went into 6 nets (11 buffers). The latest of the ten
macro pins then came 0.27 ns after their mean, and buffers on each early
macro's own net close that.

Fanout
------

At 400 um a small gated tree has no intermediate level, and in run 3 the
roots of 47 gated trees and of both vin register trees drove 16 or 32 leaf
buffers, over IHP's limit of 8 (the repair stage's report had no
clock net among its violators). The stage now splits such loads by position
into groups of 8, each behind a buffer.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk unscheduled (ns)
     - macros (ns)
     - late drivers (ns)
     - outcome
   * - 1
     - second tree build on the branch net
     -
     -
     -
     - stopped, CTS-0065
   * - 2
     - repeaters at 400 um
     - 2.28 to 3.42
     - 2.06 to 2.15
     - 2.72 to 3.41
     - stopped before repair
   * - 3
     - repeaters at 1,000 um
     - 2.28 to 2.72, mean 2.54
     - 1.84 to 2.03
     - 2.61 to 3.02
     - repaired; 49 clock nets over fanout 8
   * - 4
     - split roots, sinks past 2.80 ns moved ahead of their leaf
     -
     -
     -
     - stopped, a sink looked up by name
   * - 5
     - as 4, sinks looked up as objects
     - 2.38 to 2.84, mean 2.63
     - 1.93 to 2.13
     - 2.70 to 3.12
     - repaired, see below

The trunk step of run 3 stopped on the mean alone and put the latest macro
0.51 ns ahead of the core mean, so from run 4 each trunk also stops before its
latest sink passes a limit (2.80 ns for core_clk, the core mean less 0.62 ns for
the macros).

Run 5
-----

::

   trunk at core_clk: 1 buffers of 0.094 ns, mean 2.615 ns, latest 2.804 ns
   trunk at macro_clock44613: 4 buffers of 0.094 ns, mean 1.693 ns, latest 1.958 ns
   trunk at cfg_clk: 2 buffers of 0.094 ns, mean 2.294 ns, latest 2.353 ns
   late leaves: 15 sinks moved to the net ahead of their leaf buffer
   sink delays, round 0: 1907 sinks on 656 nets
   [INFO RSZ-0046] Found 2896 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 552 hold buffers.

.. list-table::
   :header-rows: 1

   * - sinks (slow, no derate)
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
   * - core_clk unscheduled
     - 11,371
     - 2.379
     - 2.630
     - 2.836
   * - field-store port registers
     - 449
     - 2.526
     - 2.605
     - 2.725
   * - macro clock pins
     - 10
     - 1.932
     - 2.053
     - 2.126
   * - flops that drive the macros
     - 2,181
     - 2.695
     - 2.780
     - 3.118
   * - cfg_clk
     - 578
     - 2.209
     - 2.332
     - 2.391
   * - vin0_clk
     - 478
     - 0.978
     - 1.008
     - 1.088
   * - vin1_clk
     - 478
     - 0.921
     - 1.023
     - 1.072
   * - vout_clk
     - 172
     - 0.655
     - 0.686
     - 0.718

.. list-table::
   :header-rows: 1

   * - check (derated, placement parasitics)
     - slow
     - fast
   * - core_clk setup WNS / TNS (ns)
     - -0.019 / -0.019 (1 endpoint)
     - +3.382
   * - cfg_clk setup WNS (ns)
     - +1.333
     - +5.949
   * - hold WNS, every clock (ns)
     - +0.126
     - +0.050
   * - hold buffers
     - 1,288 (736 from repair, 552 added), 21,033 um2, 1.16% of
       1,814,839 um2 of standard cells
     -

The failing endpoint is the interpolator's operand select into the
carry-save trees (u_interp.op_channel to u_interp.tree_vt[14]), the path that
led before the tree too. Max fanout has no violator after the split. The 17
slew violators are those of the repair stage, on the same pins.

Skew schedule report
--------------------

``make skew-schedule`` on the run 5 database (placement parasitics) fails::

   FAIL 80 late sinks miss their targets
   FAIL 7 macro sinks miss their targets
   FAIL core_clk reaches 3.274 ns with the late derate, over 3.0

core_clk's unscheduled sinks span 2.379 to 2.836 ns (skew 0.458 ns), the
field-store port registers 2.526 to 2.725 ns, cfg_clk's mean lies 0.002 ns
from the core mean less 0.30 ns, and the video trees end by 1.088 ns. All of
these are met.

Misses
------

* Seven macros lie 0.50 to 0.59 ns ahead of the core mean, short of the 0.6 ns
  edge of their window (the other three at 0.62 to 0.70 ns). The buffers that
  pad an early macro are sized for a flop's load and take longer on a macro
  clock pin than the 0.12 ns a step that the padding counts on.
* 80 of the 2,181 flops that drive the macros lie past 2.85 ns, up to
  3.118 ns (3.274 ns derated). Moving a sink ahead of its leaf buffer served 15
  of them before the padding.
* The tree's buffers are all sg13g2_buf_16 (4,014 from the builder, 120 from
  the split), and with 1,051 sg13g2_buf_4 pads the clock cells take
  208,580 um2. Standard-cell area rose from 1,596,692 um2 after repair to
  1,814,839 um2.

* The project's floorplan check fails on the run 5 database::

     core 2396.64 x 2396.52 um, aspect 1.000, cells 1814839 um2, macros with halos 2588333 um2, utilization 57.5%
     FAIL utilization 57.5%, more than 4 points from 52%
     FAIL scan flop advance_count0\[10\]$_SDFFE_PN0P_ has no test enable from scan_en

  The first is the area of the clock cells. The second comes from hold repair,
  which put sg13g2_dlygate4sd3_1 cells (hold45701, hold45702) into the
  scan_en buffer tree, where the check accepts only buffers. The likely cause
  is that with propagated clocks scan_en's input delay of 0 counts from the clock pin and no longer
  from the 2.6 ns latency that the ideal clock gave it, so its hold checks at
  the flops fail by about the tree's latency. Counting that delay from the mean
  arrival, as the port budgets do, was not tried.

Detailed routing and extraction were not run, and the figures rest on
placement parasitics.

Cell area
---------

The tree stage at commit ac60b6c left 1,806,001 um2 of standard cells, a
utilization of 56.9% on the fixed core, where 52% allows about 1,650,000 um2.
Two kinds of cell took most of the excess:

* The builder puts its root buffer on every branch of its H-trees, not only
  at the root, so 2,839 of its buffers were sg13g2_buf_16 although most drive
  three to six flops within a few tens of microns. Adding ``-tree_buf
  sg13g2_buf_8`` left the tree unchanged.
* repair_tie_fanout gives every load a tie cell of its own and ignores
  ``-max_fanout``, so 13,446 tie cells stood beside one load each, most of
  them on the reset pins of scan flops that have no reset.

The placement now lets one tie cell drive up to 8 loads in a strip 40 um high
and 80 um long, the kit's default fanout limit, since the tie outputs carry no
limit of their own. After the build, the tree stage makes every branch buffer
whose net spans less than 300 um a sg13g2_buf_8. On the repaired placement of
commit ac60b6c that turned 2,616 of the 2,839, and the core_clk sinks came a
little earlier (mean 2.377 against 2.399 ns, latest 2.580 against 2.603 ns, once
the port buffers were in).

At commit ac60b6c three of the flops that drive the macros also ended past
their window of 0 to 0.25 ns after the core mean (2.776 to 2.859 ns, the
latest 3.002 ns derated). The pads count on 0.12 ns a step and can add more, so
the stage now moves a sink that a pad took past 2.80 ns, or a late one past
0.22 ns after the core mean, back to the net ahead of its last pad. In a first
run with the move alone, one flop stayed at 2.854 ns behind a pad that drove it
alone, since the move would have put it ahead of the core mean. Such a pad is
now made a sg13g2_buf_8. In the run below, 10 sinks moved and one pad was
changed.

.. list-table::
   :header-rows: 1

   * - standard cells (count, um2)
     - commit ac60b6c
     - shared ties, smaller branch buffers
   * - clock sg13g2_buf_16
     - 2,963, 134,402
     - 347, 15,740
   * - clock sg13g2_buf_8
     - 1,450, 34,201
     - 4,069, 95,976
   * - clock sg13g2_buf_4 (pads)
     - 1,217, 17,665
     - 1,145, 16,620
   * - hold buffers
     - 2,377, 38,815
     - 2,327, 37,999
   * - sg13g2_tiehi
     - 11,990, 87,019
     - 1,676, 12,164
   * - sg13g2_tielo
     - 1,456, 10,567
     - 208, 1,510
   * - data buffers
     - 10,399, 83,323
     - 10,400, 83,332
   * - scan flops
     - 15,390, 977,342
     - 15,390, 977,342
   * - other
     - 48,261, 422,668
     - 48,261, 422,668
   * - total
     - 1,806,001
     - 1,663,349
   * - utilization (floorplan check)
     - 56.9%
     - 52.4%

A clock cell is a buffer whose output the timer counts in a clock network.
The utilization read 46.9% after placement and 47.9% after repair.

.. list-table::
   :header-rows: 1

   * - sinks (slow, no derate, after repair)
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
   * - core_clk unscheduled
     - 11,503
     - 2.328
     - 2.564
     - 2.785
   * - field-store port registers
     - 445
     - 2.553
     - 2.614
     - 2.647
   * - macro clock pins
     - 10
     - 1.855
     - 1.972
     - 2.033
   * - flops that drive the macros
     - 2,181
     - 2.589
     - 2.709
     - 2.793
   * - cfg_clk
     - 578
     - 2.078
     - 2.226
     - 2.276
   * - vin0_clk
     - 478
     - 0.978
     - 1.008
     - 1.037
   * - vin1_clk
     - 478
     - 0.976
     - 0.994
     - 1.027
   * - vout_clk
     - 172
     - 0.696
     - 0.735
     - 0.837

Setup is met with 0.382 ns on core_clk and 0.735 ns on cfg_clk at the slow
corner, and hold with 0.083 ns (slow) and 0.050 ns (fast) on core_clk, with
816 hold buffers added after the tree. ``make skew-schedule`` passes: the
core_clk skew is 0.457 ns, its latest sink 2.933 ns derated, the macros lie
0.53 to 0.71 ns ahead of the core mean and cfg_clk's mean 0.037 ns from its
target. The slew violators of the repair stage remain, on the same pins.
Detailed routing and extraction were not run.

Macro branch for the routed wires
---------------------------------

With global-route parasitics the macro branch above gave hold misses of up to
0.675 ns (slow) and 0.605 ns (fast) at the macro inputs: the padding buffers
(sg13g2_buf_4) stood where insert_buffer put them and drove up to 0.35 pF
along the towers, and the router took the branch round through the centre
band, since no vertical layer is free over a macro. The branch is now drawn
along the routes that exist: a buffer at the core_clk pin, a repeater and a
hub up the centre band, a driver per tower level with the middle of its
channels, and a buffer at the mouth of every channel, each sg13g2_buf_16, with
each macro's pads placed beside its clock pin. Measured on a copy of the
build before the tree stage's area change (slow corner, no derate, ns):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - macro latency, placement estimate
     - 1.851 to 1.967
     - 1.803 to 1.864
   * - macro latency, global-route estimate
     - 1.98 to 2.37
     - 1.800 to 1.889
   * - A_CLK slew at global route, slow / typical
     - up to 0.756 / 0.622
     - up to 0.110 / 0.090
   * - core_clk hold WNS at global route, slow / fast
     - -0.675 / -0.605
     - +0.020 / +0.002

The latency and slew rows come from a measuring script of that copy, with a
global route that left out the antenna diodes; the hold rows come from the
global-route stage's own reports. The first full routed run was started
before this change and keeps the old branch.

On the build with the tree stage's area change (commit e504e4c, tree stage
rerun with the new branch), the macros came to 1.864 to 1.925 ns against a
core mean of 2.564 ns, and global route gave, with no overflow::

   slow   max    core_clk          -0.382      -1.685          6
   fast   min    core_clk          -0.029      -0.071          4
   fast   min    cfg_clk           -0.040      -0.182         11

against -0.731 ns (slow) and -0.592 ns (fast) of core_clk hold with the old
branch on the same placement.

Channel sinks
-------------

On the signed-off database of flow 8f8c38e the skew schedule check failed:
699 of 13,690 core_clk sinks lay over 3.0 ns with the late derate, the latest
at 3.530 ns, and the unscheduled sinks spread over 1.078 ns. A probe of that
database (slow corner, extracted SPEF) grouped the sinks by region and by the
clock gate ahead of them. The late sinks sat behind gates that the main tree
reached late (2.56 to 2.67 ns at the gate, against 1.99 to 2.23 ns for most),
and those gates hung on a branch that climbed the east tower from the south
band through its channels: clkbuf_4_6__f_core_clk at (1899, 367) um, then two
repeaters at (1860, 873) and (1819, 1315) and the leaf buffer at (1914, 1792).
No vertical layer is free over a macro, so each hop was routed round through
the centre band. The gated trees behind the gates took a steady 0.78 to 0.84
ns (derated) on every branch, so the spread came from the main tree.

Trials of the tree stage, each on the repaired placement of the build of
8f8c38e's flow, in a working copy with 4 threads (slow corner, no derate, ns;
"as built" is the builder's tree before the schedule, "stage end" the stage's
own report after the schedule and repair):

.. list-table::
   :header-rows: 1

   * - trial
     - core_clk unscheduled, as built (min / mean / max)
     - stage end (min / mean / max)
     - global-route estimate
   * - flow 8f8c38e
     - 2.598 / 2.799 / 3.025
     - 2.319 / 2.513 / 2.759
     - latest 3.014; first extraction after routing 3.421
   * - channel sinks fed from buffers (sg13g2_buf_8) at the mouths
     - the builder skipped every net that held such a buffer (CTS-0105),
       the core_clk net among them, and added 1,931 delay buffers;
       mean 6.582, max 8.321
     - stopped
     -
   * - the same with sg13g2_buf_4
     - 459 delay buffers; 3.473 / 3.884 / 4.121: the fed sinks had two or
       three levels more and the balancer delayed the rest to match
     - stopped
     -
   * - channel sinks seen at one point at the mouth
     - 642 sinks left unclocked
     - stage failed on its untimed check
     -
   * - channel sinks seen in a 50 um strip at the mouth
     - 2.535 / 2.734 / 3.294
     - 2.317 / 2.411 / 2.956
     - 2.265 to 2.792; worst setup +0.120 ns before route repair, 458 hold
       buffers at route repair
   * - the strip, with the clock gates centred on the seen places (flow of
       21bfb2f)
     - 96 delay buffers
     - 2.317 / 2.406 / 2.798
     - 2.270 to 2.731, no overflow; worst setup +0.091 ns before route
       repair (-0.311 on 8f8c38e's flow), 453 hold buffers at route repair
       (745)

The global-route figures come from the same probe on the global route
stage's clock database with its estimate SPEF. In the last trial the latest
sink of each region at that estimate lay between 2.59 and 2.73 ns, the east
tower's channels at 2.59 to 2.64 ns against 2.81 to 3.36 ns (extracted) on
8f8c38e's database. The core mean at the stage's end is 2.41 ns rather than
2.6 ns: the trunk buffers are added only while the latest sink stays within
2.80 ns, and it stood at 2.798 ns.
