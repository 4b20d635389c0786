Sign-off 10: the repaired RTL
=============================

The development build of the repaired RTL, in the main checkout with an empty ``build/``: ``make -j2 THREADS=8 signoff`` of commit 2d69ebf's RTL with the flow of d6676e3 (Sklansky carry networks), stopped by a view check, then ``make views`` after the reference register of ``clk`` was named again (6301137), and ``make -j2 THREADS=8 signoff`` once more with those views committed, which redid the views' checks, the latency check and the whole of sign-off on the same final database.
Synthesis began at 04:34, the final database was written at 06:13, and the second make's sign-off ended at 07:15 with its own checks at 07:20.

The repairs
-----------

The gain update ``G1x - ((G1 * e_g) >>> (5 + kg))`` changes the gain by the fraction e_g / 2^(12 + kg), where an error of e octaves needs a factor of 2^-e, so near settling its loop gain is 1 / ln 2 = 1.44 at ``kg`` = 0.
A single loop still converges, but entry q+1 follows entry q, which moves in the same block, and the chain amplifies an alternating error by 1.44 / 0.56 = 2.6 at each boundary until the update drives a gain to its clamp.
The gain step is now scaled by 5/8, close to ln 2, which gives a loop gain of 0.90 at ``kg`` = 0 (``(5 * G1 * e_g) >>> (8 + kg)``, one sum of four shifted terms in the RTL).
In the model, 15 random gain steps at ``kg`` = 0 now lock, where the old update locked flags 0 to 4 and left entries 6 to 15 at 1,024 to 2 LSB.

Each domain's handshake logic took the other domain's reset through a reset synchronizer that cleared at once, so a reset reached the load enables of registers that it does not reset (``u_gate_pending`` and ``pending_valid`` in the core, ``u_gate_copy`` in the ring domain, and ``u_gate_status`` through ``status_ready_seen``) between their clock edges.
Each domain now sees the other's reset through ``scr_reset_seen``, a catch flop that the reset clears and two stages on its own clock, and its handshake state clears synchronously while it sees that reset.
The flag synchronizers have three stages, so a receiver sees the sender's reset no later than a flag change that the reset makes.
No zero-delay simulation can show the old hazard, so no bench case fails on the old RTL for it, and the reset cases pass on both.

Size and synthesis
------------------

The locked limits now give 31,000 cells, so the size check allows 46,500 logic cells, and release 1.1's netlist had 46,856.
The repaired RTL adds 384 cells (the four-term gain sum, the synchronous clears and the extra stages), 47,240 with the flow of release 1.1.
Synthesis variants were placed each in a build folder of its own at 3 or 4 threads (``make report``), and read at placement.

.. list-table::
   :header-rows: 1

   * - RTL, synthesis
     - Logic cells
     - ``clk`` worst setup at placement (ns)
   * - release 1.1, Kogge-Stone (flow of release 1.1)
     - 46,856
     - +0.028 (``u_lane0.r3_high_i[22]_reg``)
   * - release 1.1, Sklansky
     - 43,501
     - -0.109 (``u_lane1.r3_high_i[23]_reg``)
   * - release 1.1, ``dc2`` before ``dch`` in the ABC script
     - 43,891
     - -0.169 (``u_lane1.r3_high_q[23]_reg``)
   * - release 1.1, Sklansky and ``dc2``
     - 41,002
     - -1.114 (``u_lane0.r3_low_i[15]_reg``)
   * - release 1.1, clock gates from four flops; without Booth; ABC area multiplier 0.9
     - 47,099; 47,684; 51,605
     - not placed
   * - repaired, Kogge-Stone
     - 47,240
     - not placed
   * - repaired, Kogge-Stone in the lanes and Sklansky elsewhere
     - 45,620
     - -0.291 (``u_lane0.r3_high_i[23]_reg``), -0.445 after the tree's first repair, stopped
   * - repaired, Sklansky (the flow now)
     - 43,752
     - -0.133 (``u_table.g_entry[14].gain[18]_reg``)

The lanes' multiplier paths moved by up to 0.3 ns between variants that left the lanes' own adders alone, so placement's figure follows the mapping of the whole netlist more than that of the adders on the path.
Sklansky trees gave the fewest cells without losing the closure, and the flow takes them.

The build
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ns)
     - Fast hold (ns)
     - Note
   * - placement
     - -0.133
     - -0.116
     - TNS -4.80 ns, 52,300 cells
   * - tree, before repair
     - -0.940
     - -
     - the correlator's gate enable against its early clock, 507 endpoints
   * - tree
     - +0.032
     - -
     - 576 early-sink buffers on ``clk``, sinks at 2.312 to 2.478 ns
   * - routed
     - -0.009
     - -0.040
     - no overflow, 0 DRC after the router's iterations
   * - ECO rounds 1 to 3
     - +0.100, +0.103, +0.102
     - +0.050, +0.051, +0.050
     - 45, 4 and 2 cells added; one delay cell at ``u_hist_lo.u_sram/A_DIN[6]`` in round 2
   * - final
     - +0.102
     - +0.050
     - power estimate 46.556 mW, final database ``5351925165a592eb``

The first make stopped at the SDC view check of the fast corner: with ``u_lane0.r10_i[10]_reg`` as the reference register of ``clk``, 309 port budgets lay up to 9 ps from the constraints' own timing (tolerance 5 ps), since the new tree put that register off the mean arrival.
The constraints take ``u_table.g_entry[11].slope[18]_reg`` in this build, 0.4 ps from the mean at both corners, and the views now name it.
For ``clk_ring`` the constraints' register, ``u_ring.segment[47]_reg``, gave 5.0 ps at the slow corner, and ``u_ring.status_copy[12]_reg`` stays, within 3.3 ps at both corners.

The verdict
-----------

The second make's sign-off, on the views committed at 6301137::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  crossings    8 of 8 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 143 s
    PASS  gatesim      24 of 24 items passed, 156 s
    PASS  power        4 of 4 items passed, 192 s
    PASS  drc          3 of 3 items passed, 1140 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS scr: 30 passed; not applicable: frozen, levels, faults, record

The size check counts 43,752 logic cells against at most 46,500, with 31,000 planned, and the goals 46.517 mW against 49.2 mW.
Setup is met by +0.102 ns at the slow corner (``u_loop.slope_step[1]_reg`` to ``u_table.g_entry[7].slope[5]_reg``) and hold by +0.050 ns at the fast corner (``u_table.comp_phase[14]_reg`` to ``u_loop.phase_total[12]_reg``), static IR drop is 0.117% (1.40 mV), and the clock pin slew is 149.3 ps against 150 ps at the typical corner (``u_loop.pair_ok_reg``).
The worst paths are in runs/signoff-10-paths.txt.
The latency check passed at both corners (4,862 pairs, 12 cycles each), and the own checks passed 7 of 7, all eight chains shifted through (4,595 scan flops).

This make ran in the development checkout, whose stages were built before the commits of the folded bench case, the formal proofs and the views, which no stage reads (the workload activity was simulated again for the new bench list and came out the same), so it is no release run, and its ``runs/signoff.csv`` was not committed.
