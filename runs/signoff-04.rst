Sign-off 04: the new clock tree
===============================

``make THREADS=8 signoff`` in a clean clone of commit 499d98c with an empty ``build/``, which adds the clock tree of runs/clock-01.rst to commit c706e12 (the flow of sign-off 03).
``signoff run signoff/scr.toml --record`` (version 1.6d).

A clean clone of commit c706e12 made alongside it (the flow of sign-off 03) was stopped in sign-off's DRC; up to there it passed every check but ``rebuilt`` (its setup +0.102 ns at the slow corner and hold +0.010 ns at the fast corner, against sign-off 03's +0.088 and +0.013 ns, since its detailed placement came out with 16 um less wire than sign-off 03's from identical inputs).

The verdict
-----------

::

    SIGNOFF FAIL scr (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: lock, frozen, levels, faults, record

- ``electrical``: ``u_hist_lo.u_sram/B_ADDR[7]`` has 0.652 ns of slew at the slow corner against the SRAM's 0.595 ns, in both modes.
  The net was 0.024 pF of wire after routing (0.326 ns); the ECO stage's repair of another address pin (``B_ADDR[3]``, 0.65 ns) moved cells beside it, the net was routed again, came back three times as long (0.064 pF) on its ``sg13g2_buf_1`` driver, and the ECO stage stopped after that round because it looked only at slack.
  Since commit d8c3107 (below) the ECO stage repeats while any pin is over its slew or capacitance limit.
- ``rebuilt``: the committed Liberty and SDC views were those of sign-off 03; with the new tree the port arcs and the budgets' reference register differ (the LEF is equal).
  Commit 3471f38 committed this run's views, and commit d8c3107 the Liberty views of the ECO run below (its LEF and SDC views equal this run's).

Everything else passed, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 03
     - Sign-off 04
   * - setup, slow corner, ``func``
     - +0.088 ns
     - +0.142 ns
   * - hold, fast corner, ``func``
     - +0.013 ns
     - +0.038 ns
   * - ``clk`` skew, slow and fast corners (own check)
     - 0.492 ns, 0.195 ns
     - 0.304 ns, 0.147 ns
   * - ``clk`` mean insertion, slow corner (own check)
     - 2.585 ns
     - 2.072 ns
   * - power on the workload run, typical corner
     - 56.0 mW (14.6 mW in the clocks)
     - 54.9 mW (13.6 mW in the clocks)
   * - cell area, placed cells
     - 831,033 um2, 60,356
     - 824,924 um2, 60,178
   * - static IR drop
     - 0.124%
     - 0.124%

The latency check passed at both corners (4,862 pairs, every one 12 cycles, no output-window or timing-check failure), the views passed their checks (Liberty within 0.034 ns of the flat block at the slow corner and 0.022 ns at the fast corner, tolerance 0.04 ns), and the own checks passed.

The ECO stage with the new loop condition was run on this run's routed database (same script as commit d8c3107, at 8 threads): its first round equals this run's to the picosecond, and a second round repaired the address pin (4 cells, 363 nets routed again) and ended at setup +0.140 ns (slow) and hold +0.052 ns (fast) with no pin over a limit.
A clean clone of commit 3471f38 reproduced this run's placement, tree and routed databases byte for byte before it was stopped.
