Route 01
========

Run on commit 3ae13b2 from the database of tree 01, with the route stage of commit 9cb8f90 (``flow/route.tcl``) at 8 threads.
A clean clone of commit 0f2aa64 rebuilt every stage up to the tree with ``make signoff`` and gave byte-identical placed and tree databases, so the run stands for the committed flow.

Global routing on Metal2 to Metal5, with the capacity of Metal2 reduced by 65%, Metal3 by 50% and Metal4 and Metal5 by 15%, ended without overflow after 25 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          151839         80777           53.20%             0 /  0 /  0
    Metal3          286830        160363           55.91%             0 /  0 /  0
    Metal4          374058         81206           21.71%             0 /  0 /  0
    Metal5          467652        103379           22.11%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4135377 um

Two rounds of antenna repair inserted 29 jumpers and 121 diodes.
Fill went in before detailed routing.

Detailed routing
----------------

The router's violation count fell slowly, almost all of it Metal2 spacing and shorts:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 9
     - 11
     - 13
     - 15
   * - Violations
     - 51,796
     - 24,334
     - 23,804
     - 2,969
     - 1,268
     - 854
     - 486
     - 266
     - 104
     - 28
     - 24

The first three iterations took about 9 minutes each and left about 19,000 Metal2 spacing violations, which the later iterations, with their wider search, cleared.
From iteration 9 on, one tile at a time held each iteration for 10 to 20 minutes with the other threads idle, and the remaining violations sat in a few places.
A trial with the router stopped after iteration 5 was started beside it as a database to fall back on, and was stopped once this run ended.
The stubborn-tile iterations (16 and later) took about 30 minutes and brought the count from 24 to 0, and the stage ended about 3 hours after it started::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 12 net violations.
    [INFO ANT-0001] Found 13 pin violations.

Those last iterations removed the violations by long detours around the channel between the south SRAMs, which sign-off 01 shows in the extracted timing.

Metal2 takes the cells' pin access under the TopMetal1 straps, where the via stacks from the Metal1 rails (5 um wide, every 3.78 um) leave Metal2 in short pieces, and it carries 53% of its derated capacity after global routing.
Narrower TopMetal1 straps, or a lower placement density near the channels between the SRAMs, are the changes to judge at global route before the next full route.
