=====================================
Malachite-SCR interface specification
=====================================

Malachite-SCR takes one pair of complex bins per cycle from the channelizer on its west edge and hands the corrected pair to the switch on its east edge a fixed number of cycles later.
A serial register ring on the north edge, clocked by its own clock, writes the control word and reads the status of each copy.
The function behind the ports, the formats and the ring register fields are given in the Malachite-SCR specification.

Cycle n of a clock is the period that begins with its rising edge n.
A value driven in cycle t is sampled at rising edge t+1.
C1 of a pair is the cycle in which the input flops hold it, which is the cycle after it was on ``ch_*``.


Ports
=====

Every output comes straight from a flop, through one buffer in the layout.
Input and output delays are counted from the rising edge of the port's clock as it arrives, on average, at the block's registers, which is the edge at the clock pin plus the block's mean insertion delay (Malachite-SCR integration notes, sections Clocks and Port budgets).
Every minimum delay is 0 ns.

.. list-table:: Data ports
   :header-rows: 1
   :widths: 14 6 7 38 35

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``ch_valid``
     - in
     - 1
     - sampled at rising ``clk``, arrives at most 4.64 ns after the launching edge
     - the pair is valid
   * - ``ch_sof``
     - in
     - 1
     - as ``ch_valid``
     - first pair of a frame (subchannel 0, bins 0 and 1)
   * - ``ch_sub``
     - in
     - 4
     - as ``ch_valid``
     - subchannel of the pair
   * - ``ch_data``
     - in
     - 64
     - as ``ch_valid``
     - the two bins of the pair, packed as below
   * - ``sw_valid``
     - out
     - 1
     - launched at rising ``clk``, stable at least 3.2 ns before the next edge
     - the pair is valid
   * - ``sw_sof``
     - out
     - 1
     - as ``sw_valid``
     - the pair's ``ch_sof``
   * - ``sw_sub``
     - out
     - 4
     - as ``sw_valid``
     - the pair's ``ch_sub``
   * - ``sw_data``
     - out
     - 64
     - as ``sw_valid``
     - the corrected bins, packed as ``ch_data``

.. list-table:: ``ch_data`` and ``sw_data`` packing
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - I of the even bin (2j), signed
   * - 31:16
     - Q of the even bin, signed
   * - 47:32
     - I of the odd bin (2j+1), signed
   * - 63:48
     - Q of the odd bin, signed

.. list-table:: Ring and status ports
   :header-rows: 1
   :widths: 14 6 7 38 35

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``ring_in``
     - in
     - 1
     - sampled at rising ``clk_ring``, arrives at most 25 ns after the launching edge
     - serial data from the previous copy or the host
   * - ``ring_update``
     - in
     - 1
     - as ``ring_in``
     - moves the control word into the shadow
   * - ``ring_capture``
     - in
     - 1
     - as ``ring_in``
     - loads the status word into the segment
   * - ``ring_out``
     - out
     - 1
     - launched at rising ``clk_ring``, stable at least 25 ns before the next edge
     - bit 0 of the segment, to the next copy or the host
   * - ``sts_lock``
     - out
     - 1
     - as ``ring_out``
     - all 15 lock flags set, from the status copy
   * - ``sts_alarm``
     - out
     - 1
     - as ``ring_out``
     - sticky alarm, from the status copy

.. list-table:: Clocks, resets and test ports
   :header-rows: 1
   :widths: 14 6 7 73

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 7.14 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, at least 150 ns
   * - ``clk_ring``
     - in
     - 1
     - ring clock, 50 ns while it runs, asynchronous to ``clk``.
       It may be stopped, and may start after power-up.
       Meanwhile the core runs on its control in force and the ring side holds, and the status copy is current again from the first publish after it runs.
   * - ``rst_ring_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously, at least 150 ns
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``clk_ring``
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

The test ports are timed in ``shift`` mode only, with both clocks at 40 ns.
In functional operation ``scan_en`` and ``scan_mode`` are held at 0.


