Sign-off 11: release 1.2
========================

``make -j2 THREADS=8 signoff`` in a clean clone of commit 6301137 with an empty ``build/``, at another path than sign-off 10 and with the specification's locked limits beside it.
The make took 2 h 36 min (synthesis at 06:38, final database at 08:28, views and latency check until 08:46, sign-off done at 09:07 with its DRC at 21 min of it, own checks at 09:15), and sign-off gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scr: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote.
The machine's record (``build/scr/reports/machine.txt``)::

    cpu: AMD EPYC, family 26 model 2, 15 cores, features fma avx2 avx512f
    memory: 47 GiB
    system: Debian GNU/Linux 13 (trixie), glibc 2.41
    openroad: 26Q2
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    klayout: KLayout 0.30.8
    threads: 8, glibc tunables: none

Commit 6301137 holds the views of sign-off 10's development build.
Every stage and step of this build came out equal to the committed digests (final database ``5351925165a592eb``, as in sign-off 10), and the small views, the manifest and the digests were rebuilt byte for byte equal to those in ``views/``, so ``rebuilt`` passed on all seven items.
Every figure in sign-off's report equals sign-off 10's but the bench's run time, and so does the ``runs/signoff.csv`` that it wrote, so the figures and worst paths of runs/signoff-10.rst and runs/signoff-10-paths.txt stand for this run: 43,752 logic cells against at most 46,500, 46.517 mW on the workload run against the goal of 49.2 mW, setup +0.102 ns at the slow corner, hold +0.050 ns at the fast corner, static IR drop 0.117%, no DRC, LVS, antenna or electrical fault, and the latency check passed at both corners (4,862 pairs, 12 cycles each).
The own checks passed 7 of 7, every line of their summary (``build/scr/reports/own_checks.txt``) equal to sign-off 10's: all eight scan chains shifted through (4,595 scan flops), no unknown output after reset, and the clock, utilization and TopMetal2 figures of the integration notes.
The make took longer than sign-off 10's first make (1 h 39 min from synthesis to the final database), since a run of ``.ci/run`` shared the machine during the tree and routing stages; the thread count was 8 throughout, and no stage differs.
This machine has AVX-512 (family 26 model 2), where the builds of release 1.1 ran on family 25 model 1 without it, so the release 1.1 flow was not rebuilt here, and no build of the repaired RTL was made on the older model.

Release run
-----------

``signoff run signoff/scr.toml --release --out build/signoff-release`` was first started beside the make's own sign-off, before the make had written ``runs/signoff.csv``, and it failed ``record`` alone (30 passed), since it compared the figures with release 1.1's file (cell area, synthesized cells, wire length and excepted endpoints).
Run again once after the make had recorded its figures, it took 7 min::

    PASS  drc          3 of 3 items passed, 418 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS scr: 31 passed; not applicable: frozen, levels, faults

At the release bars sign-off runs neither the kit's extra DRC rules nor a density check; the make's own sign-off above ran the extra rules, and they passed.
Release 1.2 is this commit, 6301137.
