Sign-off 13: the bench parts of runs/bench-02.rst on the release 1.2 build
==========================================================================

``make -j2 THREADS=8 signoff`` in a clone of commit eeb7ece, whose ``build/`` was a copy of sign-off 12's build (commit e1e8469, the release 1.2 database), on the same machine.
Commit eeb7ece changes the bench cases ``muted`` and ``small_steps``, the vector generator and the reference model (runs/bench-02.rst); the RTL, the flow, the constraints and every other input of the stages are those of release 1.2 (commit 6301137), so no stage ran again.
The make ran from 19:29 to 20:13: the views' checks and the latency check until 19:47, then the sign-off, with its DRC at 19 min of it, and the own checks.
A run of ``.ci/run`` on commit 27a47b3 (13 min) and ``signoff run --only lock,design,bench,coverage,mutants`` shared the machine; the flow's thread count was 8 throughout.

The machine's record (``build/scr/reports/machine.txt``)::

    cpu: AMD EPYC, family 25 model 1, 15 cores, features fma avx2
    memory: 47 GiB
    system: Debian GNU/Linux 13 (trixie), glibc 2.41
    openroad: 26Q2
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    klayout: KLayout 0.30.8
    threads: 8, glibc tunables: none

Every stage and step came out equal to ``views/scr.digests.tsv`` (final database ``5351925165a592eb``), and the small views, the manifest and the digests that ``make views`` wrote are byte for byte those in ``views/``.

Sign-off gave (excerpt)::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 138 s
    PASS  gatesim      24 of 24 items passed, 184 s
    PASS  drc          3 of 3 items passed, 1155 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=12 bench_bins_per_cycle=2 synth_cells=89828 die_area_um2=2.2301e+06
      core_area_um2=2.099e+06 cell_area_um2=7.9178e+05 wire_length_um=2.5304e+06 power_mw=46.517 period_ns=7.14
      setup_slack_ns=0.10248 hold_slack_ns=0.050495 timed_endpoints=27802 exceptions=16 excepted_endpoints=9434
      max_delays_ns=7.14 latency_spread_cycles=0
    SIGNOFF PASS scr: 30 passed; not applicable: frozen, levels, faults, record

The ``runs/signoff.csv`` that it wrote is byte for byte the committed file of sign-off 11.
The bench ran the 12 cases on the RTL, and gatesim ran them on the synthesized and the final netlists (``muted`` and ``small_steps`` from three random fills and from ones, as every case), with the new parts of both cases; every run passed.
Gatesim took 184 s against 155 s in sign-off 12, for the 20,480 more cycles of the two cases.
The latency check passed at both corners, and the own checks passed 7 of 7 (``build/scr/reports/own_checks.txt``) with the figures of sign-off 12: all eight chains shifted through (4,595 scan flops), no unknown output after reset (1,287 core and 184 ring checks), ``clk`` mean insertion 2.143 ns and spread 0.564 ns at the slow corner.
So the figures of runs/signoff-10.rst and runs/signoff-10-paths.txt stand for this run too: setup +0.102 ns at the slow corner, hold +0.050 ns at the fast corner, 46.517 mW on the workload run.
No ``signoff run --release`` was made on this build, and the release is still commit 6301137.
