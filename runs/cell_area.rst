Standard-cell area
==================

Main's run routed the RTL of ``5b9287c`` with 1,798,234 um2 of standard
cells, a utilization of 54.4% by the floorplan check. The core less the
macros and their halos leaves 3,303,268 um2, so 52% within half a point
asks for 1,701,200 to 1,734,200 um2 of cells, and 52.0% itself for
1,717,700 um2. The die is at the outline's limit and the halo at its
minimum, so the cells had to come down by about 65,000 to 80,000 um2
without removing logic or relaxing a target.

Where the area comes from
-------------------------

The flow was run on the code of ``86a65e3`` from an empty build folder at
6 threads to the tree stage and at 4 threads for the global route stage.
Its placement had 1,548,999 um2 of cells and its global route stage read
-0.007 ns of setup and +0.080 ns of hold after the route repair, the
figures of main's run. Each stage database was read with odb, and each
cell was given a class by its master, by its name and by the first stage
that held it. A buffer on a net reached from a clock port through
buffers and clock gates counts as a clock cell. A synthesis cell that a
later stage resized counts at its synthesized size, and the difference
apart.

.. list-table::
   :header-rows: 1

   * - class (um2)
     - scan
     - placed
     - repaired
     - tree
     - global route
   * - scan flops (15,880 sg13g2_sdfrbpq_1)
     - 1,008,444
     - 1,008,445
     - 1,008,460
     - 1,008,460
     - 1,008,460
   * - clock gates (334 sg13g2_slgcp_1)
     - 10,302
     - 10,302
     - 10,302
     - 10,302
     - 10,302
   * - combinational cells of synthesis
     - 436,116
     - 435,652
     - 435,652
     - 435,652
     - 435,652
   * - the same, growth by resizing
     - 0
     - 191
     - 209
     - 209
     - 265
   * - buffers of the timing-driven global placement
     -
     - 76,940
     - 76,940
     - 76,940
     - 76,940
   * - tie cells
     - 15
     - 13,920
     - 13,920
     - 13,920
     - 13,920
   * - port buffers
     -
     - 3,375
     - 3,375
     - 3,375
     - 3,375
   * - buffers of the stitch, placement and repair stages
     -
     - 174
     - 8,576
     - 8,576
     - 8,576
   * - clock cells
     -
     -
     -
     - 147,322
     - 148,236
   * - hold cells
     -
     -
     - 24,903
     - 31,924
     - 40,057
   * - antenna diodes
     -
     -
     -
     -
     - 7,610
   * - other cells of the global route stage
     -
     -
     -
     -
     - 3,919
   * - total
     - 1,454,877
     - 1,548,999
     - 1,582,347
     - 1,736,697
     - 1,757,312

Main's final database had 40,922 um2 more than this run's global route
stage, from the shift-mode hold stage, the antenna rounds of detailed
routing and the ECO rounds (1,325 cells in the data round, 1,093 of them
hold cells).

The scan flops are 56% of the final area and have no smaller scan twin in
the kit. The placement buffers are mostly fanout trees under the kit's
limit of 8 (2,918 buffers behind scan_en and many behind multiplexer
selects), the tie cells serve 13,535 loads at up to 8 each, most of them
reset pins of flops without a reset, and the antenna diodes stand at the macro pins by rule.
None of these is a choice. The clock cells, the hold cells and the mapping
of the combinational logic are.

.. list-table::
   :header-rows: 1

   * - main clock cells at the tree stage
     - cells
     - um2
   * - builder's buffers, sg13g2_buf_8 (1,738 of them drive sinks only)
     - 3,882
     - 91,566
   * - builder's buffers, sg13g2_buf_16
     - 304
     - 13,789
   * - pads, sg13g2_buf_4 (1,223 for unscheduled sinks, 449 for the flops
       that drive the macros, 394 for the port registers)
     - 2,201
     - 31,948
   * - builder's delay buffers, sg13g2_buf_16
     - 106
     - 4,808
   * - fanout splits, sg13g2_buf_8
     - 150
     - 3,538

A leaf buffer drives four to six flops on average, within 50 to 150 um,
and the builder makes every one an sg13g2_buf_8. Of the 1,525 hold cells
of the placement repair, 1,400 chains start at a flop output, and 1,120 of
the pins that the chains feed are scan inputs. The repair times ideal
clocks, which keep their slow-corner latencies at the fast corner. A path into a flop that drives a macro
therefore reads the whole 0.25 ns of its later latency, and a cfg_clk path
reads the 0.30 ns window of the cfg_clk source latency at both ends (worst
hold -0.082 ns for core_clk and -0.164 ns for cfg_clk on the placement).

