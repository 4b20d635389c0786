Malachite-SCR runs
==================

Every run is on the full design at the specification's clock, at the slow corner for setup (1.08 V, 125 C) with 5% derates, the specification's uncertainty and scan flops in.
Hold is at the fast corner (1.32 V, -40 C) and is not judged before the clock tree, since the clocks are ideal until then.
Area is the standard-cell area without the SRAMs.
Power is sign-off's figure for the workload run at the typical corner, or the flow's estimate where the row says so.
A dash marks a figure that the run does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Power (mW)
     - Record
   * - placement 01
     - e053097
     - placement
     - -1.661
     - -76.7
     - -
     - -
     - -
     - 795,101
     - -
     - place-01
   * - placement 02
     - be95b9d
     - placement
     - -1.053
     - -20.6
     - -
     - -
     - -
     - 757,824
     - -
     - place-02
   * - placement 03
     - 0b71944 and the correlator change
     - placement
     - -1.803
     - -490.8
     - -
     - -
     - -
     - 768,836
     - -
     - place-03
   * - placement 04
     - 3ae13b2
     - placement
     - -0.282
     - -9.8
     - -
     - -
     - -
     - 777,245
     - -
     - place-03
   * - placement 05
     - 3ae13b2 and loop adders
     - placement
     - -1.364
     - -18.5
     - -
     - -
     - -
     - 778,243
     - -
     - place-05
   * - placement 06
     - 3ae13b2 and loop and lane adders
     - placement
     - -1.026
     - -34.4
     - -
     - -
     - -
     - 827,588
     - -
     - place-05
   * - tree 01
     - 3ae13b2
     - clock tree
     - -0.134
     - -0.4
     - 0.017
     - -
     - -
     - 818,949
     - -
     - tree-01
   * - route 01
     - 3ae13b2
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
     - route-01
   * - sign-off 01
     - 3ae13b2, flow dbd0162
     - whole sign-off, no ECO
     - -14.192
     - -819.9
     - -0.069
     - 0
     - 0
     - 819,613
     - 56.8
     - signoff-01
   * - ECO 01
     - ce729a7, on route 01
     - ECO, stopped in detailed routing
     - -6.290 (before routing, changed nets on wire-load models)
     - -
     - 0.050 (fast, same)
     - 0
     - 53,328 (router, iteration 0)
     - -
     - -
     - eco-01
   * - placement 07
     - 696ca22
     - placement
     - -0.045
     - -0.2
     - -
     - -
     - -
     - 777,245
     - -
     - place-07
   * - tree 02
     - 696ca22
     - clock tree
     - -0.303
     - -0.3
     - 0.048
     - -
     - -
     - 820,114
     - -
     - place-07
   * - route 02
     - 696ca22
     - detailed route
     - -0.125 (extracted, before the ECO)
     - -
     - -0.061 (fast, same)
     - 0
     - 0
     - -
     - -
     - place-07
   * - sign-off 02
     - 696ca22, ECO of d48ebe2
     - whole sign-off, with ECO
     - -0.314
     - -4.8
     - -0.048
     - 0
     - 0
     - 822,240
     - -
     - signoff-02
   * - route 03
     - 11ef421
     - ECO, stopped in its third round
     - -0.197 (extracted, before the ECO); -0.094 after two rounds
     - -0.63
     - -0.072 (fast, before the ECO); +0.050 after two rounds
     - 0
     - 0
     - -
     - -
     - closure-01
   * - route 04
     - 1fbec6f
     - detailed route
     - +0.009 (extracted, before the ECO)
     - 0
     - -0.064 (fast, same)
     - 0
     - 0
     - -
     - -
     - closure-01
   * - sign-off 03
     - 1fbec6f, ECO of 55bbb20, sign-off at adb8b3f
     - whole sign-off, with ECO: SIGNOFF PASS
     - +0.088
     - 0
     - +0.013
     - 0
     - 0
     - 831,033
     - 56.0
     - signoff-03
   * - synthesis 01
     - 4d8ca98 and variants of the synthesis script
     - placement
     - -0.046 (best variant; -0.045 before)
     - -0.22
     - -
     - -
     - -
     - -
     - -
     - synth-01
   * - sign-off 04
     - 499d98c
     - whole sign-off, with ECO: SIGNOFF FAIL (one SRAM pin's slew; views of sign-off 03)
     - -0.056 (extracted, before the ECO); +0.142 after one round
     - 0
     - -0.066 (fast, before the ECO); +0.038 after one round
     - 0
     - 0
     - 824,924
     - 54.9
     - signoff-04, clock-01
   * - sign-off 05 (release 1.0)
     - d8c3107
     - whole sign-off, with ECO: SIGNOFF PASS, and SIGNOFF PASS with --release
     - -0.056 (extracted, before the ECO); +0.140 after two rounds
     - 0
     - -0.066 (fast, before the ECO); +0.052 after two rounds
     - 0
     - 0
     - 825,006
     - 54.9
     - signoff-05
   * - repeat 01
     - d8c3107, 968b7f3
     - route stage of release 1.0 from its tree database, placement stages and whole builds under other conditions
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - repeat-01
   * - sign-off 06 (release 1.0.1)
     - 28156c5
     - whole sign-off, with ECO: SIGNOFF PASS, and SIGNOFF PASS with --release
     - +0.008 (extracted, before the ECO); +0.110 after two rounds
     - 0
     - -0.054 (fast, before the ECO); +0.050 after two rounds
     - 0
     - 0
     - 823,509
     - 54.7
     - signoff-06, repeat-01
   * - power 01, release 1.1 flow, first build
     - 3eaeb88 (flow), development clone
     - whole sign-off without the locked limits beside it: SIGNOFF FAIL on ``electrical`` (two clock nets with 16 loads) and ``record``
     - -0.063 (extracted, before the ECO); +0.012 after two rounds
     - -
     - -0.038 (fast, before the ECO); +0.022 after two rounds
     - 0
     - 0
     - 809,094
     - 46.87
     - power-01
   * - views 02, release 1.1 flow with split clock nets
     - 6f53b75
     - clean build to the final database and views; the fast Liberty model missed its check until written with every derate at 1; a sign-off run without ``--record`` then passed every check but ``record``
     - +0.009 (extracted, before the ECO); +0.109 after two rounds
     - 0
     - -0.037 (fast, before the ECO); +0.047 after two rounds
     - 0
     - 0
     - 808,905
     - 46.89
     - views-02, signoff-07
   * - latency 02, views of the 6f53b75 build
     - 3389b83
     - clean build to the views, every stage equal to the 6f53b75 build; the latency check failed on an unknown gated clock, and sign-off did not run
     - +0.009 (extracted, before the ECO); +0.109 after two rounds (flow)
     - -
     - -0.037 (fast, before the ECO); +0.053 after two rounds (flow)
     - 0
     - 0
     - 808,905
     - 46.94 (estimate)
     - latency-02
   * - sign-off 07, no self-referential gates
     - fd52dad, with the reference registers of 6e2a5cf
     - whole sign-off, with ECO: SIGNOFF FAIL on ``rebuilt`` alone, since its views were committed after it (b9603b8), and ``rebuilt`` passed on them after
     - +0.048 (extracted, before the ECO); +0.122 after one round
     - 0
     - -0.027 (fast, before the ECO); +0.020 after one round
     - 0
     - 0
     - 806,648
     - 46.6
     - signoff-07
   * - build of e67d801, register names again
     - e67d801, development clone
     - stages to the final database and the views; the slow Liberty model missed its check by 0.041 ns on every output of ``clk``
     - +0.058 (extracted, before the ECO); +0.121 after two rounds (flow)
     - -
     - -0.041 (fast, before the ECO); +0.050 after two rounds (flow)
     - 0
     - 0
     - -
     - 47.11 (estimate)
     - signoff-08
   * - build of f3d8537, clock port buffers
     - f3d8537, stages to placement from the e67d801 build
     - stages to the final database; the ECO ended its three rounds at -0.011 ns hold on one SRAM address pin, and the SDC views needed new reference registers
     - +0.009 (extracted, before the ECO); +0.117 after three rounds (flow)
     - -
     - -0.064 (fast, before the ECO); -0.011 after three rounds (flow)
     - 0
     - 0
     - -
     - 47.27 (estimate)
     - signoff-08
   * - build of d010079, delay cells for hold on extracted wires
     - d010079 with the reference registers of d7362bd, stages to routing from the f3d8537 build
     - stages to the final database and the views, every view check passed; its views were committed at b7426e7
     - +0.009 (extracted, before the ECO); +0.121 after two rounds (flow)
     - -
     - -0.064 (fast, before the ECO); +0.024 after two rounds (flow)
     - 0
     - 0
     - 808,751
     - 47.27 (estimate)
     - signoff-08
   * - sign-off 08 (release 1.1)
     - b7426e7
     - whole sign-off, with ECO: SIGNOFF FAIL on ``rebuilt`` alone, since the committed slow Liberty model came from a writer that had read the fast corner's constraints (fixed in b2f37ee)
     - +0.009 (extracted, before the ECO); +0.121 after two rounds
     - 0
     - -0.064 (fast, before the ECO); +0.024 after two rounds
     - 0
     - 0
     - 808,751
     - 47.2
     - signoff-08
   * - sign-off 09 (release 1.1)
     - b2f37ee
     - whole sign-off, with ECO: SIGNOFF PASS, every stage equal to sign-off 08; SIGNOFF PASS with --release
     - +0.009 (extracted, before the ECO); +0.121 after two rounds
     - 0
     - -0.064 (fast, before the ECO); +0.024 after two rounds
     - 0
     - 0
     - 808,751
     - 47.2
     - signoff-09, signoff-08
   * - placement 08, release 1.1 RTL, Kogge-Stone
     - 1ee83b7
     - placement
     - -0.218 (+0.028 on ``clk``)
     - -1.6
     - -
     - -
     - -
     - 769,331
     - -
     - signoff-10
   * - placement 09, release 1.1 RTL, Sklansky
     - 1ee83b7 with d6676e3's synthesis
     - placement
     - -0.109
     - -3.8
     - -
     - -
     - -
     - 746,470
     - -
     - signoff-10
   * - placement 10, release 1.1 RTL, ``dc2`` in the ABC script
     - 1ee83b7, variant
     - placement
     - -0.169
     - -3.0
     - -
     - -
     - -
     - 750,565
     - -
     - signoff-10
   * - placement 11, release 1.1 RTL, Sklansky and ``dc2``
     - 1ee83b7, variant
     - placement
     - -1.114
     - -82.7
     - -
     - -
     - -
     - 748,643
     - -
     - signoff-10
   * - tree 03, repaired RTL, Kogge-Stone in the lanes
     - 2d69ebf, variant
     - tree, stopped in its repair
     - -0.291 (placement); -0.445 (tree)
     - -7.6 (placement)
     - -
     - -
     - -
     - 762,857 (placement)
     - -
     - signoff-10
   * - sign-off 10, repaired RTL
     - 6301137 (development checkout)
     - whole sign-off, with ECO: SIGNOFF PASS
     - -0.133 (placement); -0.009 (extracted, before the ECO); +0.102 after three rounds
     - 0
     - -0.040 (fast, before the ECO); +0.050 after three rounds
     - 0
     - 0
     - 791,782
     - 46.5
     - signoff-10
   * - sign-off 11 (release 1.2)
     - 6301137
     - whole sign-off, with ECO: SIGNOFF PASS, every stage equal to sign-off 10; SIGNOFF PASS with --release
     - -0.009 (extracted, before the ECO); +0.102 after three rounds
     - 0
     - -0.040 (fast, before the ECO); +0.050 after three rounds
     - 0
     - 0
     - 791,782
     - 46.5
     - signoff-11, signoff-10
   * - sign-off 12, the bench parts of bench-01
     - e1e8469 (development checkout)
     - whole sign-off, with ECO: SIGNOFF PASS, every stage equal to sign-off 10
     - -0.009 (extracted, before the ECO); +0.102 after three rounds
     - 0
     - -0.040 (fast, before the ECO); +0.050 after three rounds
     - 0
     - 0
     - 791,782
     - 46.5
     - signoff-12, signoff-10
   * - sign-off 13, the bench parts of bench-02
     - eeb7ece (clone, on sign-off 12's build)
     - whole sign-off, with ECO: SIGNOFF PASS, every stage equal to sign-off 10
     - -0.009 (extracted, before the ECO); +0.102 after three rounds
     - 0
     - -0.040 (fast, before the ECO); +0.050 after three rounds
     - 0
     - 0
     - 791,782
     - 46.5
     - signoff-13, signoff-10

Three records are of checks run on a final database rather than of flow runs: views-01 (the hand-off views of sign-off 02's database), latency-01 (the timing simulation of the same database) and views-02 (the fast Liberty model of the 6f53b75 build).
Bench-01 and bench-02 record bench runs on the RTL with deliberate faults, and the vector generator's refusals, rather than a flow run.
Latency-02 records a build that stopped at the latency check, and signoff-08 also the development builds of e67d801, f3d8537 and d010079.
Sign-off 03's own views and latency check are in signoff-03, and those of sign-off 05 in signoff-05.
Every run was made on a machine of the project's kind (AMD EPYC, 15 cores, 47 GiB, Debian 13); from sign-off 06 on, ``make signoff`` records the machine in ``build/scr/reports/machine.txt`` and its run record quotes it.
