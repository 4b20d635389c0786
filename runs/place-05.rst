Placements 05 and 06: carry-select adders, not taken
====================================================

Both runs started from commit 3ae13b2 with RTL changes in the working tree, in a build folder of their own, and ran ``make report`` at 4 and 6 threads.
They tested whether the remaining long adds could be made independent of placement.
Neither change was kept, and the frozen RTL is that of commit 3ae13b2.

Placement 05 added a carry-select adder module with its part sums kept as nets, and used it for every add and subtract of the loop unit's table terms, error totals and next table values.
The table write and the loop unit came within 0.07 ns, but the first rotator stage of lane 0 missed by 1.36 ns on a path of two chained 21-bit adds, while lane 1's copy of it met timing.

Placement 06 also built the rotator iterations from the carry-select adder.
The cell count rose by 10% and the lane 0 path still had about 30 cell levels, so the kept nets did not hold the intended structure through ABC.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow setup WNS (ns)
     - Slow setup TNS (ns)
     - Worst unit
     - Cells
     - Cell area (um2)
   * - placement 04 (commit 3ae13b2)
     - -0.282
     - -9.8
     - table write
     - 57,422
     - 777,245
   * - placement 05
     - -1.364
     - -18.5
     - lane 0, rotator stage 1
     - 57,142
     - 778,243
   * - placement 06
     - -1.026
     - -34.4
     - lane 0, rotator stage 2
     - 62,769
     - 827,588

The spread between the two lanes, which have the same logic, points to placement and fan-out in lane 0 rather than to the adders.
An ABC run with a required time of 4 ns (``map -D``) gave a netlist identical to the one without it, so the mapping target was not the cause either.
Lane 0's placement was not studied further, and the timing left at placement 04 is repaired after the clock tree and by the ECO stage.
