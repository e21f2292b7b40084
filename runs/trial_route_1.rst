Trial route 1: tall core, scan enable unbuffered
================================================

The first run through global route, on a working copy of the RTL at
VTAPS = 3 (92,467 cells after synthesis) and the flow as later committed.
The floorplan fixed the core's width first, at the narrow side of a 1.49
rectangle, so the core came out 2,092 x 3,119 um with a south band over 1 mm
tall. Clocks were ideal at zero latency. scan_en was held by case analysis,
so repair left it as one net.

Placement and repair
--------------------

::

   slow   max    core_clk          -1.108   -1037.926       1969
   [INFO RSZ-0038] Inserted 458 buffers in 252 nets.
   [INFO RSZ-0032] Inserted 217 hold buffers.
   slow   max    core_clk          -0.063      -0.418         13

Repair closed setup to -0.063 ns with ideal clocks, and hold to +0.052 ns at
the fast corner.

Global route
------------

::

   [WARNING GRT-0281] Net scan_en has a large fanout of 17179 terminals.
   Metal2          378035        227932           60.29%             1 /  2 / 837
   Metal3          650225        362063           55.68%            11 /  2 / 1068
   Metal4          923104        302305           32.75%             4 / 10 / 995
   Metal5         1111103        184052           16.56%             8 /  1 / 455
   Total          3062467       1076352           35.15%            24 / 15 / 3355
   [INFO GRT-0303] Global routing runtime = 00:20:44

With global-route parasitics core_clk fell to -3.331 ns (TNS -3,681 ns,
2,140 endpoints), led by the input FIFO read side into the field-store port's
write buffer, and slow-corner hold to -0.197 ns. Held by case analysis,
scan_en stayed one net of 17,179 pins that no stage repaired.

Fix that followed
-----------------

The flow's timing setup frees scan_en from case analysis and times it as a
core input, so that repair builds its buffer tree (trial route 2).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
   * - placement
     - -1.108
     - -1,037.9
     -
     -
   * - repair
     - -0.063
     - -0.418
     - +0.052
     -
   * - global route
     - -3.331
     - -3,680.6
     - -0.197
     - 3,355
