Sign-off 08: the release 1.1 flow with clock port buffers
=========================================================

``make -j2 THREADS=8 signoff`` in a clean clone of commit b7426e7 with an empty ``build/``, at a path that has the specification's locked limits beside it.
The make took 1 h 56 min (synthesis at 16:59, final database at 18:10, latency check from 18:11 to 18:27, sign-off done at 18:47 with its DRC at 20 min of it, own checks at 18:54), and it failed because sign-off failed ``rebuilt`` on the slow Liberty model (The verdict, below).
This run is therefore no release run, and ``runs/signoff.csv`` was not committed from it.

The machine (``build/scr/reports/machine.txt``)::

    cpu: AMD EPYC, family 25 model 1, 15 cores, features fma avx2
    memory: 47 GiB
    system: Debian GNU/Linux 13 (trixie), glibc 2.41
    openroad: 26Q2
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    klayout: KLayout 0.30.8
    threads: 8, glibc tunables: none

Builds before it
----------------

Sign-off 07 left three things to do: a build of commit 40dd121, which names 95 of the 97 flops that had lost their register names, the commit of its views, and the release run.
Three development builds, each continuing from the stages of the one before that its changes left equal, came first, and the first two found a fault each.

.. list-table::
   :header-rows: 1

   * - Build
     - Result
     - Fix
   * - e67d801 (development clone, 8 threads)
     - met setup by +0.121 ns and hold by +0.050 ns after two ECO rounds (flow's figures), power estimate 47.11 mW; the slow Liberty model missed its check at 146 port checks, every output of ``clk`` 0.041 ns later and every input about 0.030 ns earlier than the flat block (tolerance 0.04 ns)
     - f3d8537: a root buffer at each clock port
   * - f3d8537 (stages to placement from the e67d801 build)
     - both models within 0.011 ns of the flat block; the ECO stopped after its three rounds with hold at -0.011 ns at the fast corner on ``u_hist_le.u_sram/B_ADDR[2]``, which each round's repair judged met on estimated wires
     - d010079: delay cells at the endpoints that still miss hold on the extracted wires
   * - d010079 (stages to routing from the f3d8537 build), reference registers of d7362bd
     - met setup by +0.121 ns and hold by +0.024 ns after two ECO rounds, power estimate 47.27 mW; every view check passed, and its views were committed at b7426e7 (its slow model had read the fast corner's input transitions, see The verdict)
     - -

The pin of ``clk`` had carried the wire from the west edge to the root of the tree, 1.1 mm, driven in the flat block by the constraints' ``sg13g2_buf_4``.
A Liberty model can only lump that wire into the pin's capacitance, so the top timed the driver into the whole wire's capacitance and then added the wire's delay inside the model's arcs again, which put the model's clock about 0.035 ns late at the slow corner (0.033 ns in sign-off 07's build, within the tolerance by chance).
The tree stage now gives each clock port an ``sg13g2_buf_8`` just inside the block's edge that drives the root, so the pin's load is one buffer input.
With it the mean insertion of ``clk`` on estimated wires at the tree stage fell from 2.436 to 2.336 ns, since the buffer drives the wire harder than the chip's driver does.

The ECO stage repairs each round on the extracted wires and then routes and extracts again.
Once the resizer has changed one net it judges the others on estimated wires, and on those the SRAM address path from ``le_rd_addr[2]_reg`` met hold by 0.05 ns, while its routed wires gave -0.011 ns in each of three rounds.
From the second round on, each endpoint that still misses hold on the extracted wires now takes an ``sg13g2_dlygate4sd2_1`` at its pin, where its setup slack leaves at least 1 ns.
In the build of d010079 that was this pin alone (setup slack 6.099 ns), and the round after it met at both corners::

    round 1 routed: slow setup 0.117 ns, hold 0.101 ns
    round 1 routed: fast setup 1.689 ns, hold -0.011 ns
    eco: u_hist_le.u_sram/B_ADDR[2] misses hold on the extracted wires, delay cell at 346.5 159.5, setup slack 6.099 ns
    round 2 repaired: fast setup 1.689 ns, hold 0.050 ns
    eco: round 2, 11 cells added, 405 nets routed again
    round 2 routed: slow setup 0.121 ns, hold 0.102 ns
    round 2 routed: fast setup 1.689 ns, hold 0.024 ns

The run
-------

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
     - ``d8d8a752cce0d379``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``1_scan``
     - ``24599e31dd11e202``
     - 46,858
     - 694,922.5
     - 0
     - 47,073
     - -
     - -
   * - ``2_1_floorplan``
     - ``994c12b210fbbda4``
     - 46,858
     - 694,922.5
     - 0
     - 47,073
     - -
     - -
   * - ``2_2_macros``
     - ``a0b22c79d934acca``
     - 46,858
     - 694,922.5
     - 0
     - 47,073
     - -
     - -
   * - ``2_3_pins``
     - ``86d65d8cc54b296c``
     - 46,858
     - 694,922.5
     - 0
     - 47,073
     - -
     - -
   * - ``2_4_grid``
     - ``b048ae8966e42ebe``
     - 46,858
     - 694,922.5
     - 0
     - 47,075
     - -
     - -
   * - ``3_1_global``
     - ``233c303f93f9c5eb``
     - 55,559
     - 763,688.2
     - 0
     - 55,776
     - -
     - -
   * - ``3_2_clone``
     - ``876814bf9bdfccd4``
     - 55,374
     - 762,817.3
     - 0
     - 55,591
     - -
     - -
   * - ``3_3_chains``
     - ``114a2d2cf531eda2``
     - 55,529
     - 763,942.2
     - 0
     - 55,746
     - -
     - -
   * - ``3_place``
     - ``806a4586c6348071``
     - 55,785
     - 769,331.0
     - 0
     - 56,002
     - -
     - -
   * - ``4_cts``
     - ``4f4aa92daa54a6b9``
     - 57,846
     - 806,921.7
     - 0
     - 58,063
     - -
     - -
   * - ``5_route.global_route``
     - ``ad0f2c7ddf70d53d``
     - 57,846
     - 806,921.7
     - 0
     - 58,063
     - -
     - -
   * - ``5_route.antennas``
     - ``6ab6a34ffe1b2601``
     - 57,963
     - 807,558.6
     - 0
     - 58,063
     - -
     - -
   * - ``5_route.fill``
     - ``f2d44c2fbb689d26``
     - 57,963
     - 807,558.6
     - 90,139
     - 58,063
     - -
     - -
   * - ``5_route``
     - ``b145603bbecb1799``
     - 57,963
     - 807,558.6
     - 90,139
     - 58,063
     - 416,102
     - 0.548, 0.693, 0.475, 0.930
   * - ``5_1_eco.routed``
     - ``b145603bbecb1799``
     - 57,963
     - 807,558.6
     - 90,139
     - 58,063
     - 416,102
     - 0.548, 0.693, 0.475, 0.930
   * - ``5_1_eco.round1``
     - ``98da596795af6aea``
     - 58,043
     - 808,560.1
     - 0
     - 58,124
     - 415,760
     - 0.559, 0.716, 0.466, 0.909
   * - ``5_1_eco.round2``
     - ``012ac9080aec435a``
     - 58,058
     - 808,750.7
     - 0
     - 58,135
     - 415,620
     - 0.561, 0.721, 0.466, 0.905
   * - ``5_1_eco``
     - ``464957096939d0c8``
     - 58,058
     - 808,750.7
     - 90,058
     - 58,135
     - 415,620
     - 0.561, 0.721, 0.466, 0.905
   * - ``6_final``
     - ``464957096939d0c8``
     - 58,058
     - 808,750.7
     - 90,058
     - 58,135
     - 415,620
     - 0.561, 0.721, 0.466, 0.905
   * - ``6_final.spef_slow``
     - ``2686e01436dba8f3``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``6_final.spef_typ``
     - ``fa5fe11242e12380``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``6_final.spef_fast``
     - ``2feb7dcf9eec2270``
     - -
     - -
     - -
     - -
     - -
     - -

Every stage and step came out equal to the digests committed from the development build (``stage digests: every stage and step equal to views/scr.digests.tsv``).
Detailed placement flipped 17,614 cells by the flow's own pass (34,043 um of net extent saved), and the tree stage 18,685 (38,140 um).

The tree stage, on estimated wires:

- each clock port drives its root through one ``sg13g2_buf_8`` at the edge (``clk`` at 25.2, 594.1 um and ``clk_ring`` at 931.4, 1163.0 um);
- the tree builder added 35 delay buffers (36 in sign-off 07);
- the 42 clock gates met the 1,588 ungated sinks of ``clk`` (2.336 ns on average) by moving 13 levels up the tree in all and taking 38 buffers;
- the leaves held 4,399 sinks of ``clk`` within 2.320 to 2.483 ns after 436 early-sink buffers and 4 resized leaf buffers; before them the sinks spread from 2.092 to 2.515 ns (sign-off 07: 164 buffers; the e67d801 build, without the port buffers: 338);
- one register took useful skew (``u_lane0.r3_high_i[22]_reg``, 2 buffers);
- hold repair added 111 buffers (sign-off 07: 130).

The early-sink buffers are ``sg13g2_buf_2`` cells, each ahead of one leaf buffer or one clock pin, and the 272 more than in sign-off 07 account for part of the 0.635 mW by which sign-off's clock power rose (8.614 to 9.249 mW).

The verdict
-----------

::

    FAIL  rebuilt      5 of 7 items passed, 0 s
            fail views/scr_slow.lib: 14 entries differ from build/scr/views/scr_slow.lib: scr/clk_ring/timing/cell_rise/values (1.13077 against 1.14516), ...
            fail views/scr.sha256: differs from build/scr/views/scr.sha256
    PASS  drc          3 of 3 items passed, 1201 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL scr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The stage digests, the LEF, the fast model and both SDC views were rebuilt equal to those committed, and only the slow model differed, in 14 entries of the ring clock's arcs and the ring inputs' checks, by up to 0.014 ns.
The final database was the same (``464957096939d0c8``), so the slow model had been written differently from it.
Both corners' models wrote the constraints they read, with each input's driving cell replaced by its transitions at that corner, into one file, ``build/scr/views.scr_func_undriven.sdc``, and make writes the two models side by side.
In the development build the slow model had read the fast corner's file, whose input transitions are sharper, and its model check had read 0.015 ns from the flat block where this run's read 0.0009 ns.
Commit b2f37ee gives each corner a file of its own and commits this run's slow model and manifest; the fixed writer, run on this run's final database, wrote both models byte for byte equal to this run's.

Every other check passed, the power goal among them (``power_mw`` 47.227 against 49.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 06 (release 1.0.1)
     - Sign-off 07
     - Sign-off 08
   * - setup, slow corner, ``func``
     - +0.110 ns
     - +0.122 ns
     - +0.121 ns (``u_lane1.turn[0].direction[0]_reg`` to ``u_lane1.rotate[1].x[20]_reg``)
   * - hold, fast corner, ``func``
     - +0.050 ns
     - +0.020 ns
     - +0.024 ns (``lo_wr_data[6]_reg`` to ``u_hist_lo.u_sram/A_DIN[6]``)
   * - setup and hold, ``shift``
     - +1.365 ns (slow), +0.055 ns (fast)
     - +2.033 ns (slow), +0.052 ns (fast)
     - +1.328 ns (slow), +0.049 ns (fast)
   * - worst SRAM input slew, slow corner
     - 0.549 ns against 0.595 ns
     - 0.572 ns against 0.595 ns
     - 0.558 ns against 0.595 ns (``u_hist_ue.u_sram/A_MEN``)
   * - worst output load, slow corner
     - -
     - 297.8 fF against 300 fF
     - 285.7 fF against 300 fF (``u_lane0.r10_tag[4]_reg/Q``)
   * - clock pin slew, typical corner (sign-off's clock check)
     - -
     - 82 ps against 150 ps
     - 126 ps against 150 ps (``u_loop.pair_ok_reg/CLK``)
   * - opens, shorts, DRC markers, antennas, router markers
     - 0
     - 0
     - 0
   * - static IR drop
     - 0.103% (1.23 mV)
     - 0.149% (1.79 mV)
     - 0.116% (1.39 mV, ``VDD`` at ``hold24008``, west edge)
   * - power on the workload run, typical corner
     - 54.724 mW
     - 46.583 mW
     - 47.227 mW (13.7% less than release 1.0.1)
   * - clock cells, registers, other cells, SRAMs (sign-off's groups)
     - 13.4, 21.8, 18.7, 0.7 mW
     - 8.614, 18.960, 18.283, 0.725 mW
     - 9.249, 18.966, 18.287, 0.725 mW
   * - cell area, placed cells
     - 823,509 um2, 60,046
     - 806,648 um2, 57,887
     - 808,751 um2, 58,058
   * - port skew, slow corner
     - 0.107 ns (``clk_ring``; 0.064 ns for ``clk``)
     - 0.134 ns (``clk``; 0.040 ns for ``clk_ring``)
     - 0.130 ns (``clk``; 0.054 ns for ``clk_ring``)
   * - die area
     - 2,230,133 um2
     - 2,230,133 um2
     - 2,230,133 um2 (goal 2,229,000 to 2,231,300)

The worst path of each mode, corner and check is in runs/signoff-08-paths.txt.
Equivalence passed with its usual limits, outputs compared only with ``scan_en`` and ``scan_mode`` at 0 and the scan outputs not compared; against the RTL, 4,502 of 4,730 register next states were proved, and the rest passed 64 random runs of 20,000 cycles.
The bench and gate-level simulation passed every case (the synthesized and the final netlist from four initial states each), the mutants scored 27 of 30 (19 of 20 in control logic) with the four survivors of release 1.0.1, and coverage was 100% of lines and 99.67% of branches.

The flow's power estimate of the final database read 47.266 mW (``build/scr/reports/6_final.power.txt``), 0.08% above sign-off's figure.
The flow's own timing report (``build/scr/reports/6_final.summary.txt``) has its ``scan_controls`` group at -1.999 ns (``scan_mode`` to ``u_ring.status_copy[33]_reg/RESET_B``, timed at the core period), where sign-off 07's build read +0.244 ns and the e67d801 build -2.009 ns; sign-off times that path in ``shift`` mode only, where its recovery check met by 1.328 ns.

Power
-----

``scripts/power_breakdown`` split sign-off's power of each instance by class and unit (typical corner, ``func``, the workload run at 7.14 ns).
It gave the two registers with generated names (``s_next[0]_reg`` and ``u_input.next_pos[0]_reg``) to input and capture, the unit of their nearest named registers.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0.1 (sign-off 06), mW
     - sign-off 07, mW
     - sign-off 08, mW
   * - clock tree buffers and inverters
     - 13.346
     - 8.507
     - 9.142
   * - clock gates
     - 0.049
     - 0.106
     - 0.107
   * - register clock pins (estimate)
     - 13.384
     - 10.141
     - 10.141
   * - register internal and output, clock pin excluded
     - 8.465
     - 8.816
     - 8.821
   * - combinational logic
     - 14.120
     - 14.065
     - 14.073
   * - repair and hold buffers
     - 4.623
     - 4.212
     - 4.208
   * - SRAMs
     - 0.725
     - 0.725
     - 0.725
   * - leakage
     - 0.012
     - 0.011
     - 0.012
   * - total
     - 54.724
     - 46.583
     - 47.227

.. list-table:: Power by unit, sign-off 08
   :header-rows: 1

   * - unit
     - mW
     - registers
     - Q toggles per cycle
     - clocked fraction
   * - input and capture
     - 2.050
     - 207
     - 0.2144
     - 0.7375
   * - correlator (SRAMs included)
     - 7.961
     - 922
     - 0.1144
     - 0.4205
   * - loop unit
     - 3.712
     - 710
     - 0.0248
     - 0.3992
   * - table
     - 1.269
     - 1,196
     - 0.0031
     - 0.0840
   * - lane 0
     - 14.173
     - 639
     - 0.4117
     - 1.0000
   * - lane 1
     - 13.581
     - 558
     - 0.4655
     - 1.0000
   * - ring
     - 0.472
     - 350
     - 0.0209
     - 0.3195
   * - shared (clock trunks, reset)
     - 4.009
     - 2
     - 0.0001
     - 1.0000

Against sign-off 07 only the clock tree moved (+0.635 mW): the port buffers drive the trunks, and 436 early-sink buffers stand where sign-off 07's tree had 164. By unit, the shared trunks' part rose by 0.300 mW and that of each gated unit by 0.05 to 0.12 mW, while lane 0's fell by 0.088 mW.
Against release 1.0.1 the clock tree and the register clock pins give 7.447 of the 7.497 mW saved.

Views and latency check
-----------------------

``make views`` wrote and checked the hand-off views (final database ``464957096939d0c8``).
The LEF, the fast model, the SDC views and the stage digests equal those committed at b7426e7, and the slow model and the manifest of this run were committed at b2f37ee.
The Liberty models agreed with the flat block within 0.0009 ns at the slow corner and 0.0006 ns at the fast corner, derates at 1 (tolerance 0.04 ns; with the derates they differ by up to 0.267 and 0.107 ns, reported only).
The development build's slow model, which had read the fast corner's transitions, agreed within 0.015 ns.
The SDC views, which name ``u_lane0.r10_i[10]_reg`` and ``u_ring.status_copy[12]_reg``, agreed with the constraints within 0.0015 ns (tolerance 0.005 ns), and each view's deliberate fault was refused.

The latency check passed at both corners: 4,862 pairs (9,724 bins) each, every one 12 cycles, 5 status reads, no output-window and no timing-check failure, and no unknown clock.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 8 chains of the final netlist
     - 4,584 flops shifted in 1,320 cycles (chains of 628, 627, 627, 628, 627, 627, 627 and 193 flops); fails on its deliberate fault
   * - four-state reset simulation
     - no control output unknown (1,287 core and 184 ring checks, 768 pairs out); fails on its deliberate fault
   * - clock insertion and skew (extracted, no derates)
     - ``clk`` 2.039 to 2.319 ns at the slow corner (mean 2.169, skew 0.280 ns) and 0.843 to 0.965 ns at the fast corner (mean 0.896, skew 0.122 ns); ``clk_ring`` 1.158 to 1.266 ns (skew 0.108 ns) and 0.485 to 0.530 ns (0.045 ns)
   * - clock-path slew
     - 0.232 ns at most at the slow corner (0.275 ns in sign-off 07), and the SDC sets no limit; fails on its deliberate faults
   * - utilization
     - 55.0% placed, 56.9% final
   * - TopMetal2
     - nothing drawn, and fails on its deliberate fault

Against release 1.0.1 the tree is not shallower: the mean insertion of ``clk`` at the slow corner is 2.169 ns against 2.050 ns (sign-off 07: 2.129 ns), and the skew 0.280 ns against 0.222 ns.
The final database holds 169 hold cells (111 from the tree stage, 57 from the ECO's hold repair and the ECO's one delay cell at an endpoint), 1,860 clock tree cells and 35 of the tree builder's delay buffers.

Not done
--------

- No release run: ``rebuilt`` failed, and the release run is sign-off 09, the clean build of b2f37ee (runs/signoff-09.rst).
- The development build's view reports were made across two make runs, one before and one after the reference registers were named, and were not made again in one run; the clean run's reports are those quoted above.
