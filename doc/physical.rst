Physical design
===============

The block is one flat level on a rectangular core. Its ten SRAM macros stand
in two towers against the west and east edges, channel 0 west and channel 1
east, with the interpolator in a centre band between them and the field-store
port, field control and video front ends in a band along the south edge.
Signals are routed on Metal1 to Metal5, the block grid ends on TopMetal1, and
TopMetal2 is left to the chip. The sizes below are derived from the synthesized
netlist. Synthesis maps the logic with ABC's ``&nf`` mapper and area recovery,
which gives about 3% less cell area than ``map`` on this design, since the
scan flops take more than half of the cell area and the utilization target
leaves little room for the rest (``runs/cell_area.rst``).

Macros
------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - place
   * - ``u_lb_c0_f0`` to ``u_lb_c0_f3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - west tower, R0
   * - ``u_lb_c1_f0`` to ``u_lb_c1_f3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - east tower, R0
   * - ``u_coef_y``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - top of the west tower, R0
   * - ``u_coef_c``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - top of the east tower, R0

Both macros have every signal pin on the bottom edge, on Metal2 (address bits
2, 3 and 8 also on Metal3). Data pins are spread from x = 3.3 to 781.2 um,
and the clock, enables and address lie between x = 385 and 410 um, near the
middle of the edge. The supply pins are upright Metal4 bars, 2.81 um wide at
an 11.24 um pitch. VSS! runs the full height, VDD! covers the lowest 38.8 um
(the periphery) and VDDARRAY! the rest from 45.5 um up. Obstructions stop at
Metal4, so Metal5 and TopMetal1 are free over the macros.

At R0 the pins of every macro face the channel below it. Each macro carries a
10 um halo on its sides inside the core, and its outer side is flush with the
core edge.

Floorplan
---------

From the north edge down, each tower holds the coefficient macro and the
line-buffer macros f0 to f3, each with a channel of 90 um below it, measured
between macro edges. A channel keeps 70 um of rows between the halos and holds
only its macro's read-data register, line-insert multiplexer and arbiter, the
arbiter under the middle of the edge where the address pins are. A partial
placement blockage keeps other logic out, so that the channel's routing stays
free for the column bus, which runs along the channels to the centre band. The
channel of f3 is the top of the south band.

The tower reaches 191.34 + 4 x 336.46 + 4 x 90 = 1,897.18 um from the north
edge to the bottom of f3.

Utilization is the standard-cell area, fill and decap aside, over the core
area less the macros and their halos inside the core:

.. math::

   U = \frac{A_{cells}}{W H - A_{macros} - A_{halos}}

The core is square, so for U = 0.52

.. math::

   W = H = \sqrt{A_{macros} + A_{halos} + A_{cells} / 0.52}

rounded up to whole sites and rows, as long as the centre band keeps at least
500 um between the towers and the south band at least 150 um below the
towers. A square core gives the centre band all the width that the towers
leave, and that band carries every vertical wire between the channels and the
bands, because no vertical layer is free over a macro. It also keeps the south
band short, since its longest wires run up the towers. A core only as wide as
the towers and a 500 um centre band would need a south band over 1 mm tall for
the same area.

A_cells is the cell area of the scan netlist with 20.5% added for the tree
and repair, the growth measured from the scan netlist to the routed design
of the rebuild (1,399,742 to 1,686,022 um2). The outline was first sized with
18%, and that routed design came to 53.1%. The figures below are those of the
synthesis at VTAPS = 2 with the RTL's own state encoding (63,086 cells, 15,381
flops).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - A_macros, 8 x 263,946 + 2 x 150,102 um2
     - 2.412 mm2
   * - A_halos, three sides of each line-buffer macro and two of each
       coefficient macro
     - 0.174 mm2
   * - A_cells, 1.396 mm2 of scan netlist plus 20.5%
     - 1.682 mm2
   * - core, W x H (5,063 sites by 642 rows)
     - 2,430.24 x 2,426.76 um
   * - die, with a 3.78 um margin rounded to sites (3.84 um) and one row
       (3.78 um)
     - 2,437.92 x 2,434.32 um, 5,934,677 um2
   * - centre band between the towers (between the halos)
     - 857 um (837 um)
   * - south band below f3
     - 518 um
   * - aspect ratio (limit 1.5)
     - 1.00
   * - utilization counting the macros, by arithmetic from the cells of
       flow ``cc2abee``'s routed design
     - 70%

