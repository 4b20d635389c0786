Sign-off 12: the bench parts of runs/bench-01.rst on the release 1.2 build
==========================================================================

A development build of commit e1e8469 in the main checkout, with an empty ``build/`` on a new machine, at 8 threads: ``make -j2 THREADS=8 final views check-views-refuses latency-check``, then ``make -j2 THREADS=8 signoff``.
Commit e1e8469 changes the bench cases ``muted`` and ``small_steps`` and the vector generator (runs/bench-01.rst); the RTL, the flow, the constraints and every other input of the stages are those of release 1.2 (commit 6301137).
Synthesis started at 16:02, the final database was written at 17:38, the views and the latency check were done at 17:52, and the sign-off of ``make signoff`` from 17:53 to 18:33, with its DRC at 19 min of it, then the own checks until 18:38.
A run of ``.ci/run`` (16:15 to 16:24) and ``signoff run --only lock,design,bench,coverage,mutants`` (16:09 to 16:11) shared the machine during placement; the flow's thread count was 8 throughout.

The machine's record (``build/scr/reports/machine.txt``)::

    cpu: AMD EPYC, family 25 model 1, 15 cores, features fma avx2
    memory: 47 GiB
    system: Debian GNU/Linux 13 (trixie), glibc 2.41
    openroad: 26Q2
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    klayout: KLayout 0.30.8
    threads: 8, glibc tunables: none

Sign-off 10 and 11 ran on family 26 model 2, with AVX-512; this machine has no AVX-512.
Every stage and step of this build came out equal to ``views/scr.digests.tsv`` (final database ``5351925165a592eb``), and the small views, the manifest and the digests that ``make views`` wrote are byte for byte those in ``views/``.

Sign-off gave (excerpt)::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 140 s
    PASS  gatesim      24 of 24 items passed, 155 s
    PASS  drc          3 of 3 items passed, 1129 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=12 bench_bins_per_cycle=2 synth_cells=89828 die_area_um2=2.2301e+06
      core_area_um2=2.099e+06 cell_area_um2=7.9178e+05 wire_length_um=2.5304e+06 power_mw=46.517 period_ns=7.14
      setup_slack_ns=0.10248 hold_slack_ns=0.050495 timed_endpoints=27802 exceptions=16 excepted_endpoints=9434
      max_delays_ns=7.14 latency_spread_cycles=0
    SIGNOFF PASS scr: 30 passed; not applicable: frozen, levels, faults, record

The ``runs/signoff.csv`` that it wrote is byte for byte the committed file of sign-off 11.
The bench ran the 12 cases on the RTL, and gatesim ran them on the synthesized and the final netlists, with the new parts of ``muted`` and ``small_steps``; every run passed.
The latency check passed at both corners (4,862 pairs, 12 cycles each; it ran in both makes), and the own checks passed 7 of 7 (``build/scr/reports/own_checks.txt``): all eight chains shifted through (4,595 scan flops), no unknown output after reset (1,287 core and 184 ring checks), the insertion delays and skews of the integration notes at both corners (``clk`` mean 2.143 ns and spread 0.564 ns at the slow corner), utilization 0.541 placed and 0.561 final, and no TopMetal2 shape in the database or the GDS.
So the figures of runs/signoff-10.rst and runs/signoff-10-paths.txt stand for this run too: setup +0.102 ns at the slow corner, hold +0.050 ns at the fast corner, 46.517 mW on the workload run.
No ``signoff run --release`` was made on this build, and the release is still commit 6301137.
