Sign-off 05: release 1.0
========================

``make -j2 THREADS=8 signoff`` in a clean clone of commit d8c3107 with an empty ``build/``, which rebuilt every result from synthesis to GDS from committed files at that one commit (``-j2`` lets the latency check run beside the view checks; the stages themselves form one chain).
``signoff run signoff/scr.toml --record`` (version 1.6d) timed both modes at the slow, typical and fast corners and wrote ``runs/signoff.csv``.
The RTL is that of commit 3ae13b2.
The whole make took 1 h 52 min, beside other runs for part of the time; sign-off's DRC, with the kit's extra rules, took 21 min of it.

The run
-------

The synthesis, placement, tree and routed databases are byte for byte those of sign-off 04 (commit 499d98c), and the ECO database is byte for byte that of the trial run of the same ECO script on sign-off 04's routed database (runs/signoff-04.rst), whose views commit d8c3107 holds.
Its tree stage held the sinks of ``clk`` within 2.266 to 2.412 ns on estimated wires after 202 leaf buffers (runs/clock-01.rst), and needed 121 hold buffers.
The ECO stage::

    routed: slow setup -0.056 ns, hold -0.064 ns
    routed: fast setup 1.685 ns, hold -0.066 ns
    routed: 1 pins over their slew limit, 0 over their capacitance limit
    eco: 11 detoured nets, 2 drivers resized and 0 buffered on failing ones
    round 1 repaired: slow setup 0.111 ns, hold 0.141 ns
    round 1 repaired: fast setup 1.685 ns, hold 0.051 ns
    eco: round 1, 44 cells added, 784 nets routed again
    round 1 routed: slow setup 0.142 ns, hold 0.143 ns
    round 1 routed: fast setup 1.674 ns, hold 0.038 ns
    round 1 routed: 1 pins over their slew limit, 0 over their capacitance limit
    round 2 repaired: fast setup 1.674 ns, hold 0.052 ns
    eco: round 2, 4 cells added, 363 nets routed again
    round 2 routed: slow setup 0.140 ns, hold 0.143 ns
    round 2 routed: fast setup 1.674 ns, hold 0.052 ns
    round 2 routed: 0 pins over their slew limit, 0 over their capacitance limit

The first round added 37 hold buffers, the second 2 buffers for the SRAM address pin's slew and its driver's fanout and 2 hold buffers.
The ECO's last figures equal sign-off's to the picosecond.

The verdict
-----------