The formula gives 2,414.4 x 2,415.4 um. The first revision kept a 10 um
margin, rounded the height down by one row to 638 rows to stay within the
outline's 5,935,000 um2 of die, and routed at 52.7% (1,704,420 um2 of cells,
flow ``cc2abee``). The die is kept, and the margin between die and core,
which holds only the pins since the grid has no ring, goes down to 5.5 um:
the core gains 8.64 um across and two rows, 2,423.04 x 2,419.20 um, square
within 0.2%, and the same cells give 52.1% by the formula. That core routed
the repaired RTL at 52.6% (1,722,198 um2 of cells), so the margin goes down
again, to one row up and down and 3.84 um across, which still holds the
pins (1 um long on the die edge). The die stayed 2,434.56 x 2,434.32 um, and
the core of 2,426.88 x 2,426.76 um routed the second set of repairs at 52.5%
(1,731,435 um2 of cells, outside the half point by 1,500 um2), since the east
tower's halo is no longer clipped by the core's edge. The die therefore takes
3.36 um (seven sites) more across, the most that keeps it within the
outline's 5,935,000 um2, and the core of 2,430.24 x 2,426.76 um gives 52.4%
for those cells. The east tower moves with the core's east edge, so the seven
sites go to the centre band. The towers keep their rows, one row below the
core's top edge, because one row higher the global route's 7.2 um tiles cut
each channel into one whole tile row fewer. The pin order and the supply feed
points were generated again from this floorplan.

The project's floorplan check measures U by the formula above, on the placed
design in CI and on the routed design at sign-off, where it must round to
52% (51.5% to 52.5%). On the revised outline it read 45.9% on the placed
design.

The cells fell over the regions as follows, measured after placement and
repair.

.. list-table::
   :header-rows: 1

   * - region
     - cells (mm2)
     - units
     - local density
   * - centre band, 807 x 1,991 um between the halos
     - 0.860
     - asc_interp, asc_motion, column-bus registers, and asc_csr with
       asc_coef_store at the north end
     - 54%
   * - channels, 784 x 70 um (ten)
     - 0.119
     - asc_lb_port of each macro, and the macro-side registers of
       asc_coef_store
     - 22%
   * - south band, 2,397 x 405 um below the f3 channels
     - 0.618
     - asc_fs_port with its return buffer, asc_field_ctrl, both asc_vin,
       both asc_vout and the four FIFOs
     - 64%

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span
   * - south
     - ``fs_*``, core_clk (middle of the edge), core_rst_n
     - whole edge
   * - north
     - ``csr_*``, cfg_clk, cfg_rst_n, test_mode, scan_en, scan_in, scan_out
     - centre band between the halos, x = 805 to 1,612 um
   * - west
     - vin0_data, vin1_data, vin0_clk, vin1_clk, vin0_rst_n, vin1_rst_n
     - south band below the f3 channel, y = 0 to 417 um
   * - east
     - vout0_data, vout1_data, vout_clk, vout_rst_n
     - south band below the f3 channel, y = 0 to 417 um

A pin beside a macro could be reached only across the tower, so the north pins
stay within the centre band and the west and east pins below the towers.

Clock tree
----------

The core_clk tree is built to a schedule. Latencies are read from the
routed, extracted database at the slow corner and are given here without
derate. An offset is counted from the mean of the unscheduled core_clk sinks,
2.50 ns on the release database, the clean ``make signoff`` of afd332d (about
2.6 ns before the tree stage saw the channel sinks at the mouths, below). The 3.0 ns cap holds with the 5% late derate, because
2.85 x 1.05 = 2.99 ns, and the port registers' 2.5 ns floor with the 5%
early derate, because 2.64 x 0.95 = 2.51 ns.

