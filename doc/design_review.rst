===========================
Malachite-SCR design review
===========================

The plan was reviewed against the statement of work before design work began, and reviewed again after the first fixes.
Each finding below is a fault shown with a worked case.
DR-1 to DR-12 come from the first review and DR-13 to DR-17 from the second.
DR-18 records a later change of the lane pipeline, made after the first full placement, and DR-19 the clock gating and clock tree of release 1.1, made to bring the power down by 10%.
DR-20 and DR-21 record two faults of the release 1.1 RTL and their repairs.
The fix column gives the rule as it stands in the Malachite-SCR specification.
The last two columns name the test or run that covers the fix and what that run showed.
Bench runs are named by their case file in ``tests/cases``.
Sign-off 05 (release 1.0) ran every bench case on the RTL of commit 3ae13b2 (bench) and on the synthesized and final netlists from four initial states (gatesim), and all of them passed.
The statuses below name sign-off 05; sign-off 06 (release 1.0.1, the same RTL laid out again with the flow's own cell flips) ran the same bench and gatesim cases, and all of them passed, with setup met by 0.110 ns at the slow corner and hold by 0.050 ns at the fast corner, its worst hold path again an SRAM data input.
Sign-off 09 (release 1.1, the same RTL with clock gates from synthesis and a new clock tree) ran the same cases, and all of them passed, with setup met by 0.121 ns at the slow corner and hold by 0.024 ns at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 14 8

   * - Label
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-1
     - serious
     - Subchannels 1 to 15 share one delay, a slope of 328 LSB per bin against subchannel 0, and have no steps among themselves.
       The loop compared the measured phase step with P(q+1) - P(q), so it drove every phase to P(1) and put a step of 28 x 328 LSB (about 50 degrees) on 14 clean boundaries.
     - The phase error is taken against P(q+1) - P(q) - 28 S(q) modulo a turn, and the slope error against S(q+1) - S(q).
     - ``common_slope``
     - passes in the bench and gatesim of sign-off 05.
   * - DR-2
     - serious
     - The measured gain step is a log2 ratio, but it was compared with the linear difference of the U2.14 entries.
       At G(0) = 1.0 and a true ratio of 1.5 the loop settled at 1.585 (0.47 dB off), and at G = 2.0 it settled at 2.585 instead of 3.0 (1.3 dB).
     - The gain error is taken against log2 G(q+1) - log2 G(q) and clamped, and the gain saturates within U2.14.
     - ``gain_ratio``
     - passes in the bench and gatesim of sign-off 05.
       The U2.14 gain limit is not reached in this run.
   * - DR-3
     - serious
     - At a boundary, pair (s, 0) read phase and slope in cycle 2 while pair (s-1, 15) read gain in cycle 3 from the same register.
       One pair in 16 took another subchannel's coefficients.
     - One coefficient register per subchannel, read by both lanes' multipliers and phase paths in the same cycle.
       Its load is fixed by DR-15.
     - ``workload`` on the RTL and on the routed netlist, ``gaps``
     - passes: ``workload`` and ``gaps`` pass in the bench and gatesim of sign-off 05, on the RTL and on the final netlist, and the routed netlist meets setup (+0.140 ns at the slow corner).
       In ``workload`` 877 subchannel boundaries join different coefficients, and in ``gaps`` 130 boundaries have invalid cycles between the two pairs.
       The timing simulation of the final netlist of sign-off 05 runs 3 corrected frames of ``workload`` at both corners with every pair at 12 cycles.
   * - DR-4
     - serious
     - Seven rotator directions per stage were seven carry-propagate adds of about 1.75 ns each, about 12 ns against a 5.85 ns stage.
     - Directions are computed three per stage, each group registered one stage before the x/y group that uses it.
       The x/y groups run two iterations each in R5 to R10 at 12 iterations (see DR-18).
     - placed timing report, per rotator stage at the slow corner with scan flops, OCV and uncertainty
     - passes: sign-off 05 meets setup at the slow corner by 0.140 ns.
       Route 03's worst path was a rotator register of lane 0 (-0.197 ns), through 22 rebuffer cells in a row that setup repair had strung on it; with those chains taken out the rotators met setup in route 04.
   * - DR-5
     - serious
     - After one update (flag at 1) a core reset alone cleared the core's last-seen flag and bypass came back, and after two updates it did not.
       A ``ring_update`` in the first ring cycle after a core reset could toggle the flag back before the core saw it, so the update was lost or kept depending on the clock phase.
       ``rst_ring_n`` in the core's sampling cycle left a mix of old and default bits.
       The status path had the same faults.
     - Each reset is synchronized into the other domain, and a receiver ignores a side that is in reset.
       After either reset the sender toggles once more with stable data, and the receiver takes its last-seen flag from its settled synchronizer.
       Completed by DR-14 and DR-17.
     - ``core_reset``, ``ring_reset``, ``both_resets``, with each reset released in each cycle of a handshake, a ring access in the first cycle after it, and several clock phases
     - passes: the three runs pass in the bench and gatesim of sign-off 05, at one ring phase each (38.3, 1.9 and 26.1 ns).
       Resets at their minimum length are asserted in every ``clk`` cycle of the status handshake (32 cycles after a frame start) and of the control handshake (28 cycles around the core's sample).
       The control flag is at both levels before a core reset, and a ring shift or capture starts in the first ring cycle after at least 16 releases of each run.
       Releases inside a handshake fall only 152 to 195 ns after a publish, none falls within 50 ns of a control update, and no ``ring_update`` comes within 35 ring cycles of a release.
       A mix of old and default bits cannot appear in a zero-delay simulation.
   * - DR-6
     - serious
     - After reset, pair 0 read slots 1 to 7 that had never been written (unknown in simulation, stale in silicon) and updated entry 1.
       Counting those slots as invalid instead raised the alarm after every reset.
       A long frame was found only at position 256, after pair 0's update.
     - Each slot is empty, filling, good or bad, and ``rst_n`` empties all of them.
       An update needs every slot to hold a correct frame, only bad slots raise the alarm, and the input waits for the first ``ch_sof``.
       Refined by DR-13.
       A frame found long only at position 256 does not cancel a pair whose write came earlier, because that pair's words were taken before the end under a checked ``ch_sub``.
     - ``first_blocks``, four-state reset simulation
     - passes: ``first_blocks`` passes in the bench and gatesim of sign-off 05.
       It sends 220 pairs before the first ``ch_sof``, pair 0 starts in block 1 with slots 1 to 7 empty and is not valid, entry 1 is first written in block 2, and no status read shows the alarm.
       The four-state reset simulation of the own checks of sign-off 05, on the synthesized netlist with SRAMs that start unknown, runs 3 frames after both resets and finds no control output unknown (1,287 core and 184 ring checks).
       It covers only the pairs that start in frames 0 to 2, and no run has a long frame.
   * - DR-7
     - serious
     - With subchannel 5 muted, pair 4's lower power was 0 and log2 had no value.
       Entry 5 ran to the U2.14 ceiling, entry 6 to its floor, and entries 7 to 15 followed, leaving ten live subchannels at -84 dB or less.
     - A pair with either edge power below the power floor from the ring is not updated and clears its lock flag.
       The gain error is clamped.
     - ``muted``
     - passes in the bench and gatesim of sign-off 05.
       Before frame 73, pairs 4 and 5 (subchannel 5 muted) and 10 and 11 (subchannel 11 at noise level) are never written.
       The case goes on with 24 loud frames under the floor F = 0xFFFF, in which one edge power of every boundary lies between 2^31 and F * 65536 and the other above, and no entry is written in them (runs/bench-01.rst).
       It ends with frames in which one edge power of each boundary lies from 2^32 to 2^33 - 1 under F = 0xFFFF, has bits 31 to 16 equal to F or F - 1 under F = 0x01A5, or is 0 under F = 0, on each side (runs/bench-02.rst).
       The gain error clamp is reached in 20 of its loop updates, 9 of them written.
   * - DR-8
     - minor
     - The start rule gave cycle 256 of frame 6 for pair 14, which an 8-bit frame position never reaches, or which wraps into pair 13's run.
     - Starts are placed on an 11-bit block position and listed in full.
     - start-position assertion in every bench run
     - not run: the RTL and the testbench contain no start-position assertion.
       The start positions are checked only through the output data and status reads, which match the model in every bench and gatesim run of sign-off 05.
   * - DR-9
     - minor
     - A short frame 7 moved pair 0's start to 12 cycles before pair 14 finished, so the loop got 52 cycles and the RTL had no rule for it.
     - A start that comes fewer than 128 cycles after the previous start that was not dropped, valid or not, is dropped, and the pair waits one block.
       The loop writes at a fixed 184 cycles after the start.
     - ``frame_errors``
     - partly: ``frame_errors`` passes in the bench and gatesim of sign-off 05, and drops 37 starts, the first of them pair 14 after a short frame 6.
       Every dropped start and the start before it are invalid, and the model gives the same outputs and status reads without the drop rule.
       A start dropped next to a valid start, as in this case, is not run.
   * - DR-10
     - minor
     - The stage and input budgets used plain-flop figures.
       With scan flops a stage has 5.85 ns and the input path 1.7 ns.
     - The budgets are restated with ``sg13g2_sdfrbpq_1`` figures.
     - placed timing report at the slow corner with scan flops
     - partly: every timing run has scan flops, OCV and uncertainty in.
       Placement 07 (commit 696ca22) came within 0.045 ns of the period, and sign-off 05 meets setup by 0.140 ns at the slow corner (see DR-4).
   * - DR-11
     - minor
     - SRAM input hold was read at an 8 ps clock slew and left out ``DIN``.
       At a tree's slew ``ADDR`` needs 0.92 to 1.16 ns and ``DIN`` 1.07 to 1.20 ns at the slow corner, so about 212 inputs need about two delay cells each.
     - Hold on the SRAM inputs is budgeted with delay cells.
     - placed timing report, hold at both corners after the clock tree with the count of hold cells
     - partly: the run of tree 01 (commit 3ae13b2) inserted 226 hold buffers and met hold at both corners on estimated parasitics (fast corner +0.017 ns).
       On the routed and extracted database of sign-off 01, hold misses by 0.069 ns at the fast corner on 73 endpoints, mostly SRAM address inputs.
       Tree 02 (commit 696ca22) inserted 252 hold buffers and met hold at both corners on estimated parasitics (fast corner +0.048 ns).
       In sign-off 02, after 98 more hold buffers from the ECO stage (350 hold cells in the final database), hold missed by 0.048 ns at the fast corner on 3 SRAM data inputs, because the flow timed the fast corner on wires 12% heavier than sign-off's.
       With the parasitics scaled as sign-off scales them, sign-off 03 met hold at the fast corner by 0.013 ns, its worst path an SRAM data input, after 273 hold buffers at the tree and 52 in the ECO stage.
       With the SRAMs' clock pins on the register tree (runs/clock-01.rst), sign-off 05 meets hold at the fast corner by 0.052 ns, its worst path an SRAM data input, after 121 hold buffers at the tree and 39 in the ECO stage (160 hold cells in the final database).
   * - DR-12
     - minor
     - The gap between the SRAMs in each row was given without halos.
       With 30 um halos it is about 174 um.
     - Restated.
     - floorplan check in CI (pin sides, keep-outs)
     - passes: the floorplan check of a CI run on a clean clone of commit 9cb8f90 held the placed design to its outline, macro places and orientations, keep-outs and pin sides, and failed on its deliberate fault.
       The macro check of sign-off 02 found every SRAM inside the die, on the manufacturing grid and clear of overlaps, and it passes again in sign-off 05.
   * - DR-13
     - serious
     - A slot counted as good from its frame's ``ch_sof``, before the frame had been checked.
       Pair 14, and pair 6 in the same way, could then update the table from history words that were stale or never written, and an error found later in the frame did not stop the write.
     - A slot becomes good only when its frame ends correctly.
       Validity is decided once at the start, with the current slot tested as filling or through its ``prev_good`` bit.
       An error event between the start and the write cancels the pair.
     - ``first_blocks``, ``frame_errors``
     - passes in the bench and gatesim of sign-off 05.
       In ``first_blocks`` the start of pair 14 in block 1 is rejected by its ``prev_good`` test alone, and entries 7 and 15 are first written in block 2.
       In ``frame_errors`` four valid starts are cancelled by a later error and four starts are rejected by a bad current slot.
   * - DR-14
     - serious
     - The extra toggle after a reset could reach a receiver that had not yet seen the reset end.
       The receiver absorbed it into its last-seen flag and never acted on it, so the core kept a stale control word or the ring side a stale status.
     - After a reset the receiver settles its flag synchronizer and then raises a ready level, which crosses back to the sender.
       The sender makes its extra toggle only once it sees ready.
     - ``core_reset``, ``ring_reset``, ``both_resets``
     - passes in the bench and gatesim of sign-off 05, at one ring phase per run.
       At every ring reset release the core side leaves reset before the ring side has settled, which is the case of this row.
   * - DR-15
     - serious
     - The coefficient register loaded at the edge after the pair with j = 15, from the subchannel predicted by the pair counter.
       After an early ``ch_sof`` the prediction was the next subchannel of the old frame, so subchannel 0 of the new frame was corrected with another subchannel's coefficients.
     - An alignment stage (R2) lets the register load at the end of C1 of the j = 0 pair itself, from entry 0 when that pair carries ``ch_sof``.
       The latency becomes 11 cycles, and 12 with DR-18.
     - ``frame_errors``, ``bypass_freeze``, latency assertion in every bench run
     - passes in the bench and gatesim of sign-off 05.
       ``frame_errors`` ends frames early at the start of subchannels 4 to 11 and inside subchannels 0, 6, 8, 12 and 15, and every run checks a latency of 12 cycles.
   * - DR-16
     - serious
     - The shifted loop errors were cut to whole table LSBs.
       With a shift gain of k an error below 2^k LSB gave no update, so a loop stopped short by up to 2^k - 1 LSB (at k = 7 a slope error of 127 LSB per bin, about 22 degrees at bin 31).
     - Each table value carries 7 fraction bits below its 16-bit value, so every shift from 0 to 7 keeps the whole phase and slope error, and a gain error moves the entry once 5 * G1 * e_g reaches 2^(8 + kg).
     - ``small_steps``
     - passes: ``small_steps`` passes in the bench and gatesim of sign-off 05; it runs at shift gains of 6 and then under four control words that put every shift value from 0 to 7 on each loop, each value with 14 or more nonzero loop steps.
   * - DR-17
     - serious
     - The control shadow had an asynchronous reset.
       ``rst_ring_n`` asserted while the running core sampled the shadow could give the core a corrupt word.
     - The crossing source registers (the shadow and the core status register) have no asynchronous reset.
       They hold through a reset and take their defaults synchronously when it ends.
     - ``ring_reset``, ``both_resets``
     - partly: both runs pass in the bench and gatesim of sign-off 05, at one ring phase each, with ring resets at minimum length asserted in every ``clk`` cycle around the core's sample of a control update.
       A word corrupted inside a flop's setup window cannot appear in a zero-delay simulation, so these runs do not show the hazard.
       The crossing check of sign-off 02 found the shadow and the status register read only under their synchronized flags (32 and 87 crossings), which is a check of structure alone; the crossing check passes again in sign-off 05.
   * - DR-18
     - serious
     - With ``ROT_ITERATIONS`` = 12 in five rotator stages (3, 3, 2, 2, 2), the two stages of three iterations missed setup by up to 1.66 ns after the first full placement at the slow corner with scan flops, OCV and uncertainty.
       Their paths were about 45 cell levels of logic, not wire.
     - Six rotator stages of two iterations each.
       The latency becomes 12 cycles, equal to the limit, for every accepted ``ROT_ITERATIONS``.
     - placed timing report, every bench run's latency check
     - partly: every bench and gatesim run of sign-off 05 passes its latency check at 12 cycles, with ``ROT_ITERATIONS`` = 12 only, and the routed netlist meets setup (see DR-4).
   * - DR-19
     - moderate
     - Release 1.0.1 drew 54.7 mW on the workload run, 10% above the 49.2 mW goal of release 1.1.
       The loop unit's gate was open in 98% of cycles while its registers changed in 2.5% of them, so 6.7 mW of its 7.7 mW went to its part of the clock tree and its registers' clock pins, and every buffer of the tree was an ``sg13g2_buf_8``, 373 of them dummy loads.
       Gates added below the RTL's gates made the tree builder delay every ungated register to match them (113 delay buffers, 3.43 ns mean insertion at the slow corner against 2.42 ns).
     - Synthesis puts a clock gate in place of every load enable of eight or more flops, each on the clock and the product of the enables of the RTL gate above it, so that no gate drives another, except where the enable depends on the gated flops themselves (20 gates over 1,186 flops).
       The tree's leaf buffers are ``sg13g2_buf_4`` without dummy loads, and each gate's clock pin moves up the tree or takes buffers until its registers meet the mean arrival of the ungated sinks.
       The RTL is unchanged.
     - runs/power-01.rst; bench and gatesim, ``equiv`` and ``rtl``, the power goal and the own scan shift simulation in sign-off 08 and sign-off 09
     - closed in sign-off 09 (release 1.1): 47.2 mW against 49.2 mW, bench and gatesim cases, ``equiv``, ``rtl`` and the own scan shift through all eight chains passed, SIGNOFF PASS
   * - DR-20
     - serious
     - The gain update ``G1x - ((G1 * e_g) >>> (5 + kg))`` changes the gain by the fraction e_g / 2^(12 + kg), so near settling its loop gain is 1 / ln 2 = 1.44 at kg = 0.
       Entry q+1 follows entry q, which moves in the same block, and the chain amplified an alternating error by 2.6 at each boundary.
       With gain steps of 0.5 to 3 dB at all 15 boundaries, control word 0x00900001 and no noise, ``sts_lock`` never rose in 250 blocks, and entries 11 to 15 fell to gains of 1 to 80 LSB where the steps needed about 15,000.
     - The gain step is scaled by 5/8, close to ln 2: ``G1x - ((5 * G1 * e_g) >>> (8 + kg))``, a loop gain of 0.90 near settling at kg = 0.
     - ``gain_ratio``, the model's unit test of a 15-step chain at kg = 0
     - passes in the bench and gatesim of sign-off 10.
       Its first part is the chain at kg = 0 from both resets, with gain steps of 0.5 to 3 dB at all 15 boundaries and phase and slope steps, and the generator writes it only if the model locks all 15 flags and leaves every boundary within 0.01 octave of its step (79 blocks to lock, set by the phase and slope loops at kp = ks = 2).
       The RTL of release 1.1 fails it, and the old update in the model locks flags 0 to 5 only and leaves boundary 10 off by 6 octaves.
   * - DR-21
     - moderate
     - Each domain's handshake logic took the other domain's reset through a reset synchronizer that cleared at once, so that reset reached the load enables of the pending register, the status copy and the core status register, and the data input of ``pending_valid``, between their clock edges.
       A reset inside the setup window of such a load could give a runt gated clock and a word that mixes the old and the new one, which then took force (control) or reached ``sts_*`` (status).
     - Each domain sees the other's reset through ``scr_reset_seen`` on its own clock, a catch flop and two stages, and its handshake state clears synchronously.
       A receiver ignores the flag while it sees the sender in reset, and a sender makes no toggle while it sees the receiver in reset.
       The flag synchronizers have three stages, so a receiver sees the sender's reset no later than any flag change that the reset makes.
     - ``core_reset``, ``ring_reset``, ``both_resets``, the crossing check
     - partly: the reset runs pass in the bench and gatesim of sign-off 10 and at 11 ring phases each in a zero-delay simulation, and the crossing check passes.
       A load inside a flop's setup window cannot appear in a zero-delay simulation, so no run shows the hazard, and no check of the project traces a reset to the load enables.