::

    SIGNOFF PASS scr: 29 passed; not applicable: lock, frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 03
     - Sign-off 05
   * - setup, slow corner, ``func``
     - +0.088 ns
     - +0.140 ns (``u_lane1.r2_q[0]_reg`` to ``u_lane1.r3_low_q[14]_reg``)
   * - hold, fast corner, ``func``
     - +0.013 ns
     - +0.052 ns (``le_wr_data[5]_reg`` to ``u_hist_ue.u_sram/A_DIN[5]``)
   * - setup and hold, ``shift``
     - +1.132 ns (slow), +0.049 ns (fast)
     - +1.179 ns (slow, the reset port's maximum delay), +0.054 ns (fast)
   * - worst SRAM input slew, slow corner
     - -
     - 0.549 ns against 0.595 ns (``u_hist_ue.u_sram/A_ADDR[3]``)
   * - opens, shorts, DRC markers, antennas, router markers
     - 0
     - 0
   * - static IR drop
     - 0.124% (1.49 mV)
     - 0.124% (1.48 mV)
   * - power on the workload run, typical corner
     - 56.0 mW (14.6 mW in the clocks)
     - 54.9 mW (13.6 mW in the clocks)
   * - cell area, placed cells
     - 831,033 um2, 60,356
     - 825,006 um2, 60,187
   * - wire length
     - 2.70 m
     - 2.70 m (Metal2 0.56, Metal3 0.73, Metal4 0.50, Metal5 0.91 m)
   * - clock skew, ``clk``, sign-off's figure; port skew, slow corner
     - 0.485 ns; 0.167 ns
     - 0.304 ns; 0.101 ns
   * - die area
     - 2,230,133 um2
     - 2,230,133 um2 (goal 2,229,000 to 2,231,300)

The worst path of each mode, corner and check is in runs/signoff-05-paths.txt.
Equivalence passed with its usual limits: outputs compared only with ``scan_en`` and ``scan_mode`` at 0, the scan outputs not compared, and 222 of 15,437 compare points resting on 20,000 random cycles.

Views and latency check
-----------------------

The hand-off views were written and checked by the make (``make views`` and ``check-views-refuses``), and the small ones are byte for byte those committed in ``views/`` at commit d8c3107, which ``[[rebuilt]]`` then held.
The LEF check passed; the Liberty models, in a top with the specification's budgets and the derates at 1, agreed with the flat block within 0.033 ns at the slow corner and 0.022 ns at the fast corner (tolerance 0.04 ns; with the derates they differ by up to 0.306 and 0.121 ns, reported only); the SDC views agreed with the constraints within 0.0046 ns (tolerance 0.005 ns); and each view's deliberate fault was refused.

The latency check (``make latency-check``, Icarus with the cells' specify blocks and SDF of the extracted parasitics, at 7.14 ns, inputs at their 4.64 ns budget and outputs sampled against the 3.2 ns budget) passed at both corners: 4,862 pairs (9,724 bins) each, every one 12 cycles, 5 status reads, no output-window and no timing-check failure, in 944 s at the slow corner and 942 s at the fast one, run beside the view checks.

After sign-off
--------------

``make signoff`` then ran the own checks on the same database (``make own-checks``), which all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 8 chains of the final netlist
     - 4,584 flops shifted in 1,320 cycles; fails on its deliberate fault
   * - four-state reset simulation
     - no control output unknown (1,287 core and 184 ring checks, 768 pairs out); fails on its deliberate fault
   * - clock insertion, skew and clock-path slew (extracted, no derates)
     - ``clk`` 1.967 to 2.271 ns at the slow corner (mean 2.072, skew 0.304 ns) and 0.803 to 0.950 ns at the fast corner (mean 0.846, skew 0.147 ns); ``clk_ring`` skew 0.200 and 0.082 ns; worst clock-path slew 0.281 ns at the slow corner; fails on its deliberate faults
   * - utilization
     - 55.8% placed, 57.7% final
   * - TopMetal2
     - nothing drawn, and fails on its deliberate fault

The ``clk`` skew stays above the 0.25 ns that closure aimed at (runs/clock-01.rst).

The release run
---------------

``signoff run signoff/scr.toml --release`` was run on the same build in the same clone, with its own output folder.

The first release run was started while the make was still in its latency check, before ``signoff run --record`` had written this run's ``runs/signoff.csv``, so it compared the figures with those committed from sign-off 03::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 9420, recorded as 9418 (within 0.02)
    SIGNOFF FAIL scr (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults

Every other check passed in it.
Run again once the make had finished, against the ``runs/signoff.csv`` that the make had written (committed with this record)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scr: 30 passed; not applicable: lock, frozen, levels, faults

What the release run leaves open, from its notes:

- ``lock``: the clone has no copy of the specification's locked limits beside it, so nothing was compared (the repository's ``signoff/scr.limits.toml`` is the locked file, compared in CI and in the working copy);
- DRC at the release bars does not run the kit's extra rules (a release of over 10,000 cells) and does not check density; the ``--record`` run ran the extra rules, and they passed;
- the SRAMs are black boxes to DRC and LVS (the kit's macros);
- equivalence compares the outputs with ``scan_en`` and ``scan_mode`` at 0, leaves the scan outputs out, and rests 222 of 15,437 compare points on 20,000 random cycles;
- the four surviving mutants (10, 17, 23, 104), which ``make formal`` proves equal to the design at the ports;
- power leaves out glitch power, and IR drop is static with ideal supplies at the TopMetal1 pins;
- ``rst_n`` and ``rst_ring_n`` are timed by their maximum delay alone, and the reset crossing is listed with its reason, not verified.
