Bench 02: every bound of the power floor and lock rules, on both sides
=====================================================================

Nine one-line faults of ``rtl/scr_loop.sv`` passed every bench run of commit caad9d4 (the RTL of release 1.2, commit 2d69ebf), and so every test of CI.
Each is one statement of the rules of the specification, section Loop unit (Power floor; Updates and lock), changed at one bound:

.. list-table::
   :header-rows: 1

   * - Patch in ``tests/cases``
     - Line
     - Change
     - What the faulty RTL does
   * - ``lock_slope_low_inclusive.patch``
     - 473
     - ``slope_error > -16'sd64`` to ``>=``
     - sets the lock flag at e_s = -64
   * - ``lock_gain_low_inclusive.patch``
     - 474
     - ``gain_error > -13'sd256`` to ``>=``
     - sets the lock flag at e_g = -256
   * - ``lock_gain_high_inclusive.patch``
     - 474
     - ``gain_error < 13'sd256`` to ``<=``
     - sets the lock flag at e_g = 256
   * - ``floor_upper_equal_held.patch``
     - 470
     - ``upper_middle < ctrl_floor`` to ``<=``
     - holds a pair with F * 65536 <= Pu < (F + 1) * 65536
   * - ``floor_lower_equal_held.patch``
     - 471
     - ``lower_middle < ctrl_floor`` to ``<=``
     - the same for Pl
   * - ``floor_upper_bit33.patch``
     - 216
     - ``upper_large`` from ``pow_u[36:33]``
     - holds a pair with 2^32 <= Pu < 2^33 whose bits 31 to 16 lie below F
   * - ``floor_lower_bit33.patch``
     - 219
     - ``lower_large`` from ``pow_l[36:33]``
     - the same for Pl
   * - ``floor_upper_zero_dropped.patch``
     - 469
     - ``upper_zero`` left out of ``below_floor``
     - updates a pair with Pu = 0 at F = 0
   * - ``floor_lower_zero_dropped.patch``
     - 469
     - ``lower_zero`` left out of ``below_floor``
     - updates a pair with Pl = 0 at F = 0