.. list-table::
   :header-rows: 1

   * - sinks
     - latency (ns)
     - offset (ns)
     - reason
   * - unscheduled core_clk sinks
     - 2.30 to 2.85
     -
     - skew at most 0.55 against the 0.6 limit
   * - ``fs_`` port registers
     - 2.64 to 2.85
     -
     - match the field-store controller's 2.8 ns tree
   * - A_CLK of the ten macros
     - about 1.9
     - -0.7, at most -0.8
     - read access time, and hold at the macro inputs
   * - flops driving A_ADDR, A_MEN, A_WEN, A_REN and A_DIN
     - mean to 2.85
     - 0 to +0.25
     - hold at the macro inputs
   * - cfg_clk sinks
     - balanced to the core_clk mean, source latency included
     -
     - cfg to core paths are timed as synchronous 10 ns paths
   * - vin0_clk, vin1_clk, vout_clk sinks
     - under 1.5
     -
     - video ports are timed at the pins

Before the tree
~~~~~~~~~~~~~~~

Until the tree is built, the flow times ideal clocks that carry the schedule,
so that placement and repair see its offsets. The latencies are set in the
flow's timing setup and never in the sign-off constraints.

.. list-table::
   :header-rows: 1

   * - sinks
     - ideal latency (ns)
   * - core_clk sinks
     - 2.60
   * - A_CLK of the ten macros
     - 1.90
   * - flops with a combinational path to A_ADDR, A_DIN, A_MEN, A_WEN or
       A_REN (about 2,200)
     - 2.85
   * - cfg_clk sinks, the core mean less the 0.30 ns divider ahead of the pin
     - 2.30
   * - video clocks
     - 0

An ideal latency also moves the port delays of its clock, which matches the
budgets counted from the mean clock arrival. The video ports are timed at the
pins, where a latency would move the port delay with it, so the video clocks
keep none. The latencies are those of the slow corner and do not shrink at the
fast corner as the tree's will (to 0.48 of their slow values), so hold at the
macro inputs reads about 0.5 ns better there than the tree will give it. Hold
is repaired again once the tree is built.

Building the tree
~~~~~~~~~~~~~~~~~

The tree stage starts from the repaired placement. The tree builder clusters
sinks in groups of eight, places buffers 400 um apart and routes the clock
nets on Metal4 and Metal5, whose resistance is about a quarter of the
platform's estimate for clock wires. The builder balances the branches behind the clock gates with
the rest, but ignores latencies on pins, so the ten macro clock pins are taken
off the net while it runs. Where a small gated tree has no intermediate level,
the loads of its root are split into groups of eight behind buffers of their
own, as IHP's fanout limit of 8 requires. A sg13g2_buf_16 at each clock pin
then drives the wire to the roots, which the port's own driver took 0.4 to
0.7 ns to charge.

The clock gates are placed before the tree is built. The tree builder roots
a gated tree at the centre of its flops and leaves the gate where placement
put it. One gate stood 287 um from its root buffer, and the buffer that the
wire then needed cost the whole gated tree 0.16 ns after routing. Each gate
whose enable has 1.5 ns of setup slack therefore moves to the centre of its
sinks before the trees are built, and its clock input is built to it there.

No vertical layer is free over a macro, so a branch that the builder draws
up a tower, from channel to channel, is routed round through the centre band,
and its wires come out several times longer than the builder's estimate. On
the signed-off database of flow 8f8c38e such a branch up the east tower made
the latest core_clk sinks 3.53 ns with the late derate. The builder therefore
sees each core_clk sink in a channel between two macros of a tower at the
channel's mouth, in a strip 50 um wide on the centre band where the sinks
keep their order along the channel and their height, so that every branch
to them is drawn in the centre band. The clock gates are centred on those
seen places. Once the trees are built the sinks go back to their places, and
a leaf buffer that serves the sinks of one channel moves to the middle of
them, so that the wires along the channel use the free horizontal layers.
On the repaired placement of that flow the latest core_clk sink then read
2.73 ns at the global route's estimate, against 3.01 ns (trials in the clock
tree record).

The schedule is built on the balanced tree, at the slow corner without
derate:

* buffers at the head of the core_clk trunk bring the mean of the unscheduled
  sinks up towards 2.6 ns while the latest of them stays within 2.80 ns (on
  21bfb2f's tree the latest stood at 2.798 ns, so none went in and the mean
  stayed at 2.41 ns at the placement's estimate);
* the macro clock pins hang on a branch of their own from the core_clk pin.
  No vertical layer is free over a macro, so the branch runs up the centre
  band through a repeater and a hub to one driver per tower, level with the
  middle of its channels, and each of those feeds a buffer at the mouth of
  every channel of its tower, which drives the wire along the channel to the
  macro's clock pin. Buffers at the head of the branch bring the macros to
  0.7 ns before the core mean, and a macro's own pads stand beside its clock
  pin;
* buffers at the head of the cfg_clk trunk bring its mean to the core mean
  less 0.30 ns;
* a sink past 2.80 ns moves to the net ahead of its leaf buffer, where that net
  has room;
* a sink that is early against its target moves behind a buffer on its own
  leaf net. The targets are 2.35 ns for unscheduled sinks, 2.72 ns for the
  field-store port registers, the core mean plus 0.12 ns for the flops that
  drive the macros, and the core mean less 0.70 ns for the macros.

The latencies that the tree stage measures for cfg_clk carry its late source
latency of 0.45 ns, so its target is the core mean less 0.30 ns plus that
0.45 ns. Counted from the pin with the nominal 0.30 ns divider, the cfg_clk
sinks of the release database sit 0.068 ns before the core mean, inside the
0.15 ns window. Sign-off times the cfg to core paths with both ends of the
divider window, 0.15 and 0.45 ns.

The skew schedule report (``make skew-schedule``, with ``PARASITICS`` set to
the extracted SPEF once the design is routed) measures every sink at the slow
corner without derate and with the 5% late and early derates. It fails on the
specification's figures: 3.0 ns at every core_clk sink with the late derate,
2.5 ns at the port registers with the early derate and 3.0 ns with the late
one, 0.6 ns of skew among the unscheduled sinks of each
domain, and 0.8 ns for each scheduled offset. The class windows of the table
above are the tree's targets. The report lists each class with its window,
and every sink outside it with its deviation and the worst setup and hold
slack through it.

On the release database (release run of afd332d) the report gives these
figures (skew schedule record):

.. list-table::
   :header-rows: 1

   * - class
     - sinks
     - latency (ns)
     - derated, latest (ns)
     - outside the window
   * - unscheduled core_clk sinks
     - 11,054
     - 2.344 to 2.775, mean 2.495
     - 2.914
     - 0
   * - field-store port registers
     - 445
     - 2.582 to 2.754
     - 2.892
     - 0
   * - macro clock pins
     - 10
     - 1.717 to 1.853
     - 1.946
     - 0
   * - macro-driving flops, coefficient store
     - 77
     - 2.543 to 2.757
     - 2.895
     - 3
   * - macro-driving flops, eight line-buffer ports and the line store
     - 2,104
     - 2.512 to 2.762
     - 2.900
     - 7
   * - cfg_clk sinks, from the pin
     - 573
     - 1.978 to 2.195
     - 2.305
     - 0
   * - vin0_clk, vin1_clk, vout_clk sinks
     - 1,128
     - 0.700 to 1.110
     - 1.165
     - 0

Skew among the unscheduled sinks is 0.431 ns for core_clk, 0.217 ns for
cfg_clk and at most 0.113 ns for the video clocks, and the largest scheduled
offset is -0.784 ns. The 10 sinks outside their windows lie up to 10 ps past
the end of the macro-driving window, with at least 2.306 ns of setup and
0.149 ns of hold through them.

Repair before routing
~~~~~~~~~~~~~~~~~~~~~

The placement estimate falls short of the routed clock wires, most on trunks
that detour round the macros, so the core mean and the latest sinks come out
later once routed, and long signal wires break slew and capacitance limits
that the estimate does not show. Both are taken up on the global route,
before detailed routing, so that the router starts from a design that is
close to closed.

The global-route stage routes the design, estimates its parasitics from the
route and trims the clock schedule on that estimate. A delay buffer of the
tree (the builder's balancing buffers and the tree stage's own) is taken out
of the path when every sink below it stays inside its window without it, the
buffer that brings the most late sinks into their windows first. A buffer
high in the tree also moves the core mean and with it the windows of the
macros and of the flops that drive them, which the choice allows for. A sink
left early gets a pad on its own net. The clock drivers are mended next. A
clock gate whose output wire to the root of its gated tree spans more than
100 um gets an sg13g2_buf_16 beside it, and a clock buffer whose loads see
more than 0.15 ns of slew at the slow corner goes up a size, up to
sg13g2_buf_16, since the limit of 150 ps at the typical corner is about
0.2 ns there.

Every global route keeps half of Metal2's tracks, since a crowded Metal2 slows
detailed routing most, and a fifth of Metal3's. Metal4 and Metal5 keep no
reserve, because the mouths of the east tower's channels, beside the macros'
data pins, need all their horizontal tracks, while those layers are less than
a quarter used elsewhere.

The design is then routed again, and the route's estimate is written as
SPEF. Electrical, setup and hold repair read that SPEF in a session of their
own. With the global route as their source of parasitics, the repairs
legalized the whole design after every buffer, about one cell a minute, while
a SPEF is read as the ECO round reads extracted wires. Slew, capacitance and
fanout are repaired with a 30% margin, since the repair sees the wires of the
nets that exist but not those of the nets that it makes. The repair does not
buffer a macro output, and left macro data pins over their limits of
0.595 ns of slew and 64 fF of load, so a macro pin within a quarter of its
limit gets a buffer just below the macro's edge. Setup is repaired next, then
hold at both corners with a 0.08 ns margin, against 0.05 ns after routing,
for the change in clock arrival between the global route and the extracted
wires.

The shift stage repairs hold once more with the shift constraints, on the
estimate of a fresh global route. In scan shift cfg_clk has no divider
latency and launches up to 0.45 ns earlier against core_clk, so the
functional repair can leave cfg to core paths short there. The design is
then routed globally for the router, antennas are repaired once, and the
placement and the route guides are written out.

Rounds after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three scripted stages work on the routed design, each on parasitics extracted
in a session of its own with the final stage's rules and corner scales, and
each ends with an incremental global and detailed route of the nets whose
pins changed or moved. Only new and resized cells move.

* The clock trim (``eco_clock``) mends the clock drivers, moves far clock
  sinks behind a buffer, and bypasses the schedule's delay buffers and pads
  where the extracted tree came out late, then extracts the trimmed design.
* The data round (``eco``), on the trimmed tree's extraction, sizes weak
  drivers, repairs slew, capacitance and fanout, buffers macro pins, and
  repairs setup to a 0.10 ns margin and hold to 0.10 ns in both modes (the
  shift mode's cfg_clk to core_clk hold by 0.15 ns of extra uncertainty in
  the functional session), the hold repair keeping 0.15 ns of setup. New
  nets are judged by half-perimeter estimates until the next extraction.
* The slew ECO (``eco_slew``), on the data round's extraction, buffers an
  input that case analysis holds and whose loads see more than 1.25 ns of
  slew at its pin, and moves flops with more than 0.18 ns of clock slew
  behind a buffer at the one nearest their leaf.

The route-fix stage first takes up the core_clk sinks that these rounds left
late, on the slew ECO's extraction. A sink is late past 2.83 ns (2.97 ns with
the late derate), and an unscheduled one also when it lies more than 0.55 ns
after the earliest unscheduled sink. A clock buffer above a late sink goes up
a size in place, nearest the sink first and past the clock gates, where the
sink gains at least 5 ps and no sink below the buffer falls under the floor
of its class (2.30 ns unscheduled, 2.64 ns for the port registers, the core
mean for the macro-driving flops). A sink that is still late moves to a
clock buffer of its own gated tree within 500 um that has room under the
fanout limit of 8 and gives its loads under 0.10 ns of slew. Of those, the
buffer whose estimated arrival at the sink is latest within the sink's limits
is taken, so that hold on the paths that the sink launches loses no more than
it must. A buffer left without loads is removed. Where a late sink has no
such buffer, the highest clock buffer above it whose sinks are all late
takes its input from another buffer of the same gated tree at any distance,
with the same estimate and 50 ps under the upper limit, and only where the
sinks' launched hold and captured setup keep the whole shift and 30 ps more.
The macro data pins are checked once more, and the changed nets are routed
again before the stage mends the violations that the last detailed route
left.

