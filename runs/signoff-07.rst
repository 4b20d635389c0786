Sign-off 07: the release 1.1 flow without self-referential clock gates
======================================================================

``make -j2 THREADS=8 signoff`` in a clean clone of commit fd52dad with an empty ``build/``, at a path that has the specification's locked limits beside it.
Before the views were written, the clone took commit 6e2a5cf, which names the SDC views' reference registers for this layout and changes no input of any stage.
The make took 1 h 54 min (synthesis at 11:19, final database at 12:24, sign-off done at 13:06, own checks at 13:14), with the latency check at 17 min and sign-off's DRC at 23 min of it, and it exited with status 2 because sign-off failed ``rebuilt``, as it had to: the clone's ``views/`` held the views of the 3389b83 build, and the views of this build were committed afterwards (b9603b8).
A later ``signoff run --only rebuilt`` in the same clone at b9603b8 passed (7 of 7).
This run is therefore no release run, and ``runs/signoff.csv`` still holds release 1.0.1's figures.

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

.. list-table::
   :header-rows: 1

   * - Build
     - Result
     - Record
   * - first build of the release 1.1 flow (3eaeb88 flow, development clone)
     - sign-off without the locked limits: 46.87 mW, setup +0.012 ns, hold +0.022 ns; failed ``electrical`` (two clock nets of 16 loads) and ``record``
     - power-01
   * - clean build of 6f53b75 (split clock nets)
     - the fast Liberty model missed its check by 0.057 ns until written with every derate at 1; a sign-off run of that build in its own clone, without ``--record``, passed every check but ``record`` (46.889 mW, setup +0.109 ns, hold +0.047 ns)
     - views-02
   * - clean build of 3389b83 (views of the 6f53b75 build)
     - every stage equal to the 6f53b75 build's digests; the latency check failed on an unknown gated clock, so sign-off did not run
     - latency-02

Synthesis now keeps the load enables of four sets of registers (97 flops) as multiplexers, so 20 synthesis gates remain over 1,186 flops.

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
     - ``d32c9156edbf0c9a``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``1_scan``
     - ``52233f90859cebe7``
     - 46,858
     - 694,922.5
     - 0
     - 47,073
     - -
     - -
   * - ``2_1_floorplan``
     - ``58da476bc85a453c``
     - 46,858
     - 694,922.5
     - 0
     - 47,073
     - -
     - -
   * - ``2_2_macros``
     - ``91e9f77cc6081378``
     - 46,858
     - 694,922.5
     - 0
     - 47,073
     - -
     - -
   * - ``2_3_pins``
     - ``997633ddb01eaa97``
     - 46,858
     - 694,922.5
     - 0
     - 47,073
     - -
     - -
   * - ``2_4_grid``
     - ``e9bd0254f41b5ee5``
     - 46,858
     - 694,922.5
     - 0
     - 47,075
     - -
     - -
   * - ``3_1_global``
     - ``2a62118c19aa9665``
     - 55,592
     - 763,612.0
     - 0
     - 55,809
     - -
     - -
   * - ``3_2_clone``
     - ``ea477b320461a586``
     - 55,409
     - 762,828.2
     - 0
     - 55,626
     - -
     - -
   * - ``3_3_chains``
     - ``dc8ce36b538ff43f``
     - 55,564
     - 763,953.1
     - 0
     - 55,781
     - -
     - -
   * - ``3_place``
     - ``29def4faa0c9dbaa``
     - 55,972
     - 770,430.5
     - 0
     - 56,189
     - -
     - -
   * - ``4_cts``
     - ``46ba1e599d87b167``
     - 57,757
     - 805,515.6
     - 0
     - 57,974
     - -
     - -
   * - ``5_route.global_route``
     - ``d3616c0e03387aa4``
     - 57,757
     - 805,515.6
     - 0
     - 57,974
     - -
     - -
   * - ``5_route.antennas``
     - ``e8dd54cf89a0d019``
     - 57,824
     - 805,880.3
     - 0
     - 57,974
     - -
     - -
   * - ``5_route.fill``
     - ``df3e329d270ffc4c``
     - 57,824
     - 805,880.3
     - 89,940
     - 57,974
     - -
     - -
   * - ``5_route``
     - ``34cef2408fb911cd``
     - 57,824
     - 805,880.3
     - 89,940
     - 57,974
     - 415,197
     - 0.552, 0.695, 0.471, 0.923
   * - ``5_1_eco.routed``
     - ``34cef2408fb911cd``
     - 57,824
     - 805,880.3
     - 89,940
     - 57,974
     - 415,197
     - 0.552, 0.695, 0.471, 0.923
   * - ``5_1_eco.round1``
     - ``aca1f9cf68511875``
     - 57,887
     - 806,647.8
     - 0
     - 58,022
     - 414,806
     - 0.561, 0.723, 0.464, 0.897
   * - ``5_1_eco``
     - ``4e07f616216cff18``
     - 57,887
     - 806,647.8
     - 89,887
     - 58,022
     - 414,806
     - 0.561, 0.723, 0.464, 0.897
   * - ``6_final``
     - ``4e07f616216cff18``
     - 57,887
     - 806,647.8
     - 89,887
     - 58,022
     - 414,806
     - 0.561, 0.723, 0.464, 0.897
   * - ``6_final.spef_slow``
     - ``0b3cce2392195d0d``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``6_final.spef_typ``
     - ``f1a1101666ee1b5f``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``6_final.spef_fast``
     - ``0b28287408496bbb``
     - -
     - -
     - -
     - -
     - -
     - -

