Releases
========

The block is handed to chip integration in three releases. Each names the
commit that it was made from.

.. list-table::
   :header-rows: 1

   * - release
     - content
     - commit
   * - RTL freeze
     - RTL, outline, pin order and limits
     - RTL of ``95e056c``, with the operand-tap assertion of ``2ba1451``
       (simulation only); outline of ``f095b2b``, revised at closure in
       ``294ba80``, pin order of ``a886269``
   * - first routed database
     - routed and extracted database with the clock schedule, and the
       hand-off views
     - flow of ``1872d95`` on the RTL of ``95e056c`` (the rebuild with the
       shift-hold round), made by ``make views``. Earlier: the flows of
       ``034ed9b`` (third pass), ``80db23a`` (fourth pass) and ``0893c1f``
       (fifth pass, lost with its machine). The skew schedule is reported;
       its late window is missed by up to 11 ps (``signoff/pending``). Two
       builds from the same files route differently (record of the
       rebuild), so a rebuild is not this database byte for byte
   * - signed-off GDS, release 1.0
     - GDS, LEF abstract, Liberty per corner, gate netlist, SPEF per corner,
       stand-alone SDC per mode and port clock latency tables (integration
       notes, Hand-off views), with the skew schedule report and the
       hold-buffer share
     - ``afd332d``: ``make signoff`` from a fresh clone with an empty
       ``build/`` (release run, record of closure, section "Release run of
       afd332d"): every stage, ``make views``, every own check, and SIGNOFF
       PASS, 29 passed; then ``signoff run --release`` on that database, with
       no pending item (no ``signoff/pending`` file): SIGNOFF PASS, 30 passed, release bars
       applied. Not applicable in both: frozen, rebuilt, levels, faults.
       Its final DEF is the same, byte for byte, as that of the earlier
       build of the same flow (``846b10b``) continued from the data round
       of the clean run of ``de00cf7``. The database of ``1872d95`` above
       passed sign-off too, but missed utilization (53.1%)

Release 1.0
-----------

The views are built by ``make views`` from the committed files of
``afd332d``; the outline is the second revision below (die 2,434.56 x
2,434.32 um, core 2,423.04 x 2,419.20 um), the pin order that of the pin
order document and the limits those of ``signoff/adonara_sc.limits.toml``
as locked. Its figures, all from the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow / typical / fast
     - +0.084 / +2.348 / +3.651 ns
   * - setup, shift, slow / typical / fast
     - +2.105 / +5.380 / +7.112 ns
   * - hold, func, slow / typical / fast
     - +0.246 / +0.150 / +0.080 ns
   * - hold, shift, slow / typical / fast
     - +0.235 / +0.131 / +0.053 ns
   * - utilization by the physical design's formula
     - 52.2% (1,707,280 um2 of cells)
   * - hold buffers
     - 3.07% of standard-cell area (3,207 cells, 52,369 um2)
   * - core_clk insertion, derated; port registers
     - 2.914 ns; 2.582 to 2.754 ns
   * - skew among unscheduled core_clk sinks; largest offset
     - 0.431 ns; -0.784 ns
   * - clock-pin slew, worst at the typical corner
     - 133.0 ps
   * - static IR drop, VDD / VSS
     - 0.066% / 0.060%
   * - power on the bench's workload, typical corner
     - 42.9 mW
   * - ``make signoff`` from an empty ``build/``
     - 3 h 9 min 7 s at 12 threads

Sign-off's DRC note for the release run: the kit's extra rules were not run,
because the design has over 10,000 cells, and density was not checked; the
SRAM macros are the kit's black boxes.

RTL freeze
----------

The RTL is frozen at commit ``95e056c``. From there on an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,420.64 x 2,422.98 um, 5,865,162 um2
   * - core
     - 2,400.48 x 2,400.30 um, offset 10.08 um and 11.34 um from the die's
       lower left corner, aspect 1.000
   * - utilization target
     - 52%, standard-cell area over the core less the macros and their
       halos (:doc:`physical`)
   * - pin order
     - :doc:`pin_order`, 561 pins
   * - supply pins
     - TopMetal1 straps, VDD and VSS pairs at a 75.6 um pitch
       (:doc:`integration`)
   * - limits
     - the specification's limits in ``signoff/adonara_sc.limits.toml``

The core was sized by the formula in the physical design document for 52%
on the scan netlist of that RTL (1,399,742 um2 of cells) with 18% added for
the clock tree and repair. It is a setting of the flow from there on, so a
later netlist keeps the outline.

Outline revision at closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rebuild's routed design came to 53.1% (1,686,022 um2 of cells), a growth
of 20.4% from the scan netlist against the 18% that had sized the core. The
outline was derived again with 20.5%, within the outline goal of
5,935,000 um2 of die in the limits, and the pin order and the supply feed
points were generated again from the new floorplan. The feed points did not
change, since no strap of the grid moved.

That outline routed at 52.7% (1,704,420 um2 of cells, flow ``cc2abee``),
outside the 51.5% to 52.5% that rounds to 52%. The second revision keeps the
die and takes the core's gain from the die-to-core margin, which holds only
the pins (5.5 um, rounded to 5.76 um across and two rows up and down): by the
formula, the same cells give 52.1%.

.. list-table::
   :header-rows: 1

   * - item
     - RTL freeze (``f095b2b``)
     - closure (``294ba80``)
     - closure, second revision
   * - die
     - 2,420.64 x 2,422.98 um, 5,865,162 um2
     - 2,434.56 x 2,434.32 um, 5,926,498 um2
     - unchanged
   * - core
     - 2,400.48 x 2,400.30 um
     - 2,414.40 x 2,411.64 um, 638 rows
     - 2,423.04 x 2,419.20 um, 640 rows
   * - core offset from the die's lower left corner
     - 10.08 um, 11.34 um
     - 10.08 um, 11.34 um
     - 5.76 um, 7.56 um
   * - pin order
     - 561 pins
     - 561 pins on the same edges and in the same order, except that the
       pin placer now puts the south and north groups east of core_clk and
       cfg_clk, which stay at the middle of their edges, instead of around
       them
     - the same edges and order; the west and east groups move with the
       core's rows (up to 3.78 um)
   * - supply feed points
     - 384 per rail
     - unchanged
     - 384 per rail, moved with the straps, which start from the core