Synthesis maps with ABC's ``map``. Its delay figure is set by the
wire-load model on the nets of high fanout (2,173 ns), so it already
recovers area on nearly every cone, and ``&nf`` with area recovery was
tried against it.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - change
     - saving (um2)
     - risk
   * - early leaves made sg13g2_buf_4
     - 24,072 at the tree stage, measured
     - about 0.04 ns later on the sinks concerned, held to those within
       0.10 ns of the core mean; 11 more clock pins over 0.18 ns on the
       placement estimate, which the clock driver steps size up
   * - no hold repair before the tree
     - 23,056 at the tree stage, measured
     - the hold cells of the global route repair and the ECO round may
       rise, not measured
   * - ``&nf`` mapping
     - 44,653 at synthesis, 54,481 after the placement repair, measured
     - a new netlist for every check of sign-off; one path at -0.054 ns
       on the placement, met after the repair
   * - pads of sg13g2_buf_2 where a pad drives at most 5 flops
     - 3,994 at the tree stage, measured
     - none seen with a 40 um bound on the flops; without it one flop
       read 0.564 ns of clock slew
   * - the builder's delay buffers as sg13g2_buf_8
     - at most 2,300
     - changes the balancing that the builder counted on, not tried
   * - larger sink clusters
     - 10,000 to 20,000 if leaves held 7 flops
     - a different tree and schedule, not tried
   * - the scan_en tree at the fanout limit's least
     - at most 4,700 (2,918 buffers against 2,271)
     - not tried

Trials
------

Each trial ran the tree stage, or the stages from synthesis, in its own
folder. Slacks are the worst of the tree stage's report on the placement
estimate, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - trial
     - cells at the tree stage (um2)
     - setup core_clk, cfg_clk (ns)
     - hold core_clk, cfg_clk (ns)
     - latest sinks, unscheduled and macro drivers (ns)
   * - flow of ``86a65e3``
     - 1,736,697
     - +0.020, +0.020
     - +0.050, +0.064
     - 2.815, 2.705
   * - early leaves
     - 1,712,625
     - +0.010, +0.070
     - +0.050, +0.061
     - 2.820, 2.705
   * - early leaves, small pads
     - 1,708,631
     - +0.020, +0.120
     - +0.050, +0.061
     - 2.813, 2.705
   * - early leaves, no hold repair before the tree
     - 1,689,569
     - +0.010, +0.320
     - +0.050, +0.052
     - 2.820, 2.705
   * - ``&nf`` mapping
     - 1,662,564
     - +0.116, +0.718
     - +0.050, +0.053
     - 2.816, 2.891
   * - ``&nf`` mapping, early leaves
     - 1,640,258
     - +0.124, +0.738
     - +0.049, +0.049
     - 2.840, 2.888

The tree stage of main's run added 61,537 um2 on the way to the final
database. With the same growth the trials would route at 53.7% (early
leaves), 53.6% (with small pads), 53.0% (with no hold repair before the
tree), 52.2% (``&nf`` mapping) and 51.5% (``&nf`` mapping with early
leaves). The three flow changes together reach about 52.9%, and all four
together about 50.7%, under the window.

The early leaves and the small pads leave the schedule's classes where
they were. The macros sit 0.708 ns before the core mean against 0.780 ns
on the flow of ``86a65e3``, nearer the 0.70 ns target. On the ``&nf``
placement the tree is slower as built (core mean 2.549 ns against 2.398 ns
after the tree stage's repair), and flops that drive the macros reach
2.891 ns, past the tree stage's 2.80 ns bound. On the placement estimate
that netlist's tree has 72 clock pins over 0.18 ns against 139 before.

The early leaves with no hold repair before the tree also ran the global
route stage at 4 threads. The route repair put in 630 hold cells against
498, and the stage kept 46,376 um2 of the 47,128 um2 that the tree stage
had saved.

.. list-table::
   :header-rows: 1

   * - global route stage, after the route repair
     - flow of ``86a65e3``
     - early leaves, no hold repair before the tree
   * - standard cells (um2)
     - 1,757,312
     - 1,710,936
   * - hold cells
     - 2,453, 40,057 um2
     - 1,197, 19,547 um2
   * - clock cells (um2)
     - 148,236
     - 122,568
   * - setup WNS slow, core_clk and cfg_clk (ns)
     - -0.007, +0.116
     - +0.169, +0.468
   * - setup WNS slow, path delay group (ns)
     - +0.042
     - +0.006
   * - hold WNS fast, core_clk and cfg_clk (ns)
     - +0.080, +0.081
     - +0.080, +0.081

The ``&nf`` mapping with the early leaves ran the global route stage at 2
threads as well. Its clock trim bypassed 237 delay buffers and left 27
sinks over their windows (31 on the flow of ``86a65e3``), and after the
route repair the stage had 1,653,372 um2 of cells (407 hold cells in the
route repair), setup +0.026 ns for core_clk and +0.559 ns for cfg_clk,
+0.018 ns in the path delay group and hold +0.080 ns.

With main's growth from the global route stage to the final database
(40,922 um2) the early leaves without the pre-tree hold repair would route
at 53.0%, and the ``&nf`` mapping with the early leaves at 51.3%, under the
window. The ``&nf`` mapping alone, about 24,000 um2 above the latter at the
tree stage, would come to about 52.0%.

Not run
-------

Only those two trials went past the tree stage, and none was routed in detail,
extracted or put through sign-off. The ``&nf`` netlist was not checked for
equivalence and was not simulated. The hold cells of the shift-mode stage
and the ECO round were not measured for any trial, and the growth after
the tree stage, or after the global route stage, is taken from main's run
for every projection.
