Placement 07, tree 02 and route 02: memory pockets
==================================================

Run on commit 696ca22 by ``make route`` from a clean clone at 8 threads, with the placed report of ``flow/report.tcl`` run on its database by hand.
The RTL is that of commit 3ae13b2 and the netlist is the same as in placement 04.

Cause
-----

The routed setup misses of sign-off 01 sit on nets that the detailed router detoured at the mouths of the channels between the SRAMs (ECO 01).
``scripts/tile_density.py`` shows why the mouths are crowded.
The floorplan puts a 50% partial placement blockage over each channel (the pocket), and the global placer filled the pockets to between 13 and 36% of their area.
The detailed placer treats a partial blockage as a full one, so it moved every one of those cells out, into the rows just outside the pockets:

.. list-table::
   :header-rows: 1

   * - Database (placement 04)
     - Median tile utilization
     - Median signal pins per um2
     - 50 um tiles over 80%
   * - after global placement (``3_1_global``)
     - 0.48
     - 0.116
     - 0
   * - after detailed placement (``3_place``)
     - 0.49
     - 0.123
     - 21
   * - after the tree (``4_cts``)
     - 0.52
     - 0.125
     - 31

The worst tiles after the tree lie at x 800 to 1,100 um and y 900 to 1,000 um, and at y 200 to 250 um, with 85 to 104% utilization and up to 0.32 signal pins per um2.

Fix
---

``flow/global_place.tcl`` now removes the pocket blockages once the global placer has used them, so the cells stay where it put them.

Result
------

From ``build/scr/reports/3_place.summary.txt`` and the tile script on the placed database:

.. list-table::
   :header-rows: 1

   * - Run
     - Slow setup WNS (ns)
     - Slow setup TNS (ns)
     - Tiles over 80%
     - Cells
     - Cell area (um2)
   * - placement 04
     - -0.282
     - -9.8
     - 21
     - 57,422
     - 777,245
   * - placement 07
     - -0.045
     - -0.2
     - 2
     - 57,422
     - 777,245

The two tiles left over 80% hold the input and output port registers at the west and east edges (0.81 and 0.80).
Setup improved as well. The detailed placer's legalization now moves cells by 2.1 um on average and 48.4 um at most, where placement 04 moved them by 7.1 um on average and 293.0 um at most (``3_place`` logs).
Hold at placement is not judged, since the clocks are still ideal.

Tree and global route
---------------------

The same run went on through the tree stage (tree 02) and into routing (route 02).
From ``build/scr/reports/4_cts.summary.txt``::

    slow  setup wns   -0.303 ns  tns     -0.316 ns
    slow  hold  wns    0.044 ns  tns      0.000 ns
    fast  setup wns    1.567 ns  tns      0.000 ns
    fast  hold  wns    0.048 ns  tns      0.000 ns
    slow  clk           worst setup   -0.303 ns at u_corr.u_clock_gate.u_icg/GATE
    cells 59506, cell area 820114 um2

The tree stage inserted 21 buffers for setup and 252 hold buffers.
The one failing check is the clock gating check of the correlator's clock gate, whose enable arrives late against the gate's early clock, as the loop unit's did before repair in tree 01.
After the tree, 7 tiles are over 80% (31 in tree 01), the worst at 0.89.

Global routing, with the layer adjustments of route 01, again ended without overflow, on 13% less wire::

    Metal2          151839         82179           54.12%             0 /  0 /  0
    Metal3          286830        158068           55.11%             0 /  0 /  0
    Metal4          374058         52055           13.92%             0 /  0 /  0
    Metal5          467652         69677           14.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3580588 um

Route 01 had 4,135,377 um, with 21.7% of Metal4 and 22.1% of Metal5 in use.

Detailed routing
----------------

Two rounds of antenna repair at global route inserted 24 jumpers and 43 diodes, and fill went in before detailed routing, as in route 01.
The router then settled in 33 minutes, where route 01 took 3 hours 20 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
   * - Violations, route 01
     - 51,796
     - 24,334
     - 23,804
     - 2,969
     - 1,268
     - 854
     - 721
     - 364
   * - Violations, route 02
     - 46,028
     - 20,662
     - 19,580
     - 1,001
     - 52
     - 6
     - 2
     - 0

Iteration 3 took 13 minutes (28 in route 01), and no stubborn-tile iteration was needed.
The check after routing found 14 nets over an antenna ratio::

    [INFO ANT-0002] Found 14 net violations.
    [INFO ANT-0001] Found 16 pin violations.

The clean clone went on with ``make signoff`` from this database.