Data path
=========

A pair on ``ch_*`` in cycle t is on ``sw_*`` in cycle t+12, for every correction value, mode and bin.

The block accepts a pair in every cycle and never applies backpressure, so the output rate equals the input rate of two bins per cycle.

``sw_valid``, ``sw_sof`` and ``sw_sub`` are the pair's own ``ch_valid``, ``ch_sof`` and ``ch_sub``, delayed.
``sw_data`` is the corrected data, or the input data unchanged under bypass and for pairs before the first ``ch_sof``.
When ``sw_valid`` is 0, every ``sw_*`` output is 0.
A cycle with ``ch_valid`` = 0 gives such a cycle at the output 12 cycles later, whatever ``ch_sof``, ``ch_sub`` and ``ch_data`` hold.

Frames
------

A correct frame is 256 valid pairs in order, subchannel 0 to 15 and pair index j = 0 to 15 within each, with ``ch_sof`` = 1 on the first pair only and ``ch_sub`` equal to the subchannel.
Invalid cycles may fall anywhere, inside or between frames.
They stall the position count and change no output other than the gap they leave at ``sw_*``.
The coefficients of a pair follow its counted position, and ``ch_sub`` only serves the marker check.
A frame that breaks these rules is still corrected and passed on with the same latency, and its errors are handled as the Malachite-SCR specification, section Input and frame tracking, gives.

Resets and the first pairs
--------------------------

While ``rst_n`` is asserted every ``sw_*`` output is 0, and the pairs in the pipeline are discarded.
If ``rst_n`` rises in cycle t, the first pair taken is the one on ``ch_*`` in cycle t+2, sampled at rising edge t+3.
A release that falls in the resolution window of the first synchronizer stage moves this one cycle later.
Pairs before it are not taken, and ``sw_*`` stay 0 until the first taken pair reaches them.

After ``rst_n`` the block waits for the first valid pair with ``ch_sof`` = 1.
Valid pairs before it pass to ``sw_*`` unchanged, with ``sw_sof`` = 0, and are not counted, captured or checked.
The first ``ch_sof`` pair starts frame 0, is corrected with entry 0 (unit gain, zero phase and slope), and ends no frame.
Every later pair is counted and corrected.
The table holds its reset values (unit gain, zero phase and slope in every entry) until the first writes, which come in the second block of 8 frames if the frames are correct.


Ring protocol
=============

Each copy holds a 72-bit segment.
At every rising edge of ``clk_ring`` outside ring reset the segment does one of the following.

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - ``ring_update``
     - ``ring_capture``
     - Segment
     - Shadow and control flag
   * - 0
     - 0
     - shifts, ``seg <= {ring_in, seg[71:1]}``
     - hold
   * - 1
     - 0
     - holds
     - shadow takes ``seg[31:0]``, flag toggles
   * - 0
     - 1
     - takes the status copy
     - hold
   * - 1
     - 1
     - takes the status copy
     - shadow takes ``seg[31:0]`` from before the edge, flag toggles

``ring_out`` is ``seg[0]``, so the least significant bit leaves first.
The copies are chained from ``ring_out`` to ``ring_in``, and ``clk_ring``, ``ring_update`` and ``ring_capture`` go to every copy.
With copies 1 to N in chain order, copy 1 taking the host's serial data, the ring is 72 N bits long.

To write, the host shifts 72 N bits, the word for copy N first and each word least significant bit first, and then asserts ``ring_update`` for one cycle.
Bits 71 to 32 of each word are ignored.
To read, the host asserts ``ring_capture`` for one cycle.
``ring_out`` of copy N then shows bit 0 of its status word, and 72 N - 1 further shifts bring out the rest, copy N first and each word least significant bit first.
A read leaves in the segments the bits shifted in during it, so a write always shifts a full set of words before its ``ring_update``.

``ring_capture`` takes the status copy as it stands before the edge.
If the copy is loaded at the same edge, the new status appears at the next capture.