Detailed placement flipped 17,766 cells by the flow's own pass (33,552 um of net extent saved), and the tree stage 18,594 (36,986 um).

The tree stage, on estimated wires:

- the tree builder added 40 delay buffers (9 and 31 on its two trees), against 25 in release 1.0.1;
- two nets below clock gates had 32 and 16 loads and were split behind 4 and 2 buffers;
- the 42 clock gates met the 1,588 ungated sinks of ``clk`` (2.418 ns on average) by moving 16 levels up the tree in all and taking 18 buffers;
- the leaves held 4,399 sinks of ``clk`` within 2.373 to 2.540 ns after 164 early-sink buffers and 2 resized leaf buffers (release 1.0.1: 55 buffers, 2.257 to 2.407 ns);
- no register needed useful skew, where the 6f53b75 build gave 7 registers 33 buffers;
- hold repair added 130 buffers (release 1.0.1: 121).

The ECO stage met its targets after one round::

    routed: slow setup 0.048 ns, hold -0.031 ns
    routed: fast setup 1.716 ns, hold -0.027 ns
    routed: 0 pins over their slew limit, 0 over their capacitance limit
    eco: 6 detoured nets, 0 drivers resized and 0 buffered on failing ones
    round 1 repaired: slow setup 0.102 ns, hold 0.135 ns
    round 1 repaired: fast setup 1.713 ns, hold 0.050 ns
    eco: round 1, 48 cells added, 351 nets routed again
    round 1 routed: slow setup 0.122 ns, hold 0.133 ns
    round 1 routed: fast setup 1.712 ns, hold 0.020 ns

The verdict
-----------

::

    FAIL  rebuilt      1 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1378 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL scr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

