Bench 01: the power floor across bit 31 and the phase lock bounds
=================================================================

Two one-line faults of ``rtl/scr_loop.sv`` passed every bench run of commit 2c96172, and so every test of CI:

- ``lower_large <= |pow_l[36:31];`` in place of ``|pow_l[36:32]``: a lower edge power from 2^31 up to F * 65536 passes the power floor
- ``($signed(phase_error) >= -16'sd256)`` in place of ``>``: a phase error of exactly -256 sets the lock flag

No case had an edge power of 2^31 or more under a power floor above 0x8000, where the compare of bits 31 to 16 with F decides, and no pair met a phase error of exactly -256.
Commit e1e8469 adds a part to two cases, and the same faults on the other side (``upper_large`` from ``pow_u[36:31]``, and a phase error of 256 taken as locked) are tested with them.
The RTL is that of commit 2d69ebf, unchanged, and the other ten vector files are byte for byte those of before.

The new parts
-------------

``muted`` (12,572 cycles before, 18,972 now):
after its first 48 frames, a control word with the power floor F = 0xFFFF applies at the frame start of frame 49, and 24 flat frames follow, in which every sample of the spectrum has the magnitude 9,741 and a random phase.
The subchannels alternate between 1.5 and 1 times that magnitude, so at every boundary one edge power is about 3.04e9, between 2^31 and F * 65536 = 0xFFFF0000, and the other about 6.8e9.
Every pair stays below the floor, no entry is written, and 8 status reads follow.

``small_steps`` (21,788 cycles before, 28,444 now):
after its first 84 frames, a control word with freeze applies at the frame start of frame 86, and 24 flat frames follow whose gains, phases and slopes cancel the held table entries, so that boundary q meets the phase error -256, -255, 256 or 255 in turn (q mod 4), with slope and gain errors near 0.
The held entries come from a first model run of the case, and the generator refuses the case if the table of the final run differs from it at frame 86.
11 status reads show the lock flags.

The generator (``model/gen_cases.py``) runs each of the two cases again with the model's loop rule changed as each fault changes it (a model variant), and refuses a case in which a variant leaves every output and status read unchanged.
Its output for the two cases::

    muted: the lower power floor from bit 31 changes 1920 output cycles and 0 status reads
    muted: the upper power floor from bit 31 changes 1520 output cycles and 3 status reads
    muted: 18972 cycles, 982414 bytes, 25 reads, 5 control applies, 122 loop updates, 0 idle cycles
    small_steps: the phase lock bound -256 inclusive changes 0 output cycles and 6 status reads
    small_steps: the phase lock bound 256 inclusive changes 0 output cycles and 7 status reads
    small_steps: 28444 cycles, 1509960 bytes, 43 reads, 8 control applies, 191 loop updates, 0 idle cycles

So the bound values are met 6 and 7 times in status reads; the frozen frames give each boundary its target within one LSB, and a boundary aimed at -256 sometimes meets -257 or -255.

Bench runs
----------

Each run is ``signoff run signoff/scr.toml --only design,bench`` in a copy of the checkout, with the RTL fault applied from ``tests/cases`` (the first line of each patch says what it breaks).

.. list-table::
   :header-rows: 1

   * - RTL
     - vectors of 2c96172
     - vectors of e1e8469
   * - unchanged
     - PASS, 16 of 16
     - PASS, 16 of 16 (RTL simulation 2.6 s for the 12 runs, 2.55 s before)
   * - ``floor_lower_bit31.patch``
     - PASS, 16 of 16
     - FAIL in ``muted`` alone: ``cycle 14448: sw_valid 1 sw_sof 0 sw_sub 7 sw_data e0ef268e1c872876, expected 1 0 7 06aa2c362c7a0489`` (200 mismatches, the bench's stop)
   * - ``floor_upper_bit31.patch``
     - PASS, 16 of 16
     - FAIL in ``muted`` alone: ``cycle 14720: sw_valid 1 sw_sof 0 sw_sub 8 sw_data d039071c0b082f07, expected 1 0 8 eaf82f2530d410bc`` (200 mismatches)
   * - ``lock_phase_low_inclusive.patch``
     - PASS, 16 of 16
     - FAIL in ``small_steps`` alone: ``status read of cycle 25492: ring_out gave c376004ca3f0e2ffc0, expected c174004ca3f0e2ffc0`` (6 mismatches)
   * - ``lock_phase_high_inclusive.patch``
     - PASS, 16 of 16
     - FAIL in ``small_steps`` alone: ``status read of cycle 24970: ring_out gave c3f4004ca3f0e2ffc0, expected c374004ca3f0e2ffc0`` (7 mismatches)

The first failing cycle of each floor fault is the first output cycle that its model variant changes, and the count of failing status reads of each bound fault is the count of reads that its variant changes.

The generator's own checks
--------------------------

Each fault below was applied to a copy of ``model/`` and the generator run for the named case:

- ``loud_below_bit31.patch`` (magnitude 8,000, so every loud edge power is below 2^31): ``muted: the lower power floor from bit 31 leaves every output and status read unchanged``, the same for the upper side, ``muted: not written``, exit status 1
- ``bounds_inside.patch`` (phase errors -255, -254, 255 and 254): ``small_steps: the phase lock bound -256 inclusive leaves every output and status read unchanged``, ``small_steps: not written``, exit status 1; the 256 bound still changed 4 reads, since a boundary aimed at 255 sometimes meets 256
- ``shift_steps_missing.patch``, its context moved to the new line numbers: ``no loop step under kg = 3, ...``, exit status 1, as before

The check of the held table refused an earlier version of ``small_steps``, whose look-ahead build drew frames from the case's own random spectra and so changed the data of the final build.
The unit tests in ``model/test_gen_cases.py`` run each variant on hand-made sums at and beside the bound values, a case too short for any loop update (refused by the variant check), and the two segment checks on hand-made records.

Sources
-------

``signoff run signoff/scr.toml --only lock,design,bench,coverage,mutants`` on the working tree of these vectors: PASS, lines 100% (881 of 881), branches 99.681% (312 of 313, not ``rtl/scr_reset_sync.sv:22``), mutants 27 of 30 (2 others proved equivalent) and 19 of 20 in control logic, with the four survivors 10, 20, 23 and 102 of before.
The draw has two mutants on these lines, ``|pow_u[36:32]`` stuck at 1 and ``|pow_l[36:32]`` inverted, both caught in ``muted``, and none of the four faults above, which change a bit range or a comparison and are not among the kinds of change that the draw makes; this check does not show them.
