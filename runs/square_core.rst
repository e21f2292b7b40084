Square core with channel repeaters
==================================

The first run after trial route 2, on the RTL of commit f5dbfb1 at VTAPS = 2
(64,065 cells after synthesis, 15,258 flops, 332 clock gates). It changed the
floorplan and the timing setup together:

* The core is square (2,398 x 2,400 um), which widens the centre band from
  500 to 829 um and shortens the south band from 1.2 mm to 503 um.
* The north pins stay within the centre band and the west and east pins
  below the towers.
* The Metal5 stripes over each macro drop from a pair every 20 um to two pairs
  over VDD! and a pair every 60 um over VDDARRAY!.
* Placement and repair time the clocks with the schedule's latencies: 2.6 ns
  on core_clk, 1.9 ns on the macro clock pins and 2.3 ns on cfg_clk.
* After global placement, every net that joined a channel between two
  macros to anything outside it got a buffer at the channel's inner end
  (1,859 sg13g2_buf_2), so that no wire would need to cross a tower.

A first attempt also buffered the channels under f3, which open onto the
south band. Output FIFO logic placed there was then routed to the channel's
inner end and back, and a core to vout path bounded at 10 ns took 12.7 ns:

::

   1    0.107    1.605    1.256    1.638 ^ _48893_/Y (sg13g2_o21ai_1)
   1    0.108    0.355    0.779    2.418 ^ chan_rep_33/X (sg13g2_buf_2)
                                   -3.200   slack (VIOLATED)

Those channels were left out of the run below.

Results
-------

::

   slow   max    core_clk          -1.899     -29.724         41     placement
   slow   max    core_clk          -0.032      -0.104          6     repair
   Metal2          308114        162267           52.66%             1 /  1 /  2
   Metal3          530579        287044           54.10%             2 /  0 / 16
   Metal4          755890        190667           25.22%             1 /  1 /  2
   Metal5          903690        153243           16.96%             4 /  0 / 37
   Total          2498273        793221           31.75%             8 /  2 / 57
   [INFO GRT-0303] Global routing runtime = 00:08:05
   slow   max    core_clk          -9.395     -37.140        101     global route

Overflow fell from 6,657 to 57 and the router's time from 34 to 8 minutes.
The remaining overflow is horizontal, at the inner edges of the towers beside
the f0 and f1 channels. Every other clock met its targets at both corners,
and fast-corner hold after repair was +0.050 ns.

Global-route timing was worse than before, and the cause was the repeaters.
The worst path ran from the line store's issue phase to A_DIN[9] of c0_f1
through five repeaters, with a nand4_1 driving 0.60 pF:

::

   1    0.599   10.717    7.344   16.367 v _60439_/Y (sg13g2_nand4_1)
   1    0.328    1.711    3.761   20.127 v place26326/X (sg13g2_buf_1)

The nand4_1 sat in the centre band and the buffer it drove, place26326, at
x = 612 um in the f0 channel, although its net had been sorted as lying
outside every channel. The repeaters, stacked at the channel ends, were
legalized into the channels and pushed other cells across the channel edges
after the nets had been sorted, and the wires between the channel ends then
took long detours in the centre band.

Fix that followed
-----------------

The same run without the repeaters (the run without repeaters) decides
whether they are needed at all.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
   * - placement
     - -1.899
     - -29.7
     - -0.114
     -
   * - repair
     - -0.032
     - -0.104
     - +0.050
     -
   * - global route
     - -9.395
     - -37.1
     - +0.034
     - 57
