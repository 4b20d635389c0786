Sign-off 06: release 1.0.1
==========================

``make -j2 THREADS=8 signoff`` in a clean clone of commit 28156c5 with an empty ``build/``, at a path that has the specification's locked limits beside it, which rebuilt every result from synthesis to GDS from committed files at that one commit.
``signoff run signoff/scr.toml --record`` (version 1.6d) timed both modes at the slow, typical and fast corners and wrote ``runs/signoff.csv``.
The RTL is that of commit 3ae13b2.
The whole make took 1 h 50 min, beside a second clean build for part of the time, and it exited with status 0; sign-off's DRC, with the kit's extra rules, took 20 min of it.

The machine (``build/scr/reports/machine.txt``)::

    cpu: AMD EPYC, family 25 model 1, 15 cores, features fma avx2
    memory: 47 GiB
    system: Debian GNU/Linux 13 (trixie), glibc 2.41
    openroad: 26Q2 
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    klayout: KLayout 0.30.8
    threads: 8, glibc tunables: none

The run
-------

Its stage digests equal those of the development build that wrote the committed views, stage by stage and step by step, and so do those of a second clean build of the same commit under other conditions (runs/repeat-01.rst).

.. list-table:: Stage digests (views/scr.digests.tsv, written by scripts/stage_digests)
   :header-rows: 1

   * - Stage or step
     - SHA-256 (first 16)
     - Cells
     - Cell area (um2)
     - Fill
     - Nets
     - Vias
     - Metal2 to Metal5 wire (m)
   * - ``1_synth``
     - ``1a08d695d006c9ad``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``1_scan``
     - ``a7de5ac1d0dc3546``
     - 48,762
     - 708,931.4
     - 0
     - 48,977
     - -
     - -
   * - ``2_1_floorplan``
     - ``907fad7ff8da4cd4``
     - 48,762
     - 708,931.4
     - 0
     - 48,977
     - -
     - -
   * - ``2_2_macros``
     - ``3f7efaab34fccecb``
     - 48,762
     - 708,931.4
     - 0
     - 48,977
     - -
     - -
   * - ``2_3_pins``
     - ``691d9d576732630c``
     - 48,762
     - 708,931.4
     - 0
     - 48,977
     - -
     - -
   * - ``2_4_grid``
     - ``a6392cbcf616a4d9``
     - 48,762
     - 708,931.4
     - 0
     - 48,979
     - -
     - -
   * - ``3_1_global``
     - ``9dc2444a61c8dd6f``
     - 57,766
     - 779,850.9
     - 0
     - 57,983
     - -
     - -
   * - ``3_2_clone``
     - ``c7432dbd1021b4c4``
     - 57,593
     - 779,019.9
     - 0
     - 57,810
     - -
     - -
   * - ``3_3_chains``
     - ``977bf1041bf65d14``
     - 57,749
     - 780,152.1
     - 0
     - 57,966
     - -
     - -
   * - ``3_place``
     - ``4ed6d75a7bbd1267``
     - 58,038
     - 785,647.9
     - 0
     - 58,255
     - -
     - -
   * - ``4_cts``
     - ``e62acdde6cf8e5ad``
     - 59,904
     - 822,411.3
     - 0
     - 59,748
     - -
     - -
   * - ``5_route.global_route``
     - ``69f8f04e240f2e4e``
     - 59,904
     - 822,411.3
     - 0
     - 59,748
     - -
     - -
   * - ``5_route.antennas``
     - ``b1994c583f6055b2``
     - 59,975
     - 822,797.7
     - 0
     - 59,748
     - -
     - -
   * - ``5_route.fill``
     - ``faabb6dcd58ae6ce``
     - 59,975
     - 822,797.7
     - 89,882
     - 59,748
     - -
     - -
   * - ``5_route``
     - ``abca38c2ea501e71``
     - 59,975
     - 822,797.7
     - 89,882
     - 59,748
     - 430,077
     - 0.570, 0.714, 0.509, 0.935
   * - ``5_1_eco.routed``
     - ``abca38c2ea501e71``
     - 59,975
     - 822,797.7
     - 89,882
     - 59,748
     - 430,077
     - 0.570, 0.714, 0.509, 0.935
   * - ``5_1_eco.round1``
     - ``ee573bf867dcd9f7``
     - 60,033
     - 823,401.9
     - 0
     - 59,782
     - 429,571
     - 0.581, 0.739, 0.499, 0.912
   * - ``5_1_eco.round2``
     - ``1ad81518a8f97902``
     - 60,046
     - 823,509.0
     - 0
     - 59,787
     - 429,526
     - 0.582, 0.743, 0.499, 0.908
   * - ``5_1_eco``
     - ``0944d23a090a07cc``
     - 60,046
     - 823,509.0
     - 89,833
     - 59,787
     - 429,526
     - 0.582, 0.743, 0.499, 0.908
   * - ``6_final``
     - ``0944d23a090a07cc``
     - 60,046
     - 823,509.0
     - 89,833
     - 59,787
     - 429,526
     - 0.582, 0.743, 0.499, 0.908
   * - ``6_final.spef_slow``
     - ``c8870fc9be0f81d4``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``6_final.spef_typ``
     - ``17eea00c3fc063d6``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``6_final.spef_fast``
     - ``49ddbf5b13b7f569``
     - -
     - -
     - -
     - -
     - -
     - -