If ``rst_ring_n`` rises in ``clk_ring`` cycle t, the first cycle whose ring inputs act is cycle t+3 (sampled at edge t+4), or one cycle later at a release in the resolution window.
The segment does not shift before that cycle.
While ``rst_ring_n`` is asserted ``ring_out``, ``sts_lock`` and ``sts_alarm`` are 0 and the ring inputs are ignored.

.. list-table:: Registers behind the ring
   :header-rows: 1
   :widths: 18 8 10 30 34

   * - Register
     - Width
     - Clock
     - Reset
     - Loaded
   * - segment
     - 72
     - ``clk_ring``
     - 0 by ``rst_ring_n``
     - every ring cycle, by shift or capture
   * - shadow
     - 32
     - ``clk_ring``
     - none, holds through the reset and takes the default control word when ``rst_ring_n`` ends
     - at ``ring_update``
   * - pending word
     - 32
     - ``clk``
     - default control word by ``rst_n``
     - when the core samples the shadow, by the control-apply rule
   * - control in force
     - 32
     - ``clk``
     - default control word by ``rst_n``
     - at a ``ch_sof`` with a pending sample, by the control-apply rule
   * - core status register
     - 72
     - ``clk``
     - none, holds through the reset and takes the default status word when ``rst_n`` ends
     - at each publish
   * - status copy
     - 72
     - ``clk_ring``
     - default status word by ``rst_ring_n``
     - when the synchronized status flag changes
   * - ``sts_lock``, ``sts_alarm``
     - 1 each
     - ``clk_ring``
     - 0 by ``rst_ring_n``
     - with the status copy, from the same word

The field layout and the defaults of the control and status words are given in the Malachite-SCR specification, section Ring registers.
The table below gives when each field acts or is sampled.

.. list-table:: Fields
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Acts or is sampled
   * - ``power_floor``, ``kg``, ``kp``, ``ks``, ``freeze``
     - from the ``ch_sof`` where the word takes force, each pair using the values in force in its write cycle
   * - ``bypass``
     - from the ``ch_sof`` pair where the word takes force, held per subchannel by the coefficient register
   * - ``alarm_clear``
     - once, at the ``ch_sof`` where the word takes force
   * - ``table_index``
     - from the first publish after the ``ch_sof`` where the word takes force
   * - slope, phase and gain of the status
     - entry ``table_index`` as it stands in the publish cycle, without gain compensation
   * - frame error count, alarm, ``lock[14:0]``
     - as they stand in the publish cycle
   * - ``sts_lock``, ``sts_alarm``
     - the AND of ``lock[14:0]`` and the alarm of the status copy, loaded with it


Control-apply rule
==================

The core samples the shadow at the fourth ``clk`` edge after the control flag toggles, or the fifth when the toggle falls in the resolution window of the first synchronizer stage, and the sampled word becomes pending.
A later sample replaces the pending word, ``alarm_clear`` included.
At the end of C1 of the next valid pair with ``ch_sof`` = 1 (the cycle in which the input flops hold it), the pending word takes force.

- That pair's coefficient register load uses the pending ``bypass``, so the pair with ``ch_sof`` is the first one corrected or passed by the new setting.
- From the next cycle on, ``kg``, ``kp``, ``ks``, ``power_floor``, ``freeze``, ``bypass`` and ``table_index`` hold the new values.
- ``alarm_clear`` clears the alarm once, at that edge. A slot that turns bad at the same edge wins and the alarm stays set.

A sample taken in C1 of a ``ch_sof`` pair becomes pending at the end of that cycle and waits for the next ``ch_sof``.
The loop unit uses the values in force in the write cycle of each pair.
After ``rst_n`` the core runs on the default control word until a pending word takes force.


Status publishing
=================