The clock-slew stage (``clock_slew``) extracts the route fix's result and
sizes up in place each clock buffer that drives a register, clock gate or
macro clock pin over 0.18 ns of slew at the slow corner, since the route fix
draws the late clock step's wires after the slew ECO has judged the clock
pins.

The setup-fix stage (``setup_fix``) extracts the clock-slew stage's result.
A clock net over the fanout limit, which antenna diodes count towards, gives
its sinks more than 150 um from the driver to a new buffer of the driver's
kind beside them and loses its diodes. Slew and capacitance are repaired,
and then the setup misses that remain on the extracted wires, by sizing
cells in place with no buffer added or removed and no pins swapped, so that
every net keeps its wires. The data round judges the nets that it changes by
estimates, and its extraction can read a few tenths of a nanosecond worse.
Hold is then repaired to the data round's 0.10 ns margin, and the changed
nets are routed again.

Antennas are checked after each route and after each of up to three
repairs. The final stage reports the shift mode beside the functional one.
On the release run the clock trim bypassed 19 delay buffers, put 44 pads on 44 nets
and moved 13 far flops behind 4 buffers; the data round added 893 cells and
the slew ECO 3, and each route ended with 0 violations (record of closure, section
"Release run of afd332d").

Read path
~~~~~~~~~