Detailed placement flipped 18,568 cells by the flow's own pass (32,983 um of net extent saved), and the tree stage 19,207 (35,921 um).
The tree stage held the sinks of ``clk`` within 2.257 to 2.407 ns on estimated wires after 55 leaf buffers, and needed 121 hold buffers.
The ECO stage::

    routed: slow setup 0.008 ns, hold -0.004 ns
    routed: fast setup 1.674 ns, hold -0.054 ns
    routed: 1 pins over their slew limit, 0 over their capacitance limit
    eco: 0 buffers on the clock pins of the gates
    eco: 11 detoured nets, 0 drivers resized and 0 buffered on failing ones
    eco: 0 pairs of cuts at the minimum spacing, on 0 cells
    round 1 repaired: slow setup 0.107 ns, hold 0.145 ns
    round 1 repaired: fast setup 1.674 ns, hold 0.050 ns
    round 1 repaired: 0 pins over their slew limit, 0 over their capacitance limit
    eco: round 1, 34 cells added, 647 nets routed again
    round 1 routed: slow setup 0.111 ns, hold 0.110 ns
    round 1 routed: fast setup 1.673 ns, hold 0.041 ns
    round 1 routed: 1 pins over their slew limit, 0 over their capacitance limit
    eco: 0 pairs of cuts at the minimum spacing, on 0 cells
    round 2 repaired: slow setup 0.111 ns, hold 0.147 ns
    round 2 repaired: fast setup 1.673 ns, hold 0.052 ns
    round 2 repaired: 0 pins over their slew limit, 0 over their capacitance limit
    eco: round 2, 5 cells added, 389 nets routed again
    round 2 routed: slow setup 0.110 ns, hold 0.148 ns
    round 2 routed: fast setup 1.673 ns, hold 0.050 ns
    round 2 routed: 0 pins over their slew limit, 0 over their capacitance limit
    eco: 0 pairs of cuts at the minimum spacing, on 0 cells

The first round added 34 cells, the second 5.

The verdict
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    SIGNOFF PASS scr: 30 passed; not applicable: frozen, levels, faults, record

``lock`` ran this time, since the clone had the specification's locked limits beside it, and passed.
``[[rebuilt]]`` held seven files equal: the LEF, both Liberty views, both SDC views, the manifest and the stage digests; the check holds the Liberty views within 1% and the rest byte for byte, and the manifest's hashes show that the Liberty views were byte for byte equal too.
Before sign-off the make compared the stage digests with the committed record and printed ``stage digests: every stage and step equal to views/scr.digests.tsv``.
Every figure of sign-off's report equals that of the development build's sign-off except the time of the RTL simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 05 (release 1.0)
     - Sign-off 06 (release 1.0.1)
   * - setup, slow corner, ``func``
     - +0.140 ns
     - +0.110 ns (``u_loop.gain_error[1]_reg`` to ``u_loop.gain_low[20]_reg``)
   * - hold, fast corner, ``func``
     - +0.052 ns
     - +0.050 ns (``le_wr_data[3]_reg`` to ``u_hist_le.u_sram/A_DIN[3]``)
   * - setup and hold, ``shift``
     - +1.179 ns (slow), +0.054 ns (fast)
     - +1.365 ns (slow), +0.055 ns (fast)
   * - worst SRAM input slew, slow corner
     - 0.549 ns against 0.595 ns
     - 0.549 ns against 0.595 ns (``u_hist_ue.u_sram/A_ADDR[3]``)
   * - opens, shorts, DRC markers, antennas, router markers
     - 0
     - 0
   * - static IR drop
     - 0.124% (1.48 mV)
     - 0.103% (1.23 mV)
   * - power on the workload run, typical corner
     - 54.9 mW (13.6 mW in the clocks)
     - 54.7 mW (13.4 mW in the clocks)
   * - cell area, placed cells
     - 825,006 um2, 60,187
     - 823,509 um2, 60,046
   * - clock skew, ``clk``, sign-off's figure; port skew, slow corner
     - 0.304 ns; 0.101 ns
     - 0.222 ns; 0.107 ns (``clk_ring``; 0.064 ns for ``clk``)
   * - die area
     - 2,230,133 um2
     - 2,230,133 um2 (goal 2,229,000 to 2,231,300)

