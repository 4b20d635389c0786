Latency 02: an unknown gated clock in the timing simulation
==========================================================

``make -j2 THREADS=8 signoff`` in a clean clone of commit 3389b83 (the release 1.1 flow with the views of the 6f53b75 build) rebuilt every stage equal to the committed stage digests (final database ``48ae326e0df09c15``), wrote and checked the views, and then stopped at the latency check, before sign-off ran::

    LATENCY FAIL: timing check: u_loop_z_12__reg.CLK unknown at 2753.973 ns (200 failures)

Both corners failed alike (2,752.7 ns at the fast corner).
The latency check (``scripts/latency_check``) simulates the final netlist in Icarus Verilog with the extracted delays of one corner through the first 4,900 lines of the workload, with the kit's cell models and its behavioural SRAM model, and a pin that carries an unknown clock is one of its failures.

Cause
-----

The failing pins are the 57 registers ``u_loop.x``, ``u_loop.y`` and ``u_loop.z`` of the loop unit's vectoring CORDIC, which synthesis had put behind one clock gate, ``u_loop.x_gate.u_icg``.
A dump of the slow-corner run showed the chain, read from the netlist and the waveforms:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 455
     - the read data registers of the history SRAMs (``lo_rd_data``, ``u_corr.ue_rd_data``) take unknown values: the kit's model returns X for a word that was never written
   * - 2,326
     - the correlator's operand and partial-sum registers load those values
   * - 2,741
     - the D pin of ``u_loop.x[19]_reg`` is unknown (the vector load takes the correlator's sums)
   * - 2,747
     - the gate opens and ``u_loop.x[19]`` turns unknown
   * - 2,748
     - the gate's enable, whose cone holds ``u_loop.x[19]`` and ``u_loop.y[19]``, turns unknown, and so does its clock at the next edge

The enable of those registers depends on their own sign bits.
With the load enable as a multiplexer, as in release 1.0.1, an unknown enable gives unknown data in the registers whose next value differs, and the clock stays known; the release 1.0.1 build passed this check.
With a clock gate, the unknown enable makes the clock of all 57 registers unknown.
In the device the enable is 0 or 1 in every cycle and the registers take or hold a value either way, as the multiplexer did, so the difference lies in the simulation's unknown values; the check, however, holds every clock pin known, and it was not changed.

A trial that forced the gate's enable to 1 wherever it was unknown (not a fix: it changes the function whenever the true enable would be 0) ran through all 4,900 lines without an unknown clock and failed on the output values from line 2,704.

Fix
---

Synthesis now leaves out any set of registers whose load enable reads one of the set's own registers (``flow/synth.tcl``): it runs the gating once as a trial, takes the enable cone of each gate up to the registers, and makes the gates again, from the design before the trial, with those sets' enables as multiplexers.
Four sets were left out, 97 registers in all:

- the CORDIC's ``u_loop.x``, ``u_loop.y`` and ``u_loop.z`` (57 registers, enable reading ``u_loop.y[19]``);
- two sets of ``u_loop.slot_count`` (9 registers each);
- the input unit's frame tracking (22 registers, enable reading ``u_input.synced``).

20 gates over 1,186 registers remain from synthesis (24 over 1,283 before).

A zero-delay run of the workload through the latency bench on each synthesized netlist, with a monitor on the clock output of every clock gate from 300 ns, gave:

- the netlist of 3389b83: ``u_loop.x_gate.u_icg`` with an unknown clock from 2,752 ns, recurring at 2,880, 3,009, 3,137 ns and on;
- the netlist of the fix: no gate with an unknown clock, and the bench's latency figures passed (4,862 pairs, 12 cycles each).

The full check on the final netlist of the fixed flow is recorded in runs/signoff-07.rst.

Not done
--------

- The SRAMs were not given a defined start in the latency check: sign-off's gate-level simulation fills memories from random starts and all ones, but the timing simulation keeps the kit's unknown words, and with them it was this check that found the gate.
- The rule leaves out sets whose enable reads their own registers; a gate whose enable reads other registers that hold unknown values could still give an unknown clock, and only the simulation of the workload's first 4,900 lines was run to look for one.
