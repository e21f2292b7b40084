Integration notes
=================

``adonara_sc`` is delivered as one hard block. It sits between the video I/O
block, which forwards each video clock with its data, and the DDR field-store
controller, which shares core_clk and the block's core reset. Port names are
those of the interface document (:doc:`interface`), and floorplan, clock tree
and grid are described in the physical design document (:doc:`physical`).

Figures come from the database of release 1.0 unless a figure names another
run: the clean ``make signoff`` of commit afd332d from an empty ``build/``,
whose full sign-off run and ``signoff run --release`` passed (releases
document). Its views were written by ``make views`` and checked by ``make
model-check`` in that run. A later build changes them, and its own views then
hold.

Outline and pins
----------------

The abstract gives an outline of 2,437.92 x 2,434.32 um, as the final
database has it. Signal pins stand on the edges, 515 on Metal2 and 46 on
Metal3, in the order of the pin order document (:doc:`pin_order`): the
field-store port and core_clk on the south edge, the register port, cfg_clk
and scan on the north edge, the video inputs west and the video outputs
east. The abstract obstructs Metal1 to Metal5 over the whole block. TopMetal1
holds only the block's supply straps, which are its VDD and VSS pins, and
TopMetal2 is the chip's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - provided by the chip
   * - core_clk
     - 100 MHz
     - from the clock generator, with the same delay to this pin and to the
       field-store controller's clock input
   * - cfg_clk
     - 50 MHz
     - core_clk divided by two upstream, rising edges on core_clk rising
       edges
   * - vin0_clk, vin1_clk
     - 27 MHz
     - forwarded with the data of each input
   * - vout_clk
     - 27 MHz
     - locked to the station reference, the same clock that the video I/O
       block takes both outputs with

The block's clock latencies to its port registers are listed below, from
each clock pin driven by sg13g2_buf_2 as in the constraints, without derate.
They come from the port clock latency tables of the views. The timing models
count from an ideal edge at the pin, so there the chip's own driver and wire
to the pin come on top.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``fs_*`` port registers (445)
     - core_clk
     - 2.582 to 2.754, mean 2.657
     - 1.634 to 1.753, mean 1.689
     - 1.089 to 1.161, mean 1.124
   * - all core_clk flops (13,680)
     - core_clk
     - 2.344 to 2.775, mean 2.519
     - 1.492 to 1.798, mean 1.612
     - 0.993 to 1.204, mean 1.071
   * - ``csr_*`` port registers (357)
     - cfg_clk
     - 1.978 to 2.195, mean 2.132
     - 1.260 to 1.420, mean 1.363
     - 0.859 to 0.980, mean 0.932
   * - vin0_data, vin1_data port registers (10 each)
     - vin0_clk, vin1_clk
     - 1.034 to 1.079
     - 0.661 to 0.691
     - 0.452 to 0.469
   * - vout0_data, vout1_data port registers (20)
     - vout_clk
     - 0.734 to 0.742
     - 0.483 to 0.488
     - 0.328 to 0.331

The specification places the field-store port registers at 2.5 to 3.0 ns to
match the controller's 2.8 ns tree. With both clock inputs driven at the same
time, the two ends of the port are therefore clocked within 0.25 ns of each
other at the slow corner. Any skew that the chip adds between the two clock
inputs comes out of the 4.0 ns port budgets.

cfg_clk is timed as a clock of 20 ns whose rising edges fall on core_clk's
rising edges, so that the cfg to core paths are ordinary synchronous paths of
10 ns. Which of the two core_clk edges starts a cfg_clk period is free. The
delay of the upstream divider, from the core_clk edge at this block's
core_clk pin to the cfg_clk edge at its cfg_clk pin, must stay between 0.15
and 0.45 ns at every corner. The constraints give it as cfg_clk's source
latency, early 0.15 ns and late 0.45 ns, and every cfg to core path is signed
off against both ends of that window. The cfg_clk registers are clocked
2.13 ns after the cfg_clk pin on average at the slow corner against 2.52 ns
for the core_clk flops, so with the divider at 0.30 ns they take their edge
0.09 ns ahead of the core_clk flops' mean, and 0.07 ns ahead of the mean of
the unscheduled core_clk sinks, inside the physical design's 0.15 ns window.
The models hold that offset. The divider's
delay is left to the chip, because the models' cfg_clk arcs count from the
cfg_clk pin.

