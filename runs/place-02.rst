Placement 02: rotator in six stages
===================================

Run on commit be95b9d (``ROT_ITERATIONS`` = 12, six rotator stages of two iterations, latency 12), ``make report`` at 8 threads.
The flow and the timing set-up are those of placement 01.

From ``build/scr/reports/3_place.summary.txt``::

    slow  setup wns   -1.053 ns  tns    -20.6 ns
    slow  clk           worst setup   -1.053 ns at u_lane0.rotate[1] ...
    cells 57146, cell area 757824 um2

The rotator stages of lane 1 came within 0.04 ns, and those of lane 0 missed by up to 1.05 ns.
The frame error count of the input unit missed by 0.60 ns and one table entry by 0.08 ns.

Diagnosis
---------

The two lanes have the same logic, so the difference between them came from placement.
Synthesis merges equal pipeline registers across the two lanes, and some of lane 0's stage inputs are driven from lane 1's side of the core.
The error count path still went through the slot-state update.

Fix
---

The input unit's slot and error-count logic was rebuilt for the core clock in commit de29a75 (equivalence proved with SBY, abc pdr).
The lane placement was left alone and judged again after the correlator change (placement 03).

Only the summary and the worst paths were kept from this run, so its hold figure is not recorded.