Read data is registered in the channel with no logic ahead of the register,
so the read path is the macro's access time and the wire to the register.

.. list-table::
   :header-rows: 1

   * - slow corner, 1024x64
     - ns
   * - capture edge, 10 + 2.60
     - 12.60
   * - launch at the macro clock pin
     - -1.90
   * - access time A_CLK to A_DOUT
     - -7.33
   * - wire to the read-data register
     - -0.05
   * - setup of sg13g2_sdfrbp_1
     - -0.35
   * - setup uncertainty
     - -0.30
   * - 5% late derate on launch clock and data (9.28 ns)
     - -0.46
   * - 5% early derate on the capture clock
     - -0.13
   * - pessimism removed on about 1.0 ns of shared tree
     - +0.10
   * - **margin**
     - **2.18**

With a balanced tree the margin would be 1.44 ns. A read-data register at
the bottom of the unscheduled window (2.30 ns) leaves 1.89 ns, and the
512x64 macro, at 6.47 ns, leaves 0.9 ns more.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The macros hold their data pins for 1.05 ns and their address pins for
0.85 ns at the slow corner, and for 0.41 and 0.34 ns at the fast corner. The
table gives hold slack at the pins for a flop that drives the pin with no
logic between, with a clock-to-output of 0.33 ns (slow) and 0.15 ns (fast),
hold uncertainty 0.05 ns and the 5% derates. Tree latencies at the fast corner
are taken as 0.48 of their slow values, the ratio of buffer delays between the
two views, so the offsets shrink with them.

.. list-table::
   :header-rows: 1

   * - driver clock
     - slow A_DIN
     - slow A_ADDR
     - fast A_DIN
     - fast A_ADDR
   * - balanced tree, macro at 2.60 ns
     - -0.95
     - -0.75
     - -0.39
     - -0.32
   * - schedule, driver at +0.25 (2.85 ns)
     - +0.03
     - +0.23
     - +0.07
     - +0.14
   * - schedule, driver at the mean (2.60 ns)
     - -0.21
     - -0.01
     - -0.04
     - +0.03
   * - schedule, driver at 2.30 ns
     - -0.50
     - -0.30
     - -0.18
     - -0.11

The schedule covers the macros' hold only at the late end of the driver
window, with under 0.1 ns to spare on the data pins at either corner. Every
driver that lands earlier gets delay cells (sg13g2_dlygate4sd1_1, 0.33 ns
slow and 0.15 ns fast, 14.5 um2). Two cells on each of the 770 driven macro
pins would take 22,300 um2, 2.3% of the cell area against the 8% limit for
hold buffers. The cost falls on setup of the write side, where the one-cycle
paths into A_MEN (setup 0.46 ns) and A_DIN (setup below zero) keep about 6.5 ns
for logic after the 0.95 ns offset and two delay cells. Note that the late
drivers also lose about 0.12 ns of hold on their own inputs at the fast
corner, and those paths are repaired the same way.

Power grid
----------

The grid has three levels, all on VDD and VSS.

* Metal1 rails follow the cell rows (3.78 um row pitch) and stop at the
  macro halos.