The video clocks are timed at the pins, and the block keeps their trees under
1.5 ns.

Resets
------

All five resets are active low and asynchronous, and each may be asserted at
any time. core_rst_n must also reset the controller's side of the field-store
port, because an AXI4 interface has one reset. The chip therefore drives the
controller's AXI reset from the same net, so that neither side of the port is
ever reset alone. While core is in reset the block issues and accepts no
field-store transfer. What a reset of each domain alone does is given in the
specification (:doc:`specification`), under Reset of one domain alone.

test_mode and scan_en must be held at 0 in operation.

Port budgets
------------

Delays are in nanoseconds. Input delays give when the data arrives at the pin
after the clock, output delays what the chip needs before the next clock edge.
Every input is driven as by sg13g2_buf_2, and every output is loaded with
10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min
     - output max / min
     - counted from
   * - ``fs_*``
     - core_clk
     - 4.0 / 0.0
     - 4.0 / 0.0
     - mean clock arrival at the block's registers
   * - ``csr_*``
     - cfg_clk
     - 10.0 / 0.0
     - 10.0 / 0.0
     - mean clock arrival at the block's registers
   * - vin0_data, vin1_data
     - vin0_clk, vin1_clk
     - 15.0 / 3.0
     -
     - clock pin
   * - vout0_data, vout1_data
     - vout_clk
     -
     - 17.0 / 0.0
     - clock pin

The mean clock arrival is the mean of the early and late arrival over the
clock's registers, with the 5% derates and, for cfg_clk, the divider's source
latency. The hand-off constraints name the register nearest that mean at every
corner. On the release database that register lies within 2 ps of the mean for
core_clk and cfg_clk, and within 3 ps of the register that sign-off picks at
the slow and at the fast corner (model check of the release run).

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - core_clk
     - 2.519
     - 1.612
     - 1.071
   * - cfg_clk
     - 2.434
     - 1.666
     - 1.234

Field-store controller
----------------------

