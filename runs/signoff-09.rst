Sign-off 09: release 1.1
========================

``make -j2 THREADS=8 signoff`` in a clean clone of commit b2f37ee with an empty ``build/``, at another path than sign-off 08 and with the specification's locked limits beside it.
The make took 1 h 52 min (synthesis at 18:55, final database at 20:02, latency check from 20:03 to 20:17, sign-off done at 20:37 with its DRC at 20 min of it, own checks at 20:45), and sign-off gave::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1182 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scr: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote.
The machine's record (``build/scr/reports/machine.txt``) is that of sign-off 08, threads 8 and no glibc tunables.

Commit b2f37ee differs from sign-off 08's commit b7426e7 by the view writer, which now gives each corner's Liberty model constraints of its own, and by the slow model and manifest of sign-off 08, which it commits (runs/signoff-08.rst, The verdict).
No stage reads the view writer, and every stage and step of this build came out equal to the committed digests (final database ``464957096939d0c8``, as in sign-off 08).
The small views, the manifest and the digests were rebuilt byte for byte equal to those in ``views/``, so ``rebuilt`` passed on all seven items.

Every figure in sign-off's report equals sign-off 08's, and so does every line of the own checks' summary (``build/scr/reports/own_checks.txt``), so the figures, the power split, the worst paths and the own checks of runs/signoff-08.rst and runs/signoff-08-paths.txt stand for this run: 47.227 mW on the workload run against the goal of 49.2 mW, setup +0.121 ns at the slow corner, hold +0.024 ns at the fast corner, static IR drop 0.116%, no DRC, LVS, antenna or electrical fault, the latency check passed at both corners (4,862 pairs, 12 cycles each), and all eight scan chains shifted through in the own simulation.
The view checks read as in sign-off 08's clean run: the models within 0.0009 ns (slow) and 0.0006 ns (fast) of the flat block with derates at 1, the SDC views within 0.0015 ns of the constraints.

Release run
-----------

``signoff run signoff/scr.toml --release --out build/signoff-release`` was run once on this build after the make had recorded its figures, and took 7 min::

    PASS  drc          3 of 3 items passed, 413 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS scr: 31 passed; not applicable: frozen, levels, faults

At the release bars sign-off runs neither the kit's extra DRC rules nor a density check; the make's own sign-off above ran the extra rules (1,182 s), and they passed.
Release 1.1 is this commit, b2f37ee.
