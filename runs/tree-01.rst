Clock tree 01
=============

Run on commit 3ae13b2 from placement 04, ``make cts`` at 8 threads.
The tree stage builds both clocks with leaves of at most 8 sinks, a diameter of 60 um and repeaters every 100 um, sources the SDC again with the propagated clocks so that the port budgets follow the mean clock arrival, and repairs setup at the slow corner and hold at both corners with a margin of 0.05 ns.

The tree builder made 394 buffers for the 1,717 ungated registers of ``clk`` and one subtree below each clock gate (the correlator, the loop unit, the 15 table entries and the ring registers).
Before repair the worst path was the clock gating check of the loop unit's gate (-0.987 ns), whose enable arrives late against the gate's early clock.
Setup repair brought the slow corner to +0.002 ns with 28 buffers, 43 resized cells and 15 pin swaps, and hold repair then added 226 delay buffers.

From ``build/scr/reports/4_cts.summary.txt``::

    slow  setup wns   -0.134 ns  tns     -0.357 ns
    slow  hold  wns    0.074 ns  tns      0.000 ns
    fast  setup wns    1.589 ns  tns      0.000 ns
    fast  hold  wns    0.017 ns  tns      0.000 ns
    slow  clk           worst setup   -0.134 ns at u_loop.phase_base[14]_reg/D
    cells 59445, cell area 818949 um2

The own clock measurement (``scripts/clock_checks``, estimated parasitics) gave these insertion delays from the clock port to the register clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Worst slew (ns)
   * - ``clk``
     - slow
     - 1.317 to 1.863
     - 0.545
     - 0.072
   * - ``clk_ring``
     - slow
     - 0.829 to 0.918
     - 0.089
     - 0.072
   * - ``clk``
     - fast
     - 0.571 to 0.808
     - 0.237
     - 0.034
   * - ``clk_ring``
     - fast
     - 0.359 to 0.397
     - 0.037
     - 0.034

The skew of ``clk`` comes from the gated subtrees, whose registers sit one gate deeper than the ungated ones.
The hold buffers were repaired on estimated parasitics only, and the setup left at -0.134 ns (the loop unit's phase table term) is left to the ECO stage.
The tree went on to routing.
