Trial route 2: tall core, congestion at the towers
==================================================

The same RTL and floorplan as trial route 1 (VTAPS = 3, core 2,092 x 3,119 um,
ideal clocks at zero latency), with scan_en now buffered by repair.

Placement and repair
--------------------

::

   slow   max    core_clk          -0.902     -96.220        355
   [INFO RSZ-0038] Inserted 1063 buffers in 693 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 140 hold buffers.
   slow   max    core_clk          -0.077      -0.390          8

Global route
------------

::

   Metal2          378035        237246           62.76%             1 /  4 / 1150
   Metal3          650225        378676           58.24%             6 /  1 / 580
   Metal4          923104        329786           35.73%             2 /  8 / 4721
   Metal5         1111103        198374           17.85%             8 /  1 / 206
   Total          3062467       1144082           37.36%            17 / 14 / 6657
   [INFO GRT-0303] Global routing runtime = 00:33:55

The block as a whole used 37% of its routing resources, so the overflow is
local. Of the 6,657 overflowed tracks, 4,956 were vertical in gcells with no
vertical capacity at all: over the macros, where the obstructions take Metal2
to Metal4 and only Metal5, which runs across, is left. They lay over f2 and f3
of both towers, in columns across the full width of the macro, and at the
outer edge of f3 next to the video pins. Another 909 were vertical at the
mouths of the f1 and f2 channels in the 500 um centre band, and 617 were
horizontal with no capacity over the inner ends of the macros, where the
Metal5 stripe pairs of the macro grid, 6.4 um of every 20 um, fill whole
gcell rows.

Diagnosis
---------

* Wires crossed the macros upright because nets from the south band and the
  centre band reach logic in several channels of a tower, and logic placed in
  one channel reached the next. Their Steiner trees run straight across the
  macros, where nothing can route.
* The west and east pins were spread over the whole edge, beside the towers,
  and the north pins over the coefficient macros, so their wires had to cross
  the macros too.
* The core was fixed at the towers' width plus a 500 um centre band, so all
  the vertical wiring between the channels and the bands shared 500 um, and
  the 1.2 mm south band put the field-store port far from the channels.

With global-route parasitics core_clk fell to -3.325 ns (TNS -280 ns), led by
the input FIFO read side into the field-store port's write-buffer enables
(about 30 levels, nets up to 0.65 pF across the 3.1 mm die) and the
interpolator's operand select.

Fixes that followed
-------------------

A square core, pins within the bands, sparse Metal5 stripes over the macros
and repeaters at the channel mouths (see the square core run).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
   * - placement
     - -0.902
     - -96.2
     -
     -
   * - repair
     - -0.077
     - -0.390
     - +0.052
     -
   * - global route
     - -3.325
     - -280.4
     - -0.189
     - 6,657
