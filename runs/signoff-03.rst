Sign-off 03: closure
====================

``make THREADS=8 signoff`` in a clean clone with an empty ``build/``, which rebuilt every result from synthesis to GDS there from committed files.
The clone was made at commit 1fbec6f.
Before make reached the ECO stage it was moved to commit 55bbb20, which changes ``flow/eco.tcl`` and adds the latency check, and before ``signoff run`` began to commit adb8b3f, which adds the bench vectors, the proofs and a specification sentence.
No stage before the ECO reads a file that those commits change, so by the content stamps every stage result is that of commit adb8b3f; the run is nonetheless not one make at one commit.
The RTL is that of commit 3ae13b2.
``signoff run signoff/scr.toml --record`` (version 1.6d) timed both modes at the slow, typical and fast corners and wrote ``runs/signoff.csv``.
The whole make took 2 h 0 min, of which detailed routing 34 min, the ECO stage 23 min and sign-off 24 min (its DRC 23 min).

The run
-------

Route 04 (runs/closure-01.rst) met setup on its extracted wires before any repair, and the ECO stage closed hold in one round::

    routed: slow setup 0.009 ns, hold -0.013 ns
    routed: fast setup 1.658 ns, hold -0.064 ns
    eco: 0 buffers on the clock pins of the gates
    eco: 4 detoured nets, 0 drivers resized and 0 buffered on failing ones
    repair: 0 rebuffer cells in chains removed
    [INFO RSZ-0032] Inserted 52 hold buffers.
    round 1 repaired: slow setup 0.103 ns, hold 0.171 ns
    round 1 repaired: fast setup 1.658 ns, hold 0.051 ns
    eco: round 1, 61 cells added, 509 nets routed again
    round 1 routed: slow setup 0.088 ns, hold 0.120 ns
    round 1 routed: fast setup 1.665 ns, hold 0.013 ns

The ECO's figures after its round equal sign-off's to the picosecond (setup +0.088 ns at the slow corner, hold +0.013 ns at the fast corner), since both now extract and scale the parasitics alike.

The verdict
-----------

::

    SIGNOFF PASS scr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 02
     - Sign-off 03
   * - setup, slow corner, ``func``
     - -0.314 ns (60 endpoints)
     - +0.088 ns
   * - hold, fast corner, ``func``
     - -0.048 ns (3 SRAM data inputs)
     - +0.013 ns
   * - setup and hold, ``shift``
     - +2.318 ns, +0.038 ns
     - +1.132 ns (slow), +0.049 ns (fast)
   * - SRAM outputs over 64 fF
     - 2
     - 0
   * - opens, shorts, DRC markers, antennas, router markers
     - 5 opens, otherwise 0
     - 0
   * - static IR drop
     - 0.134% (1.61 mV)
     - 0.124% (1.49 mV)
   * - power on the workload run, typical corner
     - 55.8 mW
     - 56.0 mW (14.6 mW in the clocks)
   * - cell area
     - 822,240 um2
     - 831,033 um2
   * - placed cells
     - -
     - 60,356
   * - wire length
     - 2.71 m
     - 2.70 m (Metal2 0.56, Metal3 0.73, Metal4 0.50, Metal5 0.91 m)
   * - clock skew, ``clk``, sign-off's figure
     - -
     - 0.485 ns (port skew 0.167 ns)
   * - die area
     - 2,230,133 um2
     - 2,230,133 um2 (goal 2,229,000 to 2,231,300)

The worst path of each mode, corner and check is in runs/signoff-03-paths.txt.
The worst setup path at the slow corner now ends at ``u_loop.gain_low[20]_reg`` and the worst hold path at the fast corner at an SRAM input.
Equivalence passed with its usual limits: outputs compared only with ``scan_en`` and ``scan_mode`` at 0, the scan outputs not compared, and 225 of 15,437 compare points resting on 20,000 random cycles.

After sign-off
--------------

``make signoff`` then ran the own checks on the same database (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 8 chains of the final netlist
     - passes, and fails on its deliberate fault
   * - four-state reset simulation
     - passes, and fails on its deliberate fault
   * - clock insertion, skew and clock-path slew (extracted, no derates)
     - ``clk`` 2.332 to 2.824 ns at the slow corner (skew 0.492 ns) and 0.974 to 1.169 ns at the fast corner (skew 0.195 ns); ``clk_ring`` skew 0.180 and 0.069 ns; worst clock-path slew 0.232 ns at the slow corner
   * - utilization
     - 55.8% placed, 57.9% final
   * - TopMetal2
     - nothing drawn, and fails on its deliberate fault

The latency check (``scripts/latency_check``) was not part of this make, since the clone's make had read the Makefile of commit 1fbec6f; it was run by hand in the clone at commit adb8b3f on the same database at 4 threads and passed at both corners: 4,862 pairs (9,724 bins) checked at each, every one 12 cycles, with no output-window or timing-check failure (19 min).
The hand-off views were written and checked by the make (``make views`` and ``check-views-refuses``): the LEF check passed, the Liberty models agreed with the flat block within 0.024 ns at the slow corner and 0.018 ns at the fast corner with derates at 1 (tolerance 0.04 ns), and the SDC views within 0.0031 ns (tolerance 0.005 ns).

What is left
------------

The ``clk`` skew of 0.49 ns at the slow corner is above the 0.25 ns that closure aimed at.
Balancing the gated branches brought the correlator's and the loop unit's registers to the mean, but the ungated tree alone spreads over about 0.3 ns, and that was not worked on.
