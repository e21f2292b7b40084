Schedule in placement, no repeaters
===================================

The flow without channel repeaters, on the RTL of commit 0c3263b at
VTAPS = 2 (63,675 cells after synthesis, 15,258 flops), with the whole
pre-tree schedule in the timing setup: 2.6 ns on core_clk, 1.9 ns on the ten
A_CLK pins, 2.85 ns on the flops with a combinational path to a macro's
address, enable or data pins, and 2.3 ns on cfg_clk. The floorplan is that of
the square core run: core 2,397 x 2,397 um, centre band 827 um, south band
495 um below f3, pins within the bands, sparse Metal5 stripes over the macros.

Placement and repair
--------------------

::

   slow   max    core_clk          -0.417      -3.752         15     placement
   fast   min    core_clk          -0.116     -45.876        646     placement
   [INFO RSZ-0038] Inserted 525 buffers in 389 nets.
   [INFO RSZ-0032] Inserted 736 hold buffers.
   slow   max    core_clk          -0.017      -0.017          1     repair
   fast   min    core_clk           0.054       0.000          0     repair

Every other clock met setup and hold at both corners. The worst placed path
runs from the input FIFO's read pointer through the field-store port's pair
store into the write-buffer flags (34 levels, 5 of them buffers):
u_ififo0.rd_binary[0] to u_fs_port.chan[0].full[0]. Next come the
interpolator's operand select into the carry-save trees, from
u_interp.op_channel to u_interp.tree_vt (43 to 46 levels, 13 of them
buffers), at -0.29 ns. The late drivers cost the write paths into the macros
0.25 ns and hold on their own inputs, which is where most of the 736 hold
buffers went (0.3% of the design area).

The floorplan check read a utilization of 50.0% after placement and 50.6%
after repair.

Global route
------------

::

   Metal2          308959        162586           52.62%             0 /  1 /  2
   Metal3          528936        282196           53.35%             1 /  0 /  2
   Metal4          752508        178563           23.73%             0 /  0 /  0
   Metal5          900944        149805           16.63%             1 /  0 / 12
   Total          2491347        773150           31.03%             2 /  1 / 16
   [INFO GRT-0303] Global routing runtime = 00:08:58
   slow   max    core_clk          -0.714     -10.625         42

The 16 overflowed tracks lie at the inner edge of the east tower beside f3.
With global-route parasitics the same input FIFO path leads at -0.71 ns. Hold
stays met at both corners (+0.054 ns). Detailed routing was not run.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
   * - placement
     - -0.417
     - -3.75
     - -0.116
     -
   * - repair
     - -0.017
     - -0.017
     - +0.054
     -
   * - global route
     - -0.714
     - -10.6
     - +0.054
     - 16