The core publishes its status at every valid ``ch_sof``.
The publish is made in C1 of the ``ch_sof`` pair and loads the core status register with the values of that cycle.
It therefore shows the state before the changes made at that ``ch_sof`` (the close of the frame that ends, a control word that takes force, an alarm clear), and those changes appear at the next publish.
Two toggles of the status flag are at least 64 ``clk`` cycles apart, and a publish that would come sooner is made 64 cycles after the previous toggle with the values of that later cycle.
After a reset a publish also waits until the core has seen the ready level of the ring side.
The extra toggle after a reset (see Resets) sends the status register as it stands, without a new snapshot, and a publish that falls in the same cycle makes one toggle with a new snapshot.
The ring side copies the status register when it sees the status flag change, and a ``ring_capture`` reads the copy.
A status read thus shows the state at the most recent publish that has crossed, normally the last cycle before the latest frame start.


Resets
======

Each reset may be asserted alone or with the other, at any time and for at least 150 ns.
The minimum length is derived in the Malachite-SCR specification, section Clocks and resets.
After any reset the sender of each crossing makes one extra toggle once the receiver reports ready, and the bounds for this sequence are given in the Malachite-SCR specification, section Clock domains and crossings.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Outcome
   * - ``rst_n`` alone
     - ``sw_*`` go to 0 at once and the pipeline is discarded.
       The table, the lock flags, the slots, the alarm, the frame error count and the frame synchronization return to their reset values, and the control in force returns to the default word.
       The ring keeps shifting, updating and capturing, and the shadow keeps its value.
       The status copy and ``sts_*`` keep their last values while the core is in reset, except that a status transfer already under way may complete (the copy either takes it or ignores it).
       After the reset the core samples the current shadow, which takes force at the first ``ch_sof`` after the sample, and the core's extra toggle sends the default status word to the copy (``sts_lock`` = 0, ``sts_alarm`` = 0), or a new snapshot if a frame start has requested a publish by then.
   * - ``rst_ring_n`` alone
     - ``ring_out`` and ``sts_*`` go to 0 at once, the segment clears and the status copy returns to the default status word.
       The shadow keeps its value during the reset and takes the default control word at its end.
       The core keeps running with its control in force, and a word already pending still takes force at the next ``ch_sof``.
       The core ignores the control flag from the third or fourth ``clk`` edge after ``rst_ring_n`` asserts until after the ring reset ends.
       After the reset the core samples the default word, which takes force at the next ``ch_sof``, so the core's control returns to the defaults.
       The core's extra toggle sends the last published status to the copy, and the next frame start publishes a new one.
   * - both resets
     - Each domain returns to its defaults, and the extra toggles run after both resets have ended.
   * - a reset during a control transfer
     - A sample of the shadow always gives a whole word, because a reset never changes the shadow while the core can sample it.
       A transfer cut by the reset is either taken or dropped, and the extra toggle then sends the shadow as it stands, so the core ends with the current shadow.
   * - a reset during a status transfer
     - The copy either takes the transfer or ignores it, and the extra toggle then sends the status register as it stands.
   * - a reset during the extra-toggle sequence
     - The sequence starts again when the later reset ends.
   * - ``rst_n`` during a correlator or loop pair
     - The pair is lost and no write follows.
       Writes resume in the second block after the first ``ch_sof`` that follows the reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - ``ring_update`` and ``ring_capture`` in one ring cycle
     - The shadow takes the old ``seg[31:0]`` and the flag toggles, the segment takes the status copy, and nothing shifts.
   * - ``ring_capture`` and a status copy load at one edge
     - The capture takes the copy from before the edge.
   * - ``ring_update`` in consecutive ring cycles, or during a control transfer
     - Each is taken and sampled by the core, because the core samples the shadow by the control-apply rule, before the next ring edge can change it.
       The last pending word before a ``ch_sof`` takes force.
   * - two writes with different words before one ``ch_sof``
     - The later word replaces the pending one and takes force alone. An ``alarm_clear`` of the earlier word is lost unless the later word sets it too.
   * - ``ring_capture`` while a write is being shifted in
     - The segment takes the status copy and the bits shifted so far are lost, so the write is shifted again in full before its ``ring_update``.
   * - ``ring_update`` in the cycle of the ring's extra toggle
     - The flag toggles once, and that toggle serves both.
   * - ``ring_update`` during a core reset, or after either reset before the core's ready level has crossed
     - The shadow takes the word at once. The flag does not toggle until ready is seen, and the extra toggle then carries the word, which takes force at the next ``ch_sof`` after the sample.
   * - ``ring_update`` in the first ring cycle whose inputs act after ``rst_ring_n``
     - The shadow takes the cleared segment (control word 0) in place of the default word, because nothing has been shifted in yet.
   * - ``ring_capture`` after a ring reset, before the core's extra toggle has reached the copy
     - The capture reads the default status word.
   * - a control sample and C1 of a ``ch_sof`` pair in one cycle
     - A word already pending takes force at this ``ch_sof``, and the new sample becomes pending and waits for the next one.
       Which cycle a sample falls in depends on the clock phase, so a write that must take force at a given frame start has to be done well before it.
   * - ``alarm_clear`` and a slot turning bad at one edge
     - The alarm stays set.
   * - ``alarm_clear`` and the publish at one ``ch_sof``
     - The publish shows the alarm before the clear, and the next publish shows it cleared.
   * - a table write in cycle W and the prefetch for a j = 0 pair whose C1 is T
     - The register uses the new entry exactly when W <= T - 3. Otherwise the subchannel uses the old entry in this frame and the new one from the next.
   * - two valid ``ch_sof`` fewer than 64 ``clk`` cycles apart
     - The second publish waits until 64 cycles after the previous toggle and takes the values of that cycle. Further frame starts during the wait give no publish of their own.
   * - a table write in cycle W and a publish made in cycle X
     - The status shows the new entry and lock flag exactly when W < X.
   * - a table write and the loop's read of entries q and q+1
     - They do not meet. The previous write ends at least 8 cycles before the reads of the next pair begin.
   * - a history read and a write of one address
     - They do not meet in correct frames, by the schedule of the correlator starts. They can meet only after a frame error (a ``ch_sof`` too early or a missing ``ch_sof``). That error falls between the pair's start and its write, or makes its start invalid, so the pair's update is suppressed and the undefined read data reach no table entry or lock flag.
   * - a correlator start fewer than 128 cycles after the previous start that was not dropped
     - The later start is dropped and its pair waits one block.
   * - an error event between a pair's start and its write cycle, write cycle included
     - The write is cancelled and the lock flag is unchanged.
   * - an error event in the start pair itself
     - It acts through the slot test, which is made on the slot states after that pair. It makes the start invalid when it turns bad a slot whose words the pair reads, and leaves it valid when the pair reads the current slot's older words through ``prev_good``.
   * - ``bypass`` changed in the middle of a frame
     - The new value takes force at the next ``ch_sof`` pair, which is the first pair it applies to. Bypass is held per subchannel, so no subchannel is split. The histories take the input data in either case, so the loops keep running under bypass.
   * - ``freeze`` changed in the middle of a frame
     - The new value takes force at the next ``ch_sof``. A pair's write is made exactly when freeze is 0 in its write cycle. Lock flags are evaluated under freeze too.
   * - shift gains or ``power_floor`` changed in the middle of a frame
     - Each pair uses the values in force in its write cycle.
   * - ``table_index`` changed
     - The new entry is reported from the first publish after the ``ch_sof`` where the word takes force, normally the next frame start.
   * - ``ch_sof`` before position 256
     - The frame that ends is charged with a frame length error, its slot becomes bad and the new frame starts at position 0.
   * - a valid gap at a subchannel boundary
     - The coefficient register keeps the previous subchannel's values until the j = 0 pair arrives, and the T - 3 rule counts cycles, gap included.
   * - ``scan_en`` or ``scan_mode`` at 1 during functional operation
     - The block is then in test. With ``scan_en`` = 1 every flop loads its scan input and the clock gates are open, and with ``scan_mode`` = 1 the SRAMs are idle and each reset bypasses the synchronizer of its own domain.