* Horizontal Metal5 stripes, 2.2 um wide, cross each macro's Metal4 bars in
  VDD and VSS pairs. Two pairs, 20 um apart from 4 um above the macro's
  bottom edge, lie within the bottom 38.8 um, so that their VDD stripes reach
  VDD!. Above them a pair every 60 um from 49 um up reaches VDDARRAY! (five
  pairs on a line-buffer macro, three on a coefficient macro). Both join VDD, and VSS! joins VSS.
  Metal5 is the only signal layer left over a macro, so the stripes are kept
  this sparse. The static drop of this grid has not been run yet.
* Upright TopMetal1 straps, 2.2 um wide, run over the whole core in VDD and
  VSS pairs at a 75.6 um pitch (20 rows). Via stacks join them to the Metal1
  rails, and TopVia1 to the Metal5 stripes.

The TopMetal1 straps are the block's supply pins. The static drop must stay
under 3% of the supply on each rail. The IR run feeds each net only where the
chip's TopMetal2 straps cross the block's straps, at the pitch given in the
integration notes (:doc:`integration`).

Scan
----

Every flop is replaced with sg13g2_sdfrbp before the power grid is built.
There are twelve chains, eight on core_clk and one each on cfg_clk,
vin0_clk, vin1_clk and vout_clk, stitched by placement and balanced in length
within each domain. No chain crosses a domain, so no lockup latch is needed,
and no chain ends on the first stage of a synchronizer. Clock gates are
sg13g2_slgcp_1 with the test enable (SCE) on scan_en. The macros are not in
the chains.

The chains are stitched after global placement, ahead of detailed placement.
Each flop's domain is the clock port reached from its clock pin through
buffers and clock gates. The flops of a domain are ordered along a serpentine
over 20 um bands from the north edge, and the order is cut into equal parts
for core_clk. The first stage of each synchronizer is followed in its chain by
the flop that it feeds, so its output gains no load and no chain ends on it.
Each scan_in and scan_out pin has an sg13g2_buf_1 beside it. The stage writes
a table of the chains, and the floorplan check traces every chain back from
its scan_out pin.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 7
     - core_clk
     - 1,771 or 1,772
   * - 8
     - cfg_clk
     - 571
   * - 9, 10
     - vin0_clk, vin1_clk
     - 480
   * - 11
     - vout_clk
     - 176

A flush simulation shifts a pattern through every chain of a netlist in shift
mode, with every clock port at 25 MHz, and expects each chain's pattern (0011
and a pseudo-random tail, 64 bits longer than the chain) at its scan_out
exactly the chain's length later. It runs in Icarus on the kit's cell and
SRAM models, with 0.1 ns given to each flop's output so that a zero-delay
clock tree cannot let a bit pass two flops in one edge.

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - macro sizes, pins and supply bars
     - as above
     - LEF abstracts of both macros
   * - access time, 1024x64
     - 7.33 ns
     - RM_IHPSG13_1P_1024x64_c2_bm_bist, slow view (1.08 V, 125 C), at
       0.11 ns clock transition and 10 fF
   * - access time, 512x64
     - 6.47 ns
     - RM_IHPSG13_1P_512x64_c2_bm_bist, slow view, same conditions
   * - hold of A_DIN and A_ADDR, slow
     - 1.05 and 0.85 ns
     - slow views of both macros, least transitions
   * - hold of A_DIN and A_ADDR, fast
     - 0.41 and 0.34 ns
     - fast views of both macros (1.32 V, -55 C), least transitions
   * - setup of A_MEN, slow
     - 0.46 ns
     - slow views of both macros, least transitions
   * - setup of sg13g2_sdfrbp_1 D, slow
     - 0.35 ns
     - sg13g2_stdcell, slow view (1.08 V, 125 C)
   * - clock-to-output of sg13g2_sdfrbp_1
     - 0.33 and 0.15 ns
     - sg13g2_stdcell, slow view and fast view (1.32 V, -40 C)
   * - fast to slow delay ratio
     - 0.48
     - sg13g2_buf_8 in the same two views
   * - sg13g2_dlygate4sd1_1 delay and area
     - 0.33 and 0.15 ns, 14.5 um2
     - sg13g2_stdcell, slow and fast views
   * - scan chain lengths
     - table under Scan
     - chain table of the stitch stage, on the global placement of the
       RTL of commit 95e056c at VTAPS = 2 (15,390 scan flops)

The macros' fast view is characterized at -55 C and the cells' at -40 C.
The macro view is used at the fast corner as it stands.