The worst path of each mode, corner and check is in runs/signoff-06-paths.txt.
Equivalence passed with its usual limits: outputs compared only with ``scan_en`` and ``scan_mode`` at 0, the scan outputs not compared, and 224 of 15,437 compare points resting on 20,000 random cycles (222 in sign-off 05).

Views and latency check
-----------------------

The hand-off views were written and checked by the make (``make views`` and ``check-views-refuses``).
The LEF, the Liberty and SDC views, the manifest ``scr.sha256`` and the stage digests are byte for byte those committed in ``views/`` at commit 28156c5, which ``[[rebuilt]]`` then held.
The LEF check passed; the Liberty models, in a top with the specification's budgets and the derates at 1, agreed with the flat block within 0.033 ns at the slow corner and 0.022 ns at the fast corner (tolerance 0.04 ns; with the derates they differ by up to 0.309 and 0.120 ns, reported only); the SDC views, which name ``le_rd_addr[0]_reg`` and ``u_ring.segment[26]_reg`` as their reference registers, agreed with the constraints within 0.0044 ns (tolerance 0.005 ns); and each view's deliberate fault was refused, the new ones included (a view whose stamp names another database, and a digest record altered at ``3_1_global``).

The latency check passed at both corners: 4,862 pairs (9,724 bins) each, every one 12 cycles, 5 status reads, no output-window and no timing-check failure.

After sign-off
--------------

``make signoff`` then ran the own checks on the same database, which all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 8 chains of the final netlist
     - 4,584 flops shifted in 1,320 cycles; fails on its deliberate fault
   * - four-state reset simulation
     - no control output unknown (1,287 core and 184 ring checks, 768 pairs out); fails on its deliberate fault
   * - clock insertion, skew and clock-path slew (extracted, no derates)
     - ``clk`` 1.968 to 2.190 ns at the slow corner (mean 2.050, skew 0.222 ns) and 0.802 to 0.909 ns at the fast corner (mean 0.837, skew 0.107 ns); ``clk_ring`` skew 0.218 and 0.086 ns; worst clock-path slew 0.272 ns at the slow corner; fails on its deliberate faults
   * - utilization
     - 55.8% placed, 57.6% final
   * - TopMetal2
     - nothing drawn, and fails on its deliberate fault

The release run
---------------

``signoff run signoff/scr.toml --release --out build/signoff-release`` was run once, on the same build in the same clone, after ``make signoff`` had written ``runs/signoff.csv`` (committed with this record)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  drc          3 of 3 items passed, 429 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scr: 31 passed; not applicable: frozen, levels, faults

What the release run leaves open, from its notes:

- DRC at the release bars does not run the kit's extra rules (a release of over 10,000 cells) and does not check density; the ``--record`` run ran the extra rules, and they passed;
- the SRAMs are black boxes to DRC and LVS (the kit's macros);
- equivalence compares the outputs with ``scan_en`` and ``scan_mode`` at 0, leaves the scan outputs out, and rests 224 of 15,437 compare points on 20,000 random cycles;
- the four surviving mutants (10, 17, 23, 104), which ``make formal`` proves equal to the design at the ports;
- power leaves out glitch power, and IR drop is static with ideal supplies at the TopMetal1 pins;
- ``rst_n`` and ``rst_ring_n`` are timed by their maximum delay alone, and the reset crossing is listed with its reason, not verified.