``lock_slope_high_inclusive.patch`` (``slope_error < 16'sd64`` to ``<=``) is kept beside them; the earlier vectors already caught it.
No case met these bounds: no status read followed a pair at e_s = -64 or e_g = +-256, no edge power had bits 31 to 16 equal to a floor F above 0, no pair under F = 0xFFFF had an edge power from 2^32 to 2^33 - 1 with the other edge power above the floor, and no pair at F = 0 had exactly one edge power of 0.
Commit eeb7ece adds parts to ``muted`` and ``small_steps``; the RTL is unchanged, the first 18,932 lines of ``muted.vec`` and 28,404 of ``small_steps.vec`` (the lines before the tail of their earlier versions) are byte for byte as before, and the other ten vector files are unchanged.

The new parts
-------------

``small_steps`` (28,444 cycles before, 35,100 now): after the frames of the phase bounds (runs/bench-01.rst), still under freeze, 26 frames (110 to 135) repeat one flat frame whose impairments are tuned against the held table.
Once its eight slots hold this frame, pair q meets the errors ``EDGE_ERRORS[q % 8]`` of ``model/gen_cases.py`` exactly, in every update: e_s = -64, -63, 64, 63 with e_p = e_g = 0, then e_g = -256, -255, 256, 255 with e_p = e_s = 0.
12 status reads follow, one every other frame from frame 112.
The generator sets the offsets of subchannel q + 1 against those of subchannel q from the targets and moves them by the errors that the model's loop gives on the frame until they match, and refuses the case if an update that starts after frame 118 meets other errors.

``muted`` (18,972 cycles before, 32,796 now): after the loud frames of runs/bench-01.rst,

- frames 73 to 90, still under F = 0xFFFF: subchannels alternate between 1.5 and 1.9 times the loud magnitude of 9,741, so at every boundary one edge power is about 6.8e9 (from 2^32 to 2^33 - 1, bits 31 to 16 about 0x9700, below F) and the other about 1.1e10, above 2^33; every pair updates; 4 status reads
- frames 91 to 108, under F = 0x01A5: one repeated flat frame with edge powers near 2.5 * F * 65536, whose edge bins are scaled so that bits 31 to 16 of one edge power of boundary q are F (upper side, q mod 4 = 0; lower side, 1) or F - 1 (upper, 2; lower, 3), below 2^32; 4 status reads
- frames 109 to 126, under F = 0: random spectra in which the upper edge bins of boundary q are 0 (q mod 3 = 0) or the lower edge bins are 0 (q mod 3 = 1); 5 status reads

The generator refuses the case unless the loop updates of each part, once its eight slots hold its frames, meet on each side an edge power of each kind (2^32 to 2^33 - 1 below F, bits 31 to 16 at F, at F - 1, and 0 at F = 0) with the other side above the floor, and unless each control word applies at the first frame of its part and no entry is written in the loud frames.

Model variants
--------------

The model variants of ``model/gen_cases.py`` are now a changed floor rule of one side (powers from 2^31 or 2^33 on counted as large, a field equal to F held, a field of F - 1 passed, or a power of 0 passed) or changed bounds of one error (each bound of the slope and gain errors one LSB out or one LSB in, and the phase bounds of before).
A pair that a variant updates and the model holds is updated as if the floor were 0 and a power of 0 were 1, since the loop's arithmetic on a power of 0 is not modelled.
The four variants of runs/bench-01.rst give the same counts as before on the vectors of commit e1e8469.
The generator's output for the two cases::

    muted: the lower power floor from bit 31 changes 13900 output cycles and 12 status reads
    muted: the upper power floor from bit 31 changes 12780 output cycles and 16 status reads
    muted: the lower power floor from bit 33 changes 10604 output cycles and 12 status reads
    muted: the upper power floor from bit 33 changes 11340 output cycles and 12 status reads
    muted: the lower power floor holding F * 65536 changes 2948 output cycles and 6 status reads
    muted: the upper power floor holding F * 65536 changes 4216 output cycles and 6 status reads
    muted: the lower power floor passing F * 65536 - 1 changes 7331 output cycles and 6 status reads
    muted: the upper power floor passing F * 65536 - 1 changes 9190 output cycles and 9 status reads
    muted: the lower power of 0 not held changes 926 output cycles and 2 status reads
    muted: the upper power of 0 not held changes 512 output cycles and 0 status reads
    muted: 32796 cycles, 1707571 bytes, 38 reads, 7 control applies, 223 loop updates, 0 idle cycles
    small_steps: the phase lock bound -256 inclusive changes 0 output cycles and 9 status reads
    small_steps: the phase lock bound 256 inclusive changes 0 output cycles and 9 status reads
    small_steps: the slope lock bound -64 inclusive changes 0 output cycles and 7 status reads
    small_steps: the slope lock bound 64 inclusive changes 0 output cycles and 19 status reads
    small_steps: the slope lock bound -63 exclusive changes 0 output cycles and 7 status reads
    small_steps: the slope lock bound 63 exclusive changes 0 output cycles and 22 status reads
    small_steps: the gain lock bound -256 inclusive changes 0 output cycles and 5 status reads
    small_steps: the gain lock bound 256 inclusive changes 0 output cycles and 8 status reads
    small_steps: the gain lock bound -255 exclusive changes 0 output cycles and 8 status reads
    small_steps: the gain lock bound 255 exclusive changes 0 output cycles and 7 status reads
    small_steps: 35100 cycles, 1868626 bytes, 55 reads, 8 control applies, 240 loop updates, 0 idle cycles

The variants that pass a field of F - 1 change outputs from line 3,248 and 3,520 already, in the first part of ``muted``, where the noise-level subchannel 11 gives edge powers below 65,536 under F = 1.
The whole generator run (all twelve cases) took 58 s and wrote the same files.

Bench runs
----------

Each run is ``signoff run signoff/scr.toml --only design,bench`` in a copy of the checkout, with the RTL fault applied from ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - RTL
     - vectors of caad9d4
     - vectors of eeb7ece
   * - unchanged
     - PASS, 16 of 16
     - PASS, 16 of 16
   * - ``lock_slope_low_inclusive.patch``
     - PASS, 16 of 16
     - FAIL in ``small_steps`` alone: ``status read of cycle 31636: ring_out gave 7f7e004ca3f0e2ffc0, expected 7d7c004ca3f0e2ffc0`` (7 mismatches)
   * - ``lock_slope_high_inclusive.patch``
     - FAIL in ``small_steps``: ``status read of cycle 6324`` (13 mismatches)
     - FAIL in ``small_steps`` alone: ``status read of cycle 6324`` (19 mismatches)
   * - ``lock_gain_low_inclusive.patch``
     - PASS, 16 of 16
     - FAIL in ``small_steps`` alone: ``status read of cycle 32680: ring_out gave 7574004ca3f0e2ffc0, expected 5554004ca3f0e2ffc0`` (5 mismatches)
   * - ``lock_gain_high_inclusive.patch``
     - PASS, 16 of 16
     - FAIL in ``small_steps`` alone: ``status read of cycle 31114: sts_lock 1, expected 0`` (8 mismatches)
   * - ``floor_upper_equal_held.patch``
     - PASS, 16 of 16
     - FAIL in ``muted`` alone: ``cycle 26192: sw_valid 1 sw_sof 0 sw_sub 5 sw_data fceafd0903e901c0, expected 1 0 5 fc89012d02ddfdb8`` (200 mismatches, the bench's stop)
   * - ``floor_lower_equal_held.patch``
     - PASS, 16 of 16
     - FAIL in ``muted`` alone: ``cycle 26464: sw_valid 1 sw_sof 0 sw_sub 6 sw_data fee7036a00a20386, expected 1 0 6 fe42032bffe6039c`` (200 mismatches)
   * - ``floor_upper_bit33.patch``
     - PASS, 16 of 16
     - FAIL in ``muted`` alone: ``cycle 19504: sw_valid 1 sw_sof 0 sw_sub 3 sw_data 18c4b768422dd936, expected 1 0 3 0dd2c83d2e80de43`` (200 mismatches)
   * - ``floor_lower_bit33.patch``
     - PASS, 16 of 16
     - FAIL in ``muted`` alone: ``cycle 19504``, the same line (200 mismatches)
   * - ``floor_upper_zero_dropped.patch``
     - PASS, 16 of 16
     - FAIL in ``muted`` alone: ``cycle 30416: sw_valid 1 sw_sof 0 sw_sub d sw_data f1d50368fbb4097a, expected 1 0 d 00f7152c0c2f08fc`` (200 mismatches)
   * - ``floor_lower_zero_dropped.patch``
     - PASS, 16 of 16
     - FAIL in ``muted`` alone: ``cycle 30290: sw_valid 1 sw_sof 0 sw_sub 5 sw_data 03f601ddfb65f8ec, expected 1 0 5 033dff34f9e5fdfb`` (200 mismatches)
   * - the four patches of runs/bench-01.rst
     - (runs/bench-01.rst)
     - FAIL in ``muted`` at cycles 14448 and 14720 and in ``small_steps`` at the status reads of cycles 25492 and 24970, as before (9 mismatches each for the phase bounds, 6 and 7 before)

The first failing line of each floor fault is the first output line that its model variant changes, and the first failing status read of each lock fault, with its count of mismatches, is that of its variant; the two bit-33 faults first change an output at the same line.
The variant that passes a power of 0 on the upper side changes no status read, so that fault shows only in ``sw_data``.

The generator's own checks
--------------------------

Each fault below was applied to a copy of ``model/`` and the generator run for the named case:

- ``bounds_inside.patch``, which now also moves the slope and gain targets of the new frames one LSB inside the bounds: ``small_steps: the slope lock bound -64 inclusive leaves every output and status read unchanged``, the same for the gain bounds -256 and 256, ``small_steps: not written``, exit status 1.
  The phase bounds -256 and 256 and the slope bound 64 still change reads, from boundaries that meet them by chance within one LSB of their targets or in the earlier frames, as the runs of runs/bench-01.rst showed for the 256 bound.
- ``middle_fields_moved.patch`` (fields F + 1 and F - 2 in place of F and F - 1): four refusals ``no loop update meets an edge power at F (below F) on the upper (lower) side``, both variants that hold a field of F leave every output and status read unchanged, ``muted: not written``, exit status 1
- ``shift_steps_missing.patch``: ``no loop step under kg = 3, ...``, exit status 1, as before

``loud_below_bit31.patch`` of runs/bench-01.rst is removed: with it the loud frames keep their edge powers below 2^31, but the first frames of the new part mix loud and louder slots into edge powers from 2^31 to 2^32, so both bit-31 variants still change outputs (8,512 and 10,604 cycles) and the generator rightly writes the case.
The unit tests in ``model/test_gen_cases.py`` run every variant on hand-made sums at and beside its bound, and the edge power kinds, the error check, the scaled edges, the field search (and its refusal where no scale can reach the field) and the tuning of impairments on hand-made inputs.

Sources
-------

``signoff run signoff/scr.toml --only lock,design,bench,coverage,mutants`` on a clone of commit eeb7ece: PASS, bench 16 of 16 (9 s), lines 100% (881 of 881), branches 99.681% (312 of 313, not ``rtl/scr_reset_sync.sv:22``), mutants 27 of 30 (2 others proved equivalent) and 19 of 20 in control logic, with the four survivors 10, 20, 23 and 102 of before.
None of the faults above is of a kind that the mutant draw makes; this check does not show them.
