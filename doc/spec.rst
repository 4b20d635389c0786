===========================
Malachite-SCR specification
===========================

Malachite-SCR removes the gain, phase and delay steps between neighboring subchannels of one beam before the switch.
The channelizer splits each beam into 16 subchannels of 32 bins, and the separate down-conversion and routing paths leave a step at every subchannel boundary.
The block measures each step on the edge bins that overlap at the boundary, filters it in first-order loops, and corrects every bin in two lanes with a fixed latency.
It is hardened as one flat IHP SG13G2 block, ``scr``, clocked at 140 MHz, with four two-port 256 x 32 SRAMs.
The processor chip carries four copies, one per beam port.

The port list, the ring protocol and the outcome of every request that can meet another are given in the Malachite-SCR interface specification.
This document fixes the function, the formats and the physical plan.
The Python reference model implements every rule below bit for bit, and the RTL matches it bit for bit and, where a cycle is stated, cycle for cycle.


Overview
========

Each cycle the channelizer delivers one pair of bins (two complex samples).
A frame is 256 valid pairs, 16 pairs for each of the 16 subchannels, and one frame arrives every 256 cycles without backpressure.
The input stage registers the pair, counts its position in the frame and checks the frame markers.
The capture stage writes the four bins at each edge of every subchannel into four history SRAMs, which hold the newest 8 frames.
Once every 8 frames the correlator reads each of the 15 adjacent pairs of subchannels from the histories and accumulates the cross-products and the edge powers.
The loop unit turns these sums into phase, slope and gain errors and updates one entry of a 16-entry table.
The table loads one coefficient register at the start of every subchannel, and two correction lanes apply its gain, phase and slope to the even and the odd bin of every pair.
A daisy-chained register ring on its own clock sets the loop gains and modes and reads the status.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 30 50

   * - Module
     - Instance
     - Function
   * - ``scr_input``
     - ``u_input``
     - input flops, positions, frame markers, slot states, alarm, correlator starts
   * - ``scr_capture``
     - ``u_capture``
     - history writes of the edge bins
   * - ``scr_hist_ram``
     - ``u_hist_ue``, ``u_hist_uo``, ``u_hist_le``, ``u_hist_lo``
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` with read-data flops
   * - ``scr_corr``
     - ``u_corr``
     - cross-product and power sums of one adjacent pair
   * - ``scr_loop``
     - ``u_loop``
     - vectoring CORDIC, log2, loop filters, lock flags, table writes
   * - ``scr_table``
     - ``u_table``
     - 15 table entries, prefetch, gain compensation, coefficient register
   * - ``scr_lane``
     - ``u_lane0`` (even bins), ``u_lane1`` (odd bins)
     - gain multiply, phase ramp, rotator, rounding
   * - ``scr_ring``
     - ``u_ring``
     - ring segment, control shadow, status copy, crossings
   * - ``scr_sync``, ``scr_reset_sync``, ``scr_reset_seen``, ``scr_clock_gate``
     -
     - synchronizer of two or three flops, reset synchronizer, the other domain's reset seen through this domain's clock, wrapper of ``sg13g2_slgcp_1``

Constants and the sizing parameter live in the package ``scr_pkg``.
``ROT_ITERATIONS`` sets the number of rotator iterations in the lanes.
It is 12, and 12 to 14 are accepted.
The value was chosen at the first synthesis, where it gave the size nearest the planned cell count (see Size).


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 7.14 ns (140 MHz)
     - every unit except the ring side of ``scr_ring``
   * - ``clk_ring``
     - 50 ns (20 MHz)
     - ring segment, shadow, status copy, ``sts_*``. Asynchronous to ``clk``.
   * - both, in scan shift
     - 40 ns (25 MHz)
     - ``shift`` mode with ``scan_en`` = 1 and ``scan_mode`` = 1

The block has two modes for timing, ``func`` and ``shift``.

``rst_n`` resets the core domain and ``rst_ring_n`` the ring domain.
Both are active low and asserted asynchronously.
Each reset passes through an ``scr_reset_sync`` in its own domain.
A reset synchronizer clears at once and releases after two rising edges of its clock.
With ``scan_mode`` = 1 it passes the raw reset so that the flops stay controllable in test.
The other domain sees each reset through an ``scr_reset_seen`` on its own clock.
Its first flop, a catch flop that the reset clears at once, catches a reset even while that clock is stopped, and two stages reset by the seeing domain's synchronized reset follow.
Its output (``rst_ring_in_core_n`` in the core, ``rst_core_in_ring_n`` in the ring domain) changes only at edges of the seeing domain's clock.
It falls at the second or third edge after the reset asserts and rises at the third or fourth edge after it ends.
It is also 0 while the seeing domain is in its own reset, until the fourth or fifth edge after that reset ends.
Every flop has an asynchronous active-low reset from the synchronized reset of its domain, except the catch flops, which the other domain's reset clears, and the two crossing source registers (the control shadow and the core status register, see Clock domains and crossings).

The minimum length of each reset is 150 ns, which is 3 ``clk_ring`` cycles or 21 ``clk`` cycles.
Every flop with a reset clears at assertion, and a catch flop holds a reset of any length until the other clock samples it, so the length is set by the clocked logic that must see the reset in the other domain.
A receiver drops its ready level at the edge after it sees the sender's reset, which is the third edge of its own clock after the assertion, or the fourth for an assertion in the resolution window of the first stage.
The reset must last that long so that the sender's two-flop ready synchronizer, which the sender's own reset holds, finds the level dropped and the sender starts again after the reset.
At an unknown phase three ``clk_ring`` edges can take three periods, and an assertion in the resolution window lies at an edge, so the fourth edge then comes three periods after it.
The core's ready synchronizer first samples at the third ``clk`` edge after the reset ends at the earliest, which covers the resolution window.
``clk`` is seven times faster and never sets the length.

While a domain is in reset its input ports take nothing and its outputs are 0.
A reset of one domain alone returns that domain to its defaults while the other keeps running.
What the other domain then sees is set by the crossings.


Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Quantity
     - Format
     - Scale
   * - I and Q samples
     - 16-bit two's complement
     -
   * - gain G
     - U2.14, unsigned 16-bit
     - 16384 is unity
   * - phase P
     - 16-bit fraction of a turn, modulo 2^16
     - 65536 is one turn
   * - slope S
     - 16-bit signed fraction of a turn per bin
     -
   * - stored G, P, S
     - 23 bits, the 16-bit value followed by 7 fraction bits
     - P modulo 2^23, S signed
   * - CORDIC angle z
     - signed, 2^-20 turn per LSB
     -
   * - log2 value
     - Q6.12, unsigned
     - 4096 is one octave

The lanes, the loop and the status read the 16-bit value of an entry, which is the stored value shifted right by 7 (arithmetic for S).
The CORDIC angle table is ``ATAN[i] = round(atan(2^-i) / (2 pi) * 2^20)`` for i = 0 to 15, which gives
131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.

In the formulas below all arithmetic is on exact integers, ``>>>`` is an arithmetic shift (floor), ``sext16(v)`` is v modulo 2^16 read as a signed 16-bit value, and ``bitlen(v)`` is the number of bits of v for v >= 0 and of ``~v`` for v < 0.


Input and frame tracking
========================

The input flops register ``ch_valid``, ``ch_sof``, ``ch_sub`` and ``ch_data`` with no logic ahead of them.
C1 is the cycle in which the input flops hold a pair, and every cycle rule below counts from it.
A cycle with ``ch_valid`` = 0 is invalid and advances nothing.

After ``rst_n`` the input is unsynchronized.
The first valid pair with ``ch_sof`` = 1 synchronizes it, and that pair and every later valid pair are counted.
Pairs that arrive before it are not counted or captured, and the lanes pass them unchanged with the normal latency.

Position ``pos`` (8 bits) is 0 for a pair with ``ch_sof`` = 1 and the previous counted pair's position plus 1 (modulo 256) otherwise.
A pair carries index ``j = pos mod 16`` within subchannel ``s = pos >> 4``, and bins ``b = 2j`` (even, lane 0) and ``2j + 1`` (odd, lane 1).
The frame counter ``w`` (3 bits) is set to 0 by the first ``ch_sof`` after reset and incremented modulo 8 by every later ``ch_sof``.
A position that wraps to 0 without a ``ch_sof`` keeps ``w``.
The block position ``bpos = {w, pos}`` (11 bits) places a pair within a block of 8 frames.

Three marker errors are checked.
Each is an error event in C1 of the pair that shows it.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Error
     - Condition
     - Frame charged
   * - subchannel
     - a counted pair has ``ch_sub`` different from ``s``
     - current frame
   * - frame length
     - a valid ``ch_sof`` whose previous counted pair did not have ``pos`` = 255
     - the frame that ends
   * - missing start
     - a counted pair without ``ch_sof`` follows a pair with ``pos`` = 255
     - current frame, which keeps ``w``

The first ``ch_sof`` after reset ends no frame and cannot raise the frame length error.
The coefficients of a pair always follow the counted position, never ``ch_sub``.

Slots
-----

Each frame count ``w`` has a slot that records whether the history words written under it form a correct frame.
A slot is in one of four states, and it also keeps one bit ``prev_good``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - empty
     - nothing has been written since ``rst_n``
   * - filling
     - the current frame is being written and no error has been found
   * - good
     - the frame ended at ``pos`` = 255 with no error
   * - bad
     - an error was found in the frame

``rst_n`` sets every slot to empty and every ``prev_good`` to 0.
A valid ``ch_sof`` that starts frame ``w_new`` first closes the frame that ends (``w_old``).
That slot becomes good if the frame had no error and its last counted pair had ``pos`` = 255, and bad otherwise (a slot that is already bad stays bad).
Then ``prev_good[w_new]`` takes 1 if slot ``w_new`` was good and 0 otherwise, and slot ``w_new`` becomes filling.
An error charged to the current frame sets its slot to bad at once, and the slot stays bad until it is refilled.
Slot changes take effect at the end of C1 of the pair that causes them.

The alarm is sticky.
It is set whenever a slot goes from filling to bad, and it is cleared only by ``alarm_clear`` from the ring or by ``rst_n``.
If the clear and a slot turning bad fall on the same edge, the alarm stays set.
The frame error count (8 bits, saturating at 255) counts the same events, so a ``ch_sof`` that closes a short frame while the new pair shows a subchannel error adds 2.
An empty slot never raises the alarm.


Edge capture and histories
==========================

Pairs with ``j`` = 14 and 15 carry the upper edge of a subchannel (bins 28 to 31), and pairs with ``j`` = 0 and 1 the lower edge (bins 0 to 3).
Every counted pair on an edge writes its even bin to the even history and its odd bin to the odd history of that edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - History
     - Writes
     - Contents
   * - ``u_hist_ue``
     - ``j`` = 14, 15, even bin
     - bins 28 and 30
   * - ``u_hist_uo``
     - ``j`` = 14, 15, odd bin
     - bins 29 and 31
   * - ``u_hist_le``
     - ``j`` = 0, 1, even bin
     - bins 0 and 2
   * - ``u_hist_lo``
     - ``j`` = 0, 1, odd bin
     - bins 1 and 3

The address is ``{w[2:0], s[3:0], j[0]}`` and the data word is ``{Q[15:0], I[15:0]}`` of the bin.
The write enable, address and data are registered, so the SRAM takes the write at the end of C2.
Each SRAM therefore holds 16 subchannels x 2 bins x 8 frames.

``scr_hist_ram`` uses port A to write (``A_MEN`` = ``A_WEN`` = write enable and not ``scan_mode``, ``A_REN`` = 0) and port B to read (``B_MEN`` = ``B_REN`` = read enable and not ``scan_mode``, ``B_WEN`` = 0).
``A_DLY`` and ``B_DLY`` are tied to 1, both bit masks to all ones and every BIST input to 0.
Read data are registered by 32 flops placed at the ``B_DOUT`` pins, so a read address presented in one cycle gives data in the flops two cycles later.
The macro has no conflict handling between its ports, and the schedule below keeps reads and writes of one address apart in correct frames.
SRAM contents are not cleared by reset, and the slot states keep unwritten words out of the sums.


Correlator
==========

Adjacent pair q (0 to 14) compares the upper edge of subchannel q with the lower edge of subchannel q+1, bin 28+k against bin k for k = 0 to 3, over the 8 slots.
Pair q starts at a fixed block position, and its start happens in C1 of the counted pair whose ``bpos`` equals it.
That cycle is called ``t_start`` below.
A start that comes fewer than 128 cycles after the previous start that was not dropped, valid or not, is dropped, and the pair waits for the next block.

.. list-table:: Correlator starts
   :header-rows: 1
   :widths: 10 15 10 10 20 35

   * - q
     - ``bpos``
     - ``w``
     - ``pos``
     - ``16q + 18``
     - current slot test
   * - 0
     - 32
     - 0
     - 32
     - 18
     - filling
   * - 1
     - 304
     - 1
     - 48
     - 34
     - filling
   * - 2
     - 576
     - 2
     - 64
     - 50
     - filling
   * - 3
     - 848
     - 3
     - 80
     - 66
     - filling
   * - 4
     - 1120
     - 4
     - 96
     - 82
     - filling
   * - 5
     - 1392
     - 5
     - 112
     - 98
     - filling
   * - 6
     - 1664
     - 6
     - 128
     - 114
     - filling
   * - 7
     - 1936
     - 7
     - 144
     - 130
     - filling
   * - 8
     - 160
     - 0
     - 160
     - 146
     - filling
   * - 9
     - 432
     - 1
     - 176
     - 162
     - filling
   * - 10
     - 704
     - 2
     - 192
     - 178
     - filling
   * - 11
     - 976
     - 3
     - 208
     - 194
     - filling
   * - 12
     - 1248
     - 4
     - 224
     - 210
     - filling
   * - 13
     - 1520
     - 5
     - 240
     - 226
     - filling
   * - 14
     - 1792
     - 7
     - 0
     - 242
     - ``prev_good``

The starts follow ``start(q) = (256 (q mod 8) + 16 (q + 2)) mod 2048``.
Sorted, they are at least 128 apart, so in correct frames every pair is accumulated once per block and no start is dropped.
Pair q's newest words are written by position 16q + 17 (plus the write cycle) and its oldest are overwritten from position 16q + 14 of the next frame with the same ``w``.
Every read of pair q falls between the two, so a correct frame never reads and writes one address in the same cycle.

Slot validity
-------------

A start is valid when every slot holds a complete, correct frame for the words that pair q reads.
Validity is decided once, on the slot states held in cycle ``t_start`` + 1, so it includes the changes made by the start pair itself (for pair 14, whose start pair carries the ``ch_sof``, the close of the frame that ends and the new ``prev_good``).
The start is valid when both of these hold:

- every slot other than the current slot ``w`` is good
- for the current slot, if ``pos`` >= 16q + 18 at the start (pair q's words were written in this frame) the slot is filling, and otherwise ``prev_good[w]`` = 1

In the fixed schedule pairs 0 to 13 use the first test and pair 14 the second, as the table shows.
After ``rst_n`` with correct frames from the first ``ch_sof`` on, the first valid start of pair 7 falls in frame 7 and that of every other pair in the second block (frames 8 to 15), so every first write falls in the second block.

Sums
----

The sums are formed from the history words of pair q as they stand at ``t_start``.
For slot v (0 to 7) and k (0 to 3), u is bin 28+k of subchannel q and l is bin k of subchannel q+1, each as ``I + jQ``::

    C_k  = sum over v of conj(u) * l
           re = uI*lI + uQ*lQ,  im = uI*lQ - uQ*lI     (36-bit signed each)
    Pu   = sum over v, k of uI^2 + uQ^2                (37-bit unsigned)
    Pl   = sum over v, k of lI^2 + lQ^2                (37-bit unsigned)

Bin 28+k is read from ``u_hist_ue`` for even k and ``u_hist_uo`` for odd k, at ``{v, q, k >> 1}``.
Bin k is read from ``u_hist_le`` for even k and ``u_hist_lo`` for odd k, at ``{v, q+1, k >> 1}``.
The correlator has one complex multiplier (four real 16 x 16 multipliers).
For each of the 32 bin pairs it forms the cross-product in one cycle and both powers in the next, so a pair takes 64 cycles.
The sums are final by ``t_start`` + 70.


Loop unit
=========

The loop unit takes the sums of pair q and writes entry q+1 of the table in cycle ``W = t_start + 184`` exactly.
The table flops hold the new values from W + 1.
The control values that the loop uses (shift gains, power floor, freeze) are those in force in cycle W.
Entries q and q+1 are read as they stand in cycle W.
Only the loop writes the table, and the previous write comes no later than ``t_start`` + 56, so any read between ``t_start`` + 64 and W gives the same values.

Normalization
-------------

The eight values ``re(C_k)`` and ``im(C_k)`` share one shift.
With ``m`` the largest ``bitlen`` among them, ``sh = max(0, m - 17)``, and each value becomes ``v >>> sh``, which fits 18-bit signed.

Vectoring CORDIC
----------------

Each normalized ``(x, y) = (re, im)`` for k = 0 to 3 is vectored to the x axis::

    z = 0
    if x < 0: x, y, z = -x, -y, 2^19
    for i in 0 .. 15:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    psi_k = ((z + 8) >> 4) mod 2^16

Each right-hand side uses the x and y of the previous iteration.
``psi_k`` is the measured phase of bin k of the boundary in 16-bit turn units.

Log2
----

The log2 of a positive integer v of up to 37 bits is formed from a 65-entry table with linear interpolation::

    n    = bitlen(v) - 1
    f16  = (((v << 47) >> n) >> 31) & 0xFFFF       16 bits below the leading one
    idx  = f16 >> 10
    r    = f16 & 1023
    T[i] = round(log2(1 + i/64) * 4096)            i = 0 .. 64, T[64] = 4096
    L    = T[idx] + (((T[idx+1] - T[idx]) * r) >> 10)
    log2(v) = n * 4096 + L

Measured steps
--------------

The phase step and the slope step are the least-squares line through the four bin phases, taken relative to ``psi_0`` to avoid the wrap::

    e1    = sext16(psi_1 - psi_0)
    e2    = sext16(psi_2 - psi_0)
    e3    = sext16(psi_3 - psi_0)
    sigma = ((-e1 + e2 + 3*e3) * 6554) >>> 16
    phi   = (psi_0 + (((4*e1 + e2 - 2*e3) * 6554) >>> 16)) mod 2^16

Errors
------

Let ``G0``, ``P0``, ``S0`` be the 16-bit values of entry q and ``G1``, ``P1``, ``S1`` those of entry q+1.
Entry 0 is fixed at G = 16384, P = 0 and S = 0, and every entry is referenced to it.
The lanes apply phase ``P + S b`` at bin b, so after correction bin 28+k of subchannel q and bin k of subchannel q+1 differ by the measured step plus ``P(q+1) - P(q) - 28 S(q) + (S(q+1) - S(q)) k``.
The errors are the corrected steps::

    e_p = sext16(phi + P1 - P0 - 28*S0)
    e_s = clamp(sigma + S1 - S0, -32768, 32767)
    e_g = clamp(((log2(Pl) - log2(Pu)) >>> 1) + log2(G1) - log2(G0), -4096, 4095)

The phase error is taken modulo a turn.
The gain error compares log2 values, so the loop settles at the true amplitude ratio at every entry gain.

Power floor
-----------

A pair whose edge power is too small for a measurement is not updated.
If ``Pu`` or ``Pl`` is 0, or ``Pu < F * 65536``, or ``Pl < F * 65536`` (F is the ``power_floor`` field), lock flag q is cleared and the table is not written.
This holds whether or not freeze is set.

Updates and lock
----------------

Otherwise lock flag q is set to 1 when ``|e_p| < 256``, ``|e_s| < 64`` and ``|e_g| < 256``, and to 0 otherwise.
Unless freeze is in force, the stored values of entry q+1 (``P1x``, ``S1x``, ``G1x``, 23 bits each) are updated with the shift gains ``kp``, ``ks`` and ``kg`` (0 to 7)::

    P1x = (P1x - (e_p << (7 - kp))) mod 2^23
    S1x = clamp(S1x - (e_s << (7 - ks)), -2^22, 2^22 - 1)
    G1x = clamp(G1x - ((5 * G1 * e_g) >>> (8 + kg)), 128, 2^23 - 1)

The factor 5/8 is close to ln 2, so near settling an update at kg = 0 removes 0.90 of the gain error, and with a loop gain below 1 the chain of gain loops, in which entry q+1 follows entry q, settles at every kg.
The 7 fraction bits keep every shifted phase and slope error.
A positive gain error moves the entry only once 5 * G1 * e_g reaches 2^(8 + kg), which matters only for entry gains far below unity.
The gain stays between 1 LSB and the top of U2.14.
The three fields of an entry are written in the same cycle.
With freeze the lock flags are still evaluated and the table holds.
At kp = 0 or ks = 0 each block's measurement noise passes unfiltered into the entries and adds up along the chain, so the lock flags can drop again after lock.

Cancellation
------------

The whole pair has no effect (no write, lock flags unchanged) if its start was not valid, or if an error event occurs in any cycle from ``t_start`` + 1 to W inclusive.
An error found after the start therefore stops an update that rests on a frame later found to be wrong.

The lock flags ``lock[0]`` to ``lock[14]`` are 0 after ``rst_n`` and change only in cycle W of their pair.
``sts_lock`` reports their AND through the status crossing.


Table and coefficient register
==============================

The table has 16 entries.
Entry 0 is the constant G = 16384, P = 0, S = 0 and has no flops.
Entries 1 to 15 hold G, P and S as three 23-bit registers each, reset to G = 16384 << 7, P = 0 and S = 0.
Each entry's registers sit behind their own ``scr_clock_gate``, enabled by the write to that entry.

The lanes take the gain with the rotator's gain compensation folded in::

    K  = product over i < ROT_ITERATIONS of sqrt(1 + 2^(-2i))
    C  = round(65536 / K)
    Gc = (G * C + 32768) >> 16

C is 39797 for 12, 13 and 14 iterations, so unit gain gives Gc = 9949.

One coefficient register holds Gc, P, S and the bypass bit for the current subchannel.
Let T be C1 of a counted pair with j = 0 of subchannel s.
At the end of T the register is loaded as follows:

- if that pair has ``ch_sof`` = 1 (s = 0), from entry 0
- otherwise from entry s as it stands after every table write of a cycle up to T - 3 (a write in cycle W is seen exactly when W <= T - 3)

The table prefetches the entry of the predicted next subchannel, which is one more than the subchannel of the most recent counted pair.
The bypass bit is the bypass in force for the pair in T, including a pending value that takes force at that pair's ``ch_sof``.
All 16 pairs of the subchannel use the register, and both lanes read it in the same cycle, so a pair never mixes the coefficients of two subchannels.
The register stays one register in the RTL.
The flow clones it after global placement by load position and keeps a record of the clones.
The status reads the 16-bit values of the entry selected by ``table_index`` directly from the table.


Correction lanes
================

Lane 0 corrects the even bin and lane 1 the odd bin of every pair.
For one bin (I, Q) at bin b with coefficients Gc, P and S::

    mx    = (I * Gc) >>> 12                 2 fraction bits
    my    = (Q * Gc) >>> 12
    theta = (P + S * b) mod 2^16
    qd    = (theta[15:14] + theta[13]) mod 4
    z     = sext14(theta[13:0]) * 16

A pre-rotation by ``qd`` quarter turns gives the start point ``(x, y)``.

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - ``qd``
     - ``(x, y)``
   * - 0
     - ``(mx, my)``
   * - 1
     - ``(-my, mx)``
   * - 2
     - ``(-mx, -my)``
   * - 3
     - ``(my, -mx)``

The rotator then runs ``ROT_ITERATIONS`` iterations and rounds::

    for i in 0 .. N-1:
        d = +1 if z >= 0 else -1
        x, y, z = x - d*(y >>> i), y + d*(x >>> i), z - d*ATAN[i]
    out_i = sat16(rhe(x))
    out_q = sat16(rhe(y))

    rhe(v) = (v >> 2) + 1   if (v & 3) > 2, or (v & 3) == 2 and bit 2 of v is 1
    rhe(v) = v >> 2         otherwise

``rhe`` rounds half to even on the 2 fraction bits and ``sat16`` clamps to -32768 to 32767.
x and y fit 21-bit signed.
With bypass, and for pairs before the first ``ch_sof``, the output is the input I and Q unchanged, through the same stages.
``sw_valid``, ``sw_sof`` and ``sw_sub`` carry the pair's own ``ch_valid``, ``ch_sof`` and ``ch_sub``.

Stages
------

A pair sampled from the ``ch_*`` pins at rising edge n is held by the following registers.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Register
     - Edge
     - Data path
     - Angle path
   * - R1
     - n
     - input flops at the west pins
     - bin index and pass flag formed in C1
   * - R2
     - n+1
     - alignment
     - coefficient register
   * - R3
     - n+2
     - gain multiply, partial products
     - theta
   * - R4
     - n+3
     - final add, quadrant pre-rotation (x0, y0)
     - z and directions 0 to 2
   * - R5 to R10
     - n+4 to n+9
     - rotator groups (two iterations each at 12), each using directions registered one stage earlier
     - directions of the next group
   * - R11
     - n+10
     - round half to even, saturate
     -
   * - R12
     - n+11
     - output flops at the east pins
     -

The alignment register R2 lets a pair with ``ch_sof`` load entry 0 into the coefficient register before the lanes read it.
Each rotator iteration is a full carry-propagate add, and its direction is the sign of one, so the directions run one stage ahead of the x/y groups.
The rotator always has six stages. The iterations are spread over them with the larger groups first: two in every stage at 12 iterations, 3, 2, 2, 2, 2, 2 at 13 and 3, 3, 2, 2, 2, 2 at 14.
Three iterations in one stage measured up to 1.66 ns short of the period after placement at the slow corner, in the first full placement (see the run record of that placement), so a stage holds two at the chosen size.
A 16 x 16 multiply nearly fills a period at the slow corner, so it takes two stages.

The latency from the ``ch_*`` pins to the ``sw_*`` pins is 12 cycles for every value, mode and bin, at each accepted ``ROT_ITERATIONS``.
It equals the limit of 12 cycles in the statement of work, which leaves no cycle in reserve.


Ring registers
==============

Each copy holds a 72-bit segment of the ring.
``ring_update`` moves the low 32 bits of the segment into the control shadow, and ``ring_capture`` loads the segment with the status word.
The protocol is given in the Malachite-SCR interface specification, section Ring protocol.

.. list-table:: Control word (segment bits 31 to 0 at ``ring_update``)
   :header-rows: 1
   :widths: 12 18 12 58

   * - Bits
     - Field
     - Default
     - Function
   * - 15:0
     - ``power_floor`` (F)
     - 1
     - pairs with an edge power below F x 65536 are not updated
   * - 18:16
     - ``kg``
     - 2
     - gain shift, 0 to 7
   * - 21:19
     - ``kp``
     - 2
     - phase shift, 0 to 7
   * - 24:22
     - ``ks``
     - 2
     - slope shift, 0 to 7
   * - 25
     - ``freeze``
     - 0
     - the table holds
   * - 26
     - ``bypass``
     - 0
     - the lanes pass the input unchanged
   * - 27
     - ``alarm_clear``
     - 0
     - clears the alarm once, when the word takes force
   * - 31:28
     - ``table_index``
     - 0
     - table entry reported in the status

The default control word is 0x00920001.
Segment bits 71 to 32 are ignored at ``ring_update``.

.. list-table:: Status word (segment bits 71 to 0 at ``ring_capture``)
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Contents
   * - 15:0
     - slope S
     - 16-bit value of entry ``table_index``
   * - 31:16
     - phase P
     - 16-bit value of entry ``table_index``
   * - 47:32
     - gain G
     - 16-bit value of entry ``table_index``, without gain compensation
   * - 55:48
     - frame error count
     -
   * - 56
     - alarm
     -
   * - 71:57
     - ``lock[14:0]``
     - bit 57 is ``lock[0]``

The default status word has G = 16384 and every other field 0 (0x000000400000000000).


Clock domains and crossings
===========================

The ring segment, the shadow, the status copy and ``sts_*`` are clocked by ``clk_ring``.
Everything else is clocked by ``clk``.
Two transfers cross between them, each as held data with a toggle flag.
Each flag crosses through an ``scr_sync`` of three flops, each ready level through one of two flops, and each reset through an ``scr_reset_seen``.
The two clocks are declared asynchronous to each other, and the held data are stable for longer than the flag takes to cross.

Control, ring to core
---------------------

At ``ring_update`` the shadow (32 bits) takes the control word and the control flag toggles.
The core samples the shadow when its synchronized copy of the flag changes, and the sampled word takes force at the next frame start, both by the control-apply rule (Malachite-SCR interface specification, section Control-apply rule).
The new bypass is applied from the coefficient register load of the ``ch_sof`` pair, and the loop reads freeze, the shift gains and the power floor in its write cycle, so a control change never splits a subchannel or a table write.

Status, core to ring
--------------------

The core publishes a snapshot of its status at every frame start.
A publish loads the core status register (72 bits) and toggles the status flag at the same edge.
Two toggles of the status flag are never less than 64 ``clk`` cycles apart, so the ring side sees every toggle, and a publish that would come sooner waits.
The ring side loads the status copy from the status register at the fourth ``clk_ring`` edge after the status flag toggles, or the fifth when the toggle falls in the resolution window of the first synchronizer stage, and ``sts_lock`` and ``sts_alarm`` are loaded from the same word at the same edge.
The publish cycle and the contents of a publish are given in the Malachite-SCR interface specification, section Status publishing.

Resets across the crossings
---------------------------

The shadow and the core status register have no asynchronous reset.
They hold their value through a reset and are loaded with their defaults synchronously when the reset of their own domain ends.
That reset asserts asynchronously and can meet a load edge, which can leave the word part-loaded.
This is the one case where a reset reaches the load of a register that it does not reset, and no receiver samples such a word.
The receiver ignores the flag from the moment it sees that reset, and the flag, which the same reset clears, changes next at the extra toggle, after the word has been reloaded with its default.

The handshake state of each side (a receiver's settle counter, ready level and last-seen flag, and a sender's extra-toggle flag) returns to its reset value at once at its own domain's reset and synchronously while the other domain's reset is seen.
A receiver ignores the flag while it sees the sender in reset, as the seen level gates the load enables of the pending register and of the status copy, and a sender makes no toggle while it sees the receiver in reset.
No reset of one domain thus reaches a load enable or a data input of a register in the other domain between that register's clock edges, other than the first stage of a synchronizer.
A sender's reset clears its flag at once, and because the flag path has one stage more than ``scr_reset_seen``, a receiver sees the sender's reset no later than any flag change that the reset makes and never acts on such a change.

Once it is out of its own reset and sees the sender out of reset, a receiver waits 3 cycles of its clock for its flag synchronizer to settle.
It then takes the synchronized flag as its last-seen flag without acting on it and raises a ready level.
The ready level crosses back to the sender through a two-flop ``scr_sync``, which only the sender's own reset resets.
After any reset of either side, the sender makes exactly one extra toggle once it sees ready = 1, with its data stable and current.
For the control path the extra toggle sends the shadow as it stands.
A ``ring_update`` in the same cycle makes a single toggle that serves both.
For the status path the extra toggle sends the status register as it stands (the default word after a core reset, the last publish otherwise) and follows the 64-cycle spacing.
A new reset of either side during this sequence starts it again.
After any reset the core therefore holds the current shadow and the ring side the current status, whatever the history of toggles and the phase of the clocks.

The sequence is complete within the bounds below, counted from the end of the later reset.
Each synchronizer is counted at one edge more than its stages, for the first stage to resolve.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Path
     - Steps
     - Bound
   * - control
     - release in the ring domain (``rst_core_in_ring_n``) 5 and extra toggle 1 (``clk_ring`` edges), then flag synchronizer 4 and sample 1 (``clk`` edges).
       The core side's release, seen level, settle and ready take at most 9 ``clk`` edges, and the ring's ready synchronizer passes the ready level within the release in the ring domain.
     - 7 ``clk_ring`` cycles (350 ns) to pending
   * - status
     - release in the ring domain (``rst_core_in_ring_n``) 5, settle and ready 3 (``clk_ring`` edges), ready synchronizer 3, toggle 1 and up to 64 of spacing (``clk`` edges), then flag synchronizer 4 and copy with ``sts_*`` 1 (``clk_ring`` edges)
     - 23 ``clk_ring`` cycles (1,150 ns) to ``sts_*``

The sequence also has a lower bound.
A sender sees the end of a receiver's reset no earlier than the third edge of its clock after it, and its own reset holds its ready synchronizer at 0 until the fourth edge after that reset ends, so the extra toggle is made no earlier than the fourth edge of the sender's clock after the later reset ends.
For the control path the core samples the shadow at the fourth ``clk`` edge after that toggle at the earliest.

The pending control then takes force at the next ``ch_sof``.


Test and clock gating
=====================

The block has full scan with muxed scan flops (``sg13g2_sdfrbpq_1``) in eight chains.
Chains 0 to 6 are on ``clk`` and chain 7 is on ``clk_ring``.
The flow stitches them by location and never ends a chain on the first stage of a synchronizer.
The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unread, and the flow rewires both.
With ``scan_mode`` = 1 the reset synchronizers pass the raw resets and every SRAM has ``MEN`` low.

``scr_clock_gate`` wraps ``sg13g2_slgcp_1`` with ``GATE`` on the enable and ``SCE`` on ``scan_en``, so every gated flop shifts in scan.
Clock gates are placed on the correlator, the loop unit, each of the 15 table entries and the ring registers.
The lanes run every cycle and are not gated.

Synthesis adds a clock gate for each load enable that at least eight flops share, in place of the multiplexer that would hold them (Power).
Each is an ``sg13g2_slgcp_1`` named after its registers (``u_loop.stored_gain_gate.u_icg`` clocks ``u_loop.stored_gain_clock``), with ``SCE`` on ``scan_en``.
Where the registers sit below one of the RTL's gates, the added gate takes that gate's clock and the product of both enables, which gives the same clock edges, so that no gate drives another.
A set of flops whose enable depends on one of its own flops keeps the multiplexer.
Such a gate turns an unknown value in its flops into an unknown clock in gate-level simulation, where the multiplexer leaves the clock known (runs/latency-02.rst).
The rule leaves out the CORDIC's ``u_loop.x``, ``u_loop.y`` and ``u_loop.z``, two slot counters of the loop unit and the input's frame tracking, 97 flops in all.
In the netlist of the RTL of commit 2d69ebf synthesis adds 20 gates over 1,191 flops: 12 in the loop unit, five in the correlator (the cross sums, the power sums, two for the Booth digits, and the history read address with the sum flags), and one each for the coefficient register, the history write port and the ring's shift register.

``scan_en`` reaches every scan flop and clock gate through a buffer tree of clusters of at most eight loads, built by the flow from the flops up.
It switches only between shift and capture, so sign-off holds it constant in both modes.
The flow's report times the tree against the shift cycle instead: the tester takes half of the 40 ns, as for ``scan_in``, and the tree must reach every load within the other half less the 1.2 ns shift uncertainty and 0.4 ns of setup, 18.4 ns.


Floorplan
=========

The outline is a rectangle of about 1.6:1 at 52% starting utilization.
It was sized at RTL freeze from the synthesized cells and the four SRAMs, and is fixed since then: a core of 1,832.64 x 1,145.34 um inside a die of 1,872.96 x 1,190.70 um.
The floorplan script takes the core from its settings, and the floorplan check fails where it differs or where the netlist fills more than 52.5% of it at the start.

Size
----

The statement of work sizes the block at about 31,000 standard cells plus the four SRAMs, placed, and the plan estimated the cells by unit as below.

.. list-table:: Size estimate of the plan
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Flops
     - Cells
   * - input and capture
     - 140
     - 900
   * - correlator
     - 650
     - 6,500
   * - loop unit
     - 350
     - 3,500
   * - table
     - 900
     - 2,500
   * - two lanes
     - 1,300
     - 14,000
   * - ring and crossings
     - 250
     - 1,000
   * - total
     - 3,600
     - 28,000 to 31,000

At 64 um2 per scan flop and about 10 um2 per other cell, the plan put the cells at about 0.49 mm2 and the core at about 1,640 x 1,025 um.

Synthesis gives more.
The synthesized netlist of the RTL (commit 2d69ebf) has 43,752 logic cells with buffers, ties and SRAMs aside, and 4,577 flops.
Sign-off's size check allows 1.5 times the 31,000 cells, 46,500 logic cells, and the placed block of sign-off 10 has 54,832 cells.

The flat netlist does not say which unit a gate belongs to, so the split by unit comes from a synthesis of the RTL with the hierarchy kept (``scripts/unit_size.tcl``).
It maps each unit to the kit's cells as the flow does, but without optimizing across unit boundaries, so its total is 17.9% above the flat count.
Flattening removes 157 flops, 83 of them in lane 1, mostly its tag pipeline, which drives no port, and its pass and bin flags, which repeat those of lane 0.

.. list-table:: Size by unit (hierarchical synthesis of commit d6676e3, cells without buffers and ties)
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Unit
     - Plan flops
     - Flops
     - Plan cells
     - Cells
     - Area (um2, plain flops)
   * - input and capture
     - 140
     - 207
     - 900
     - 978
     - 16,935
   * - SRAM wrappers (read-data flops)
     -
     - 128
     -
     - 144
     - 6,416
   * - correlator
     - 650
     - 818
     - 6,500
     - 10,687
     - 128,627
   * - loop unit
     - 350
     - 763
     - 3,500
     - 12,011
     - 140,081
   * - table
     - 900
     - 1,180
     - 2,500
     - 6,747
     - 108,517
   * - two lanes
     - 1,300
     - 1,282
     - 14,000
     - 20,127
     - 245,194
   * - ring and crossings
     - 250
     - 356
     - 1,000
     - 876
     - 22,264
   * - total
     - 3,600
     - 4,734
     - 28,000 to 31,000
     - 51,570
     - 668,033

The input, capture and ring units are near the plan, and the excess lies in four units.

- The two lanes have the planned flops but 1.44 times the planned cells.
  Each holds two 16 x 16 gain multipliers, the slope product, 24 carry-propagate adds in the rotator with its direction path, and the rounding, all mapped for delay at the core period.
- The correlator's two product-sum units take 3,214 cells each, and its accumulators of 8 cross sums (36 bits) and 2 powers (37 bits) with the Booth operand registers take the other 4,259.
- The loop unit has twice the planned flops and 3.4 times the planned cells.
  Beside the log2 (1,212 cells), it holds the 36-bit normalization shifters and the iteration shifters of the vectoring CORDIC, two 34-bit products for the phase and slope steps, the gain product, the copies of entries q and q+1, and the 23-bit updates with their clamps.
- The table has 1,035 entry flops and 145 flops of prefetch and coefficient register, and its cells are three 16-to-1 read ports (117 bits for the loop, 48 for the status and 48 for the prefetch) and the gain compensation product.

Synthesis maps every carry network as a Sklansky prefix tree and every multiplier with Booth recoding, which spends cells to meet the period.
Sklansky trees have the depth of Kogge-Stone trees, and came out of ABC with about 3,500 fewer cells.
The combinational cells of the final database average 9.9 um2, close to the plan's 10 um2, so the area follows the count.

The flow then adds cells for ties, repair, hold and the clock trees, and replaces every flop with a scan flop.
The split below is taken from the final database of sign-off 10 by instance name and master (``make placed-area STAGE=6_final``, ``scripts/placed_area.tcl``).

.. list-table:: Placed area (final database of sign-off 10)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Cells
     - Area (um2)
     - Core share
   * - logic (combinational cells from synthesis)
     - 39,133
     - 386,790
     - 18.4%
   * - scan flops, with 18 register clones
     - 4,595
     - 291,801
     - 13.9%
   * - clock gates
     - 42
     - 1,295
     - 0.1%
   * - tie cells, one per tied pin
     - 1,128
     - 8,187
     - 0.4%
   * - repair buffers (design and setup repair)
     - 6,760
     - 56,025
     - 2.7%
   * - hold cells
     - 175
     - 2,856
     - 0.1%
   * - scan enable tree buffers
     - 665
     - 6,604
     - 0.3%
   * - SRAM output buffers
     - 128
     - 1,858
     - 0.1%
   * - clock tree buffers and dummy loads
     - 2,079
     - 35,675
     - 1.7%
   * - antenna diodes
     - 127
     - 691
     - 0.0%
   * - tap cells
     - 0
     - 0
     - 0.0%
   * - standard cells
     - 54,832
     - 791,782
     - 37.7%
   * - SRAMs
     - 4
     - 385,067
     - 18.3%

The flow places no tap cells.
The synthesized logic keeps its area through the flow (386,130 um2 of combinational cells after synthesis), and the scan flops add 66,697 um2 over the plain ones.
The cells that the flow adds (ties, repair, hold, scan enable tree, SRAM output buffers, clock tree and antenna diodes) take 111,896 um2, 14.1% of the standard-cell area, and the utilization of the core is 56.1% with the SRAMs.

.. list-table:: Outline at RTL freeze (commit 3ae13b2, run of placement 04)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Note
   * - standard cells
     - 708,931 um2
     - after scan replacement
   * - SRAMs
     - 385,067 um2
     - four of 702.83 x 136.97 um
   * - core
     - 1,832.64 x 1,145.34 um
     - 1.600:1, 52.1% utilization
   * - die
     - 1,872.96 x 1,190.70 um
     - 2,230,133 um2
   * - margins
     - 20.16 um east and west, 22.68 um north and south
     - on the site and row grids

RTL freeze
----------

The RTL is frozen at commit 2d69ebf, with ``ROT_ITERATIONS`` = 12 and the outline above, which was fixed at commit 3ae13b2.
From then on the layout may change only through the flow and its ECO stage, and a change of the RTL keeps the outline and needs a new layout and sign-off.

.. list-table:: SRAM placement
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Corner
     - Orientation
     - Pins face
   * - ``u_hist_ue``
     - north-west
     - R0
     - south
   * - ``u_hist_uo``
     - north-east
     - R0
     - south
   * - ``u_hist_le``
     - south-west
     - MX
     - north
   * - ``u_hist_lo``
     - south-east
     - MX
     - north

The SRAM pins thus face the core, and histories of the same parity face each other across it.
Every SRAM has a 30 um halo.
In each row the corners leave a gap of about 174 um (1,640 - 2 x 702.83 - 2 x 30) for the north and south pins.
Between the rows a band of about 691 um (1,025 - 2 x 136.97 - 2 x 30) holds the logic.

The band runs west to east with the data.
The input flops sit at the west pins, the two lanes lie side by side toward the east, and the output flops sit at the east pins.
The table, the loop unit and the correlator are placed in the middle of the band between the address pins of the SRAMs.
The read-data flops of each SRAM are placed at its ``B_DOUT`` pins, and the ring logic sits by the north pins.
The placement of sign-off 05 by unit (``runs/place-units.png``, drawn from its placed DEF by ``scripts/unit_picture.py`` with each cell in the color of the registers it feeds) has the input flops at the west pins and the ring at the north pins as planned, but the lanes spread over the whole width of the band, lane 1 through its middle and lane 0 along its south and east sides, with the correlator between the south SRAMs, the table across the north half and the loop unit in the north-east and around the center.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - ``ch_valid``, ``ch_sof``, ``ch_sub``, ``ch_data``, ``clk``, ``rst_n``
     - 72
     - along the band, ``clk`` and ``rst_n`` at the center
   * - east
     - ``sw_valid``, ``sw_sof``, ``sw_sub``, ``sw_data``
     - 70
     - along the band
   * - north
     - ``clk_ring``, ``rst_ring_n``, ``ring_in``, ``ring_update``, ``ring_capture``, ``ring_out``, ``sts_lock``, ``sts_alarm``
     - 8
     - in the gap between the north SRAMs
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - in the gap between the south SRAMs

Signals are routed on Metal1 to Metal5.
The power grid uses Metal1 rails along the cell rows, horizontal Metal5 straps (1.2 um at a 52.92 um pitch) and vertical TopMetal1 straps (2.2 um at a 75.6 um pitch), and the TopMetal1 straps are the block's supply pins.
The via stacks from the rails to TopMetal1 block Metal2 to Metal5 under each strap, so the straps are as narrow as the platform's own grid.
Metal5 straps run across each SRAM and join its vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``).
TopMetal2 is not drawn and belongs to the chip.
Static IR drop stays within 3% of the supply on each rail, measured from the TopMetal1 pins.


Clocking
========

``clk`` enters at the center of the west edge and feeds one tree for the core.
Each clock pin drives one ``sg13g2_buf_8`` just inside the block's edge, which drives the root of its tree, so the chip's clock driver sees that buffer's input alone.
Without it the pin of ``clk`` carried the 1.1 mm wire to the root, which the Liberty models can only lump into the pin's capacitance, and the slow model timed the outputs of ``clk`` 0.041 ns later than the flat block in the build of commit e67d801.
The input flops and the output flops are leaves of this tree at the west and east pins, and their skew counts against the port budgets.
The correlator, the loop unit, the table entries, the ring registers and the registers that synthesis gates by their load enables hang below their clock gates, which are placed next to the logic they gate.
Everything else, the lanes included, hangs on ungated branches.
The clock pins of the SRAMs (``A_CLK``, ``B_CLK``) are on the tree, and the hold of the SRAM inputs is met with delay cells.
The tree builder would give the SRAMs a tree of their own, balanced to the registers by chains of delay buffers that join SRAMs far apart, so their clock pins leave the clock net while the tree is built; each SRAM's two clock pins then get a buffer of their own just outside its pin edge, fed from the net that drives the nearest ungated leaf buffer, so that they arrive with the registers.
The tree's repeaters stand 200 um apart on its trunks.
Each leaf buffer drives at most eight clock pins and is an ``sg13g2_buf_4``, and the levels above are ``sg13g2_buf_8``.
The tree builder would take its strongest buffer for the leaves too, and would add dummy loads to even them out, so the flow names the leaf buffer and leaves the dummy loads out.
The tree builder balances the gated branches against the ungated sinks only coarsely, so the flow moves each gate's clock pin up the tree, one buffer at a time, while the mean arrival of its registers lies after that of the ungated sinks and the net above has fewer than eight loads, and then adds buffers ahead of the gate's clock pin while its registers lie ahead, after the tree and again on the extracted routed wires (only adding buffers there).
After that the flow takes the 99th percentile of the arrivals at the sinks of ``clk`` on estimated wires, and gives every sink more than 0.12 ns ahead of it a buffer (ahead of its leaf buffer where all that buffer's sinks are early, and at the pin otherwise), while late leaf buffers take the largest size.
A register that still misses setup after the tree stage's repair takes its clock later, by buffers at its clock pin, until it meets setup with 0.15 ns to spare, as long as the paths that it launches keep 0.15 ns, and setup repair then runs again (useful skew).
In the build of commit 6f53b75 this applied to the lanes' R3 quadrant flags (``r3_swap``, ``r3_x_negate``, ``r3_y_negate``), whose paths from R2 run through about 45 levels of logic, and to one bit of the loop unit's CORDIC (``u_loop.x[18]``), with 33 buffers in all, in that of sign-off 07 to no register, in that of release 1.1 (sign-off 08) to ``u_lane0.r3_high_i[22]`` with 2 buffers, and in that of sign-off 10 to 35 phase bits of the table entries, whose update path from ``u_loop.phase_step`` fans out to all 15 entries, and to two lane registers, with 109 buffers in all.
Each SRAM output drives a buffer at its pin, since an SRAM output is limited to 64 fF.
``clk_ring`` enters on the north edge and feeds a small tree for the ring registers, the status copy, ``sts_*`` and the ring-side synchronizers.


Budgets at the slow corner
==========================

The targets of the statement of work apply at the slow corner (1.08 V, 125 C) with OCV, and hold also at the fast corner.
Setup uncertainty is 3% of the period (0.21 ns for ``clk``) and hold uncertainty 50 ps.
Scan flops (``sg13g2_sdfrbpq_1``) have 0.41 to 0.46 ns clock to Q and 0.31 to 0.38 ns setup at this corner, and the budgets use them.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Path
     - Derivation (ns)
     - Left for logic and wire
   * - ``ch_*`` to input flops
     - 7.14 - 4.64 input delay - 0.21 uncertainty - 0.35 setup - 0.21 driving cell
     - about 1.7 ns
   * - output flops to ``sw_*``
     - 7.14 - 3.20 output delay - 0.21 - 0.45 clock to Q
     - about 3.3 ns
   * - SRAM read to read-data flops
     - 7.14 - 0.21 - 5.3 x 1.05 access with OCV - 0.35
     - about 1.0 ns
   * - one stage
     - (7.14 - 0.21 - 0.43 - 0.35) / 1.05
     - about 5.85 ns
   * - SRAM input hold
     - ``ADDR`` 0.92 to 1.16 and ``DIN`` 1.07 to 1.20 at a tree's clock slew, about 0.4 at the fast corner
     - about two delay cells on each of about 212 SRAM inputs

Parasitics are extracted with the kit's OpenRCX rules for this metal stack (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules`` in the PDK, identical to the flow platform's ``rcx_patterns.rules``) in the flow, its ECO stage and the own checks.
The slow corner is timed with the extracted capacitance scaled by 1.12 and the fast corner with it scaled by 0.88, as sign-off times them.
The ECO stage repairs on those parasitics, routes what it changed and extracts again, in up to three rounds, while a corner misses setup or hold or any pin is over its slew or capacitance limit.

The 1.7 ns of the input path are needed for the wire from the pins, so no logic sits ahead of the input flops.
A rotator stage of three iterations at about 1.75 ns each fits the 5.85 ns stage.


Power
=====

One copy may draw at most 49.2 mW on the workload run at the typical corner (1.2 V, 25 C) in ``func`` mode at 7.14 ns, which is 10% below the 54.7 mW of release 1.0.1.
The workload run is the first run of the bench (``tests/cases/workload.vec``), in which both lanes take a bin in every cycle and the correlator, the loop unit and the table update every subchannel, as in operation.
Sign-off takes the activity of every net from a simulation of the final netlist through that run without cell delays, so glitch power is left out, and computes the power on the final database with its extracted parasitics.
The flow estimates the same figure after placement, after the tree and on the final database, with OpenSTA, the activity of the synthesized netlist's nets in the same run (``scripts/workload_activity``) and placement or extracted wires; on the final database of release 1.0.1 the estimate was 0.13% above sign-off's figure, on that of sign-off 07 0.06% above it (46.613 against 46.583 mW), on that of sign-off 08 0.08% above it (47.266 against 47.227 mW), and on that of sign-off 10 0.08% above it (46.556 against 46.517 mW).

Most of the power is in the lanes, which take new data in every cycle, and in the clock.
The clock gates that synthesis adds (Test and clock gating) stop the clock of registers that hold, and the clock tree's leaf buffers are sized to eight clock pins (Clocking).


Hand-off and release
====================

The hand-off set of one build is written by ``make views`` into ``build/scr/views``, every file from the final database ``build/scr/6_final.odb`` of that build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``scr.gds``
     - layout, with the kit's cell and SRAM layouts merged
   * - ``scr.v``
     - final netlist, without fill cells
   * - ``scr_slow.spef``, ``scr_typ.spef``, ``scr_fast.spef``
     - extracted parasitics, with the capacitance scaled for each corner as sign-off scales it
   * - ``scr.lef``
     - abstract
   * - ``scr_slow.lib``, ``scr_fast.lib``
     - timing models, each written in a session of its own corner, from constraints of its own, with every derate at 1 (runs/views-02.rst, runs/signoff-08.rst)
   * - ``scr_func.sdc``, ``scr_shift.sdc``
     - constraints of both modes
   * - ``scr.sha256``
     - manifest: the SHA-256 of the final database and of each file above
   * - ``scr.digests.tsv``
     - stage digests: the SHA-256 and the main figures (cells, cell area, fill, nets, vias and routed wire by layer) of the database of every stage and of the steps inside routing and the ECO stage

The manifest is written by ``scripts/handoff_manifest``, which refuses a view whose content stamp names another database, a GDS that was not streamed from it, or parasitics other than those that the final stage wrote with it.
No file of the set carries a date, so that two builds of one database give the same bytes: the GDS is written without timestamps and the parasitics' date line reads ``not recorded``.

The SDC views count the port budgets from a register named for each clock in ``flow/view_settings.tcl`` (``view_reference``): ``u_table.g_entry[11].slope[18]_reg`` for ``clk`` and ``u_ring.status_copy[12]_reg`` for ``clk_ring``, registers within 3.5 ps of the mean clock arrival at both corners in the build of the committed views (sign-off 10; release 1.1 named ``u_lane0.r10_i[10]_reg`` for ``clk``).
The constraints themselves take the register nearest the mean arrival of the build at hand, and the view checks hold every port's slack under an SDC view within 5 ps of its slack under the constraints at both corners, so a build in which a named register has drifted from the mean fails ``make views`` (a register 0.128 ns off the mean failed it with 308 misses), and a new layout needs the registers named again.

A release commits the LEF, Liberty and SDC views, the manifest and the stage digests of the build that it hands out, and ``[[rebuilt]]`` holds each of them equal to the one that ``make signoff`` has just built: the Liberty figures within 1% or 0.5 ps, and every other file byte for byte.
A build thus hands out the released set only where it has rebuilt the released database byte for byte, GDS, netlist and parasitics included.
A build whose database differs fails sign-off, and ``make signoff`` prints the first stage or step whose digest differs from the release's record.
Its own views then describe its own database and are consistent with it, but they are not the release.

The flow repeats a build byte for byte where the inputs and the tools are the same; another thread count, clone path, environment or glibc code path changed no stage in the builds that were compared.
No step reads the clock, and detailed placement flips cells about their vertical axis by its own pass (``mirror_cells``, in instance-name order), because the placer's ``optimize_mirroring`` chose differently when only the size of the process environment changed.
