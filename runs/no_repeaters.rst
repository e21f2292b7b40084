Square core without repeaters
=============================

The square core run, from the same global placement, with the channel
repeaters left out. Everything else was equal: the RTL of commit f5dbfb1 at
VTAPS = 2, the square core of 2,398 x 2,400 um, the pins within the bands, the
sparse Metal5 stripes and the schedule's latencies in placement and repair.

Results
-------

::

   slow   max    core_clk          -1.909     -30.859         41     placement
   slow   max    core_clk          -0.045      -0.211          9     repair
   Metal2          308114        159794           51.86%             0 /  0 /  0
   Metal3          530579        281758           53.10%             1 /  0 /  3
   Metal4          755890        180458           23.87%             0 /  1 /  4
   Metal5          903690        144388           15.98%             1 /  0 / 10
   Total          2498273        766398           30.68%             2 /  1 / 17
   [INFO GRT-0303] Global routing runtime = 00:07:22
   slow   max    core_clk          -1.760     -31.134        110     global route

Without the repeaters the overflow is lower (17 against 57), the router is
quicker, and global-route slack is -1.76 ns instead of -9.4 ns. Placement and
repair slack are within 13 ps of the run with repeaters. The 6,657 overflowed
tracks of trial route 2 were therefore cured by the floorplan: the wider
centre band carries the wires between the channels, the pins no longer sit
beside the towers, and Metal5 over the macros is free enough for the
crossings at the inner edges. The 17 that remain lie at the inner edges of
the towers beside the f0 and f1 channels.

A first run of this variant stopped in placement on its own supply check,
because the repeater step had been the only global_connect after global
placement:

::

   Error: place.tcl, 32 supply pin place24425/VDD is not connected

The flow now connects the supply pins of the added cells as a step of its
own in placement and repair.

Fix that followed
-----------------

The repeaters were taken out of the flow.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
   * - placement
     - -1.909
     - -30.9
     - -0.114
     -
   * - repair
     - -0.045
     - -0.211
     - +0.050
     -
   * - global route
     - -1.760
     - -31.1
     - +0.032
     - 17