The port has no ID, LOCK, CACHE, PROT, QOS, REGION or USER signals. The
controller side ties them to their defaults and returns every response in
order. It may return read beats back to back, after a stall too. The block
holds RREADY low only while its four-beat return buffer is full, for a few
cycles at a time (at most three in the testbench's runs), and never while it
waits for a pass or for the other channel.

The block is specified for a read latency of up to 1.0 us, from the AR
handshake to the last beat of an 8-beat fill burst. Reads average 17.3 M
beats/s for 625 to 525 on both channels. The fill ring of a macro keeps the
pass supplied as long as the latency stays below the time in which the pass
consumes the ring. A pass takes n new pairs a pixel, three pairs to a ring
word, and one pixel every 4 core cycles at full rate. With n = 2 that is one
ring word every 60 ns. Of the 256 ring words, up to one burst of 16 may be
free but not yet requested, so the ring runs 240 words ahead, which covers
240 x 60 ns = 14.4 us.

Stalls
~~~~~~

A stall is RVALID or WREADY held low by the controller. The buffers ride
through a stall during an active line without loss up to the following
limits, derived per channel at 13.5 Mpixels/s and 27 Msamples/s. The
controller must hold WREADY low for no longer than the W stall limit during
an active line.

.. list-table::
   :header-rows: 1

   * - buffer
     - capacity counted
     - time
   * - input FIFO, 16 pairs less 2 not yet seen free through the Gray
       synchronizer
     - 14 pixels
     - 1.04 us
   * - input write buffer, two 4-beat bursts of which one may be waiting for
       W when the stall starts
     - 24 pixels
     - 1.78 us
   * - **W stall limit**
     - 38 pixels
     - **2.8 us**
   * - fill ring within a line, 240 words at n = 2, less the 1.0 us latency
     - 223 words
     - 13.4 us
   * - line start with an empty ring: output FIFO of 32 samples and the
       276 samples of horizontal blanking (525 output, ``OUT_HBLANK`` = 268),
       less the 1.0 us latency
     - 308 samples
     - 10.4 us
   * - **R stall limit**
     -
     - **10 us**

For other rasters the R stall limit is the smaller of 13.4 us and
(40 + ``OUT_HBLANK``) / 27 MHz - 1.0 us. A longer R stall costs the output
lines that it covers and the lines whose SAV comes within the priming time
after it, as the specification describes under Underflow and realignment.
A longer W stall overflows the input side, which drops samples up to the
next SAV and marks the field in progress incomplete (specification, under
Input fields), and a W stall far beyond the limit can also lose a motion
write.

Host
----

The host reaches the block through the AXI4-Lite port, one transaction at a
time, and must keep two rules.

The channel registers at offsets 0x00 to 0x24 (``LINE_PIXELS`` to
``OUT_VBLANK1``) take effect through COMMIT, in core at the channel's next
output field start and in the output formatter at once. The formatter reads
its committed raster without a synchronizer, because the specification keeps
that crossing static (specification, under Crossings). The host must
therefore write and commit these registers only while the channel is
disabled in CTRL (interface document, under Registers).

A coefficient set is written into COEF_STAGE0 to COEF_STAGE7 and committed by
a write to COEF_COMMIT with the set's index and macro. These are command
writes, answered only when core has acted on them, and the commit writes its
four words back to back, so that a line uses the old set or the new one and
never a mix (specification, under Coefficient store and Commands from cfg to
core). The set is committed when the COEF_COMMIT write is answered with OKAY.
A command written while core is in reset is answered with SLVERR and has no
effect, so the host must check each command's response and write the set
again once STATUS shows core out of reset (interface document, under
Register port and Where requests meet).

Supply
------

The block's supply pins are its upright TopMetal1 straps, 2.2 um wide, VDD
and VSS in pairs at a pitch of 75.6 um across the whole block, macros
included, 33 of each in the release's abstract. TopMetal2 belongs to the chip.
The chip runs horizontal TopMetal2 power straps every 100 um, alternating VDD
and VSS, so that each net has a strap every 200 um, and connects them with
TopVia2 arrays wherever they cross a block strap of the same net. The block
is placed so that the VDD straps' centres lie 50 um, 250 um, 450 um and so on
above its lower edge and the VSS straps' centres 150 um, 350 um and so on.
That gives 384 feed points on each net, and the block's IR-drop run feeds
each net only there.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The block's part is the drop from the crossings down to its
cells, and the chip's the drop from its supply pads to the crossings. The
table gives the block's part from sign-off's ``ir`` check in the release run,
with the power of the testbench's workload (42.9 mW at the typical corner),
and what is left for the chip.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop
     - limit
     - left for the chip
   * - VDD
     - 0.066% (0.79 mV)
     - 3%
     - 2.93% (35.2 mV)
   * - VSS
     - 0.060% (0.73 mV)
     - 3%
     - 2.94% (35.3 mV)

The largest VDD drop lies at the core_clk tree's buffer
clkbuf_3_0_0_core_clk_regs, near (804, 578) um, and the largest VSS drop at
the antenna diode antenna_59100_506, near (805, 1406) um, both in the centre
band.

Scan
----

There are twelve chains, each within one clock domain, so shift needs no
lockup latch. In shift mode every clock pin carries the 25 MHz tester clock,
test_mode and scan_en are 1, and the reset synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - scan_in / scan_out bits
     - clock
   * - 0 to 7
     - core_clk
   * - 8
     - cfg_clk
   * - 9
     - vin0_clk
   * - 10
     - vin1_clk
   * - 11
     - vout_clk

Hand-off views
--------------

``make views`` writes every view from the final database into the build's
``views`` folder. In the release run it took 4 min 51 s at the Makefile's
12 threads (from the final stage's stamp to its own).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - used at the top for
   * - GDS
     - ``adonara_sc.gds``
     - the final stage, which streams the routed DEF with the kit's cell and
       SRAM layouts
     - the chip's layout, DRC and LVS
   * - LEF abstract
     - ``adonara_sc.lef``
     - ``flow/abstract.tcl``: write_abstract_lef, then the TopMetal1
       obstruction taken off and the abstract checked against the database
       (outline, every pin on its layer, one pin shape for each supply strap)
     - floorplanning, placement and routing of the chip
   * - Liberty
     - ``adonara_sc_slow.lib``, ``adonara_sc_typical.lib``,
       ``adonara_sc_fast.lib``
     - ``flow/timing_model.tcl``: write_timing_model in a session of its own
       for each corner, from the hand-off func constraints without the port
       drivers, with the extracted parasitics of that corner. The arcs count
       from the clock pins, without cfg_clk's source latency
     - the chip's static timing
   * - netlist
     - ``adonara_sc.v``, ``adonara_sc_supplies.v``
     - ``flow/abstract.tcl``: write_verilog, without fill cells, and with
       supplies and every cell
     - flat timing and gate-level simulation of the chip, and its LVS
   * - SPEF
     - ``adonara_sc_slow.spef``, ``adonara_sc_typical.spef``,
       ``adonara_sc_fast.spef``
     - the final stage's extraction with the kit's rules, capacitance 12% up
       at the slow corner and 12% down at the fast corner
     - flat timing of the chip with the netlist
   * - SDC
     - ``adonara_sc_func.sdc``, ``adonara_sc_shift.sdc``
     - ``flow/handoff_sdc.tcl``: the committed constraints of each mode with
       the common file in line and the mean clock arrivals resolved on the
       final database, so that they stand alone
     - timing the block on its own, and the port budgets
   * - port clock latencies
     - ``clock_latency_slow.txt``, ``clock_latency_typical.txt``,
       ``clock_latency_fast.txt``
     - ``flow/handoff_sdc.tcl``, with all three corners loaded
     - balancing the chip's clock tree against the block's
   * - skew schedule report
     - ``skew_schedule.rpt`` beside the final database
     - ``make skew-schedule`` in the own checks
     - the latency of every scheduled sink against its target

The models are written with ideal edges at the block's pins, because
write_timing_model counts a port's driving cell into every arc and the chip
brings its own drivers. Their setup and hold arcs are single values and their
clock-to-output arcs depend on the load alone, so no arc follows the slew at
the block's pins.

Model accuracy
~~~~~~~~~~~~~~

``make model-check`` times the field-store and register ports twice at the
slow and the fast corner: on the final database with the committed
constraints, and in sta with the model and the same constraints moved to the
model's pins. Both are without port drivers and without derates, as the
models are written. The check fails where a port
differs by more than 5 ps, or where the model times a port that the block
leaves untimed. Its self-test damages one clock-to-output table of the slow
model and sees the check fail on that port.

The table gives the worst slack of each group of ports, on the block without
port drivers, with the 5% derates and without them. At every port the model
gave the slack without derate within 1 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - slow, derated (ns)
     - slow (ns)
     - fast, derated (ns)
     - fast (ns)
   * - ``fs_*`` inputs
     - setup
     - 0.159
     - 0.650
     - 3.771
     - 3.959
   * - ``fs_*`` inputs
     - hold
     - 0.468
     - 0.745
     - 0.169
     - 0.288
   * - ``fs_*`` outputs
     - setup
     - 4.088
     - 4.164
     - 5.129
     - 5.156
   * - ``fs_*`` outputs
     - hold
     - 0.561
     - 0.593
     - 0.193
     - 0.206
   * - ``csr_*`` inputs
     - setup
     - 0.263
     - 0.866
     - 6.068
     - 6.293
   * - ``csr_*`` inputs
     - hold
     - 0.708
     - 0.968
     - 0.073
     - 0.185
   * - ``csr_*`` outputs
     - setup
     - 7.114
     - 7.209
     - 8.301
     - 8.339
   * - ``csr_*`` outputs
     - hold
     - 0.775
     - 0.835
     - 0.107
     - 0.131

The 5% derates are not in the models, because write_timing_model sets them
aside. The derated columns show what they cost inside the block, up to
0.60 ns of setup at the ``csr_*`` inputs at the slow corner and 0.12 ns of
hold at the ``fs_*`` inputs at the fast corner, and the chip's timing must
allow for that.

The port drivers matter at the pins. With sg13g2_buf_2 driving every pin, as
signed off, the model differed from the block by up to 0.093 ns at the slow
corner (setup at ``csr_araddr[6]``, and at most 0.064 ns at the ``fs_*``
ports), because a driver's slew at the clock and data pins changes the
delays behind them, which the model's arcs do not follow. That figure comes
from one run of the check with the constraints' drivers on both sides, on the
database of flow 1872d95, at the slow corner only; it was not repeated on the
release database.