Every other check passed, the power goal among them (``power_mw`` 46.583 against 49.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 06 (release 1.0.1)
     - Sign-off 07
   * - setup, slow corner, ``func``
     - +0.110 ns
     - +0.122 ns (``u_lane0.r2_bin[1]_reg`` to ``u_lane0.r3_swap_reg``)
   * - hold, fast corner, ``func``
     - +0.050 ns
     - +0.020 ns (``lo_wr_data[7]_reg`` to ``u_hist_uo.u_sram/A_DIN[7]``)
   * - setup and hold, ``shift``
     - +1.365 ns (slow), +0.055 ns (fast)
     - +2.033 ns (slow), +0.052 ns (fast)
   * - worst SRAM input slew, slow corner
     - 0.549 ns against 0.595 ns
     - 0.572 ns against 0.595 ns (``u_hist_ue.u_sram/A_ADDR[2]``)
   * - worst output load, slow corner
     - -
     - 297.8 fF against 300 fF (``_153519_/Y``)
   * - clock pin slew, typical corner (sign-off's clock check)
     - -
     - 82 ps against 150 ps (``u_loop.pair_ok_reg/CLK``)
   * - opens, shorts, DRC markers, antennas, router markers
     - 0
     - 0
   * - static IR drop
     - 0.103% (1.23 mV)
     - 0.149% (1.79 mV, ``VDD`` at ``sw_data[38]_reg``, east edge)
   * - power on the workload run, typical corner
     - 54.724 mW
     - 46.583 mW (14.9% less)
   * - clock cells, registers, other cells, SRAMs (sign-off's groups)
     - 13.4, 21.8, 18.7, 0.7 mW
     - 8.614, 18.960, 18.283, 0.725 mW
   * - cell area, placed cells
     - 823,509 um2, 60,046
     - 806,648 um2, 57,887
   * - port skew, slow corner
     - 0.107 ns (``clk_ring``; 0.064 ns for ``clk``)
     - 0.134 ns (``clk``; 0.040 ns for ``clk_ring``)
   * - die area
     - 2,230,133 um2
     - 2,230,133 um2 (goal 2,229,000 to 2,231,300)

The worst path of each mode, corner and check is in runs/signoff-07-paths.txt.
Equivalence passed with its usual limits, outputs compared only with ``scan_en`` and ``scan_mode`` at 0 and the scan outputs not compared; against the RTL, 4,507 of 4,730 register next states were proved, and the rest passed 64 random runs of 20,000 cycles.

The ECO stopped after one round because every corner met, so the hold margin at the fast corner is 0.020 ns where release 1.0.1's second round, made for a pin over its slew limit, left 0.050 ns.

The flow's power estimate of the final database read 46.613 mW (``build/scr/reports/6_final.power.txt``), 0.06% above sign-off's figure.
``scripts/power_breakdown`` first refused this run (``register _181338_ belongs to no unit``): the 97 flops whose load enables stayed multiplexers had lost their register names in synthesis.
Commit 40dd121 names 95 of them again; the other two (``s_next[0]_reg`` and ``u_input.next_pos[0]_reg``) keep generated names.
The script now gives a register with a generated name the unit of its nearest named registers, searched back from its D pin.
Run again on this sign-off folder, it gave 75 of the 97 to the loop unit and 22 to input and capture, which are the sets that synthesis reported (CORDIC x, y and z and the two slot counters in the loop unit, the frame tracking in the input unit), and split the power as follows.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0.1 (sign-off 06), mW
     - sign-off 07, mW
   * - clock tree buffers and inverters
     - 13.346
     - 8.507
   * - clock gates
     - 0.049
     - 0.106
   * - register clock pins (estimate)
     - 13.384
     - 10.141
   * - register internal and output, clock pin excluded
     - 8.465
     - 8.816
   * - combinational logic
     - 14.120
     - 14.065
   * - repair and hold buffers
     - 4.623
     - 4.212
   * - SRAMs
     - 0.725
     - 0.725
   * - leakage
     - 0.012
     - 0.011
   * - total
     - 54.724
     - 46.583

The clock tree and the register clock pins gave 8.08 mW of the 8.14 mW saved.
By unit, the lanes drew 14.282 and 13.560 mW, the correlator 7.823 mW, the loop unit 3.589 mW and the shared clock trunk and reset 3.698 mW.

Views and latency check
-----------------------

``make views`` wrote and checked the hand-off views (final database ``4e07f616216cff18``), which were then committed at b9603b8.
The Liberty models agreed with the flat block within 0.033 ns at the slow corner and 0.022 ns at the fast corner, derates at 1 (tolerance 0.04 ns; with the derates they differ by up to 0.276 and 0.121 ns, reported only).
The SDC views, which name ``coef_slope[9]_reg`` and ``u_ring.status_copy[57]_reg``, agreed with the constraints within 0.0025 ns (tolerance 0.005 ns), and each view's deliberate fault was refused.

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
     - ``clk`` 1.996 to 2.281 ns at the slow corner (mean 2.129, skew 0.285 ns) and 0.805 to 0.915 ns at the fast corner (mean 0.858, skew 0.110 ns); ``clk_ring`` 1.105 to 1.189 ns (skew 0.084 ns) and 0.455 to 0.493 ns (0.038 ns)
   * - clock-path slew
     - 0.275 ns at most at the slow corner (0.272 ns in sign-off 06), and the SDC sets no limit; fails on its deliberate faults
   * - utilization
     - 55.0% placed, 56.8% final
   * - TopMetal2
     - nothing drawn, and fails on its deliberate fault

Against release 1.0.1 the tree is not shallower: the mean insertion of ``clk`` at the slow corner is 2.129 ns against 2.050 ns, and the skew 0.285 ns against 0.222 ns.
The power came from the gates and the smaller leaves (runs/power-01.rst).
The final database holds 167 hold buffers (144 in release 1.0.1), 130 of them from the tree stage, 1,551 clock buffers and 36 of the tree builder's delay buffers.

Not done
--------

- No release run: the release needs a clean build of a commit whose views come from a build of the same flow, and the naming fix of 40dd121 changes the netlist again.
- The power split by class and unit of this run (refused, above).
- The layout picture and the integration notes were not brought to this run; they stay those of release 1.0.1.
