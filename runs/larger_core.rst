Larger core in the same die
===========================

The repaired RTL routed at 52.6% on the core of 2,423.04 x 2,419.20 um, over
the specification's 52% within 0.5 points. The die-to-core margin holds only
the pins, so it goes from 5.76 um across and two rows up and down to 3.84 um
and one row, and the die stays 2,434.56 x 2,434.32 um. The core of
2,426.88 x 2,426.76 um gives 52.2% for the same cells by the physical
design's formula. Three trials placed and routed the RTL of ``19c95c0`` on
it globally, outside the release build and at fewer threads than the
release flow's 12.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route
   * - 1 (4 threads)
     - core and margin only; the towers move up one row with the core's top
       edge
     - overflow 129, all within x 1,600 to 1,750 um and y 800 to 1,000 um,
       in tiles of capacity 0 over the edges of the c1_f3 and c1_f2 macros
   * - 2 (8 threads)
     - towers one row below the core's top edge, where the earlier core had
       them
     - overflow 1, 23 wires for 22 tracks inside the c1_f2 channel beside
       the macro's data pins (1,677.6 to 1,684.8 um, 936.0 to 943.2 um)
   * - 3 (8 threads)
     - Metal3 keeps 0.25 of its tracks instead of 0.3, in every global route
     - overflow 0; Metal3 44.1% and Metal2 51.0% used; setup -0.295 ns and
       hold -0.067 ns on the estimate before the route repair

In trial 1 the 7.2 um tiles cut each channel into one whole tile row fewer
than before (11 against 12 between the c1_f3 and c1_f2 macros), and routes
into the channel mouths ran through tiles over the macro edges. The floor
plan check on trial 1's placement read 45.6% and passed.

A reserve of 0.15 for Metal3 over the channels alone, as a region
adjustment beside the layer's 0.3, lowered Metal3's derated tracks from
744,813 to 716,814 instead of raising them, because the router applies a
region adjustment on top of the layer's; that run was stopped. The
reserves are now set in one procedure, ``route_reserves`` in
``flow/eco_route.tcl``, which the global route, the route estimate, the
shift-mode stage's route for the router and every incremental route call.

Not checked: the trials' detailed route, and the 12-thread placement that
the release flow makes, which differs from these.
