Placement 03 and 04: correlator and loop unit
=============================================

Both runs are ``make report`` at 8 threads with the set-up of placement 01.
Placement 03 ran on commit 0b71944 with the correlator change of commit 3ae13b2 in the working tree, and placement 04 on commit 3ae13b2 itself.
The correlator now holds its factors as booth digits and adds each running sum as one more row of its product tree, which took the accumulators off the list of failing paths.

Placement 03 failed on the loop unit's table write, from ``build/scr/reports/3_place.summary.txt``::

    slow  setup wns   -1.803 ns  tns   -490.834 ns
    slow  clk           worst setup   -1.803 ns at u_table.g_entry[13].slope[6]_reg/D

Diagnosis
---------

The worst path starts at ``ctrl_ks[0]_reg``, shifts the slope error by the shift gain, subtracts it from the stored slope, saturates and fans out to the 23-bit slope of all 16 table entries.
It has 45 cell levels and 8.31 ns of arrival, of which 1.6 ns is the buffer tree to the 16 entries, which the placer spread over about 1,400 um.
509 endpoints in the table failed, and 18 in the loop unit's slope error (-1.27 ns, an 18-bit three-input add and a clamp).

Fix
---

The loop unit now registers the shifted errors one cycle ahead of the write, from the shift gains that will be in force in the write cycle (the ring unit's next values), so the write cycle still uses its own gains as the specification requires.
The table terms of the phase and slope errors are registered after the table copy, and the totals take one more cycle.
The vectoring ends about 20 cycles before the write cycle, so these registers change no port behaviour.
The bench passed on both versions.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow setup WNS (ns)
     - Slow setup TNS (ns)
     - Failing endpoints
     - Cells
     - Cell area (um2)
   * - placement 03
     - -1.803
     - -490.8
     - 527
     - 56,984
     - 768,836
   * - placement 04
     - -0.282
     - -9.8
     - 122
     - 57,422
     - 777,245

In placement 04 the table write (-0.28 ns, 113 endpoints), the loop unit (-0.04 ns) and both lanes (-0.04 and -0.03 ns) were left, within the specification's margin for a placed design.
Hold at placement was not judged, since the clocks are still ideal.
