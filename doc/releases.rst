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
     - RTL of ``95e056c``, outline of ``f095b2b``
   * - first routed database
     - routed and extracted database with the clock schedule, and the
       hand-off views
     - flow of ``0893c1f`` on the RTL of ``95e056c`` (fifth pass), made by
       ``make views``; first made from the flow of ``034ed9b`` (third pass),
       then ``80db23a`` (fourth pass). The skew schedule is reported and
       misses its 2.85 ns cap by 27 ps. The fifth pass's database was lost
       with the machine it was built on; a rebuild from the same files
       routes differently (record of the rebuild), and the flow has changed
       since in its clock round and its ECO route threads
   * - signed-off GDS
     - GDS, abstract, timing models and port clock latencies that pass
       sign-off
     - not yet released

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
