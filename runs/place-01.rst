Placement 01: first full placement
==================================

Run on commit e053097 (``ROT_ITERATIONS`` = 12, rotator in five stages of 3, 3, 2, 2 and 2 iterations), ``make report`` at 8 threads.
The flow went through synthesis, scan replacement, floorplan, macros, pins, power grid, timing-driven global placement, chain stitching, repair and legalisation.
Timing is at the slow corner with scan flops, 5% derates, the specification's uncertainty, ideal clocks and placement-estimated wires.

Synthesis gave 49,016 cells without the ABC buffers (100,362 with them) and 4,103 scan flops.
The floorplan script sized the core from 695,082 um2 of cells and 385,067 um2 of SRAM at 52.1%, to 1,820.64 x 1,137.78 um (die 1,860.96 x 1,183.14 um).

From ``build/scr/reports/3_place.summary.txt``::

    slow  setup wns   -1.661 ns  tns    -76.655 ns
    slow  hold  wns   -0.319 ns  tns     -5.648 ns
    fast  setup wns    2.020 ns  tns      0.000 ns
    slow  clk           worst setup   -1.661 ns at u_lane0.rotate[2].y[19]_reg/D
    slow  memory_reads  worst setup    0.410 ns at u_corr.ue_rd_data[21]_reg/D
    cells 60938, cell area 795101 um2

Of 142 failing endpoints, 101 were in the lane rotators (worst -1.66 ns), 8 in the frame error count of the input unit (-1.20 ns) and 25 in the correlator's accumulators (-0.80 ns).

Diagnosis
---------

The worst path runs from ``u_lane0.turn[1].direction[0]_reg`` through three chained add and subtract iterations to ``u_lane0.rotate[2].y[19]_reg``.
It has about 45 cell levels and 8.24 ns of arrival, almost all of it cell delay, so placement cannot recover it.
The error count path goes through the slot-state update and a saturating add of up to 2 (about 36 levels).
The accumulators add a registered product to a 36- or 37-bit sum in one cycle.

Fix
---

The rotator was spread over six stages of two iterations each, and the latency became 12 cycles, equal to the specification's limit (review item DR-18).
The input unit's error count and the correlator's accumulators were restructured without changing any port behaviour.
The hold figures use ideal clocks and were not acted on.
