Latency 01: timing simulation of the final netlist
==================================================

``make latency-check`` (``scripts/latency_check``) simulates the final netlist with the delays of its extracted parasitics at the slow and the fast corner, and checks that every pair, both bins, leaves ``sw_*`` 12 cycles after it entered ``ch_*``.
It was run at commit 11ef421 with its new files, at 4 threads, on the final database, netlist and SPEF of an earlier build (flow settings of commits 9cb8f90 to 945b176), copied into a build folder of its own.

Set-up
------

One OpenROAD session for each corner (``flow/sdf.tcl``) loads that corner's Liberty alone, reads the database, the SPEF and the functional constraints, and writes the SDF with ``write_sdf`` and the mean arrival of ``clk`` at the registers.
In this run both corners read the one nominal SPEF of that build and differ by Liberty only. The final stage now writes a SPEF for each corner, with the capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88 at the fast one), and ``flow/sdf.tcl`` reads that corner's file, which this run did not.
``write_sdf`` leaves the 5% derates out (the file is the same with and without them).

The simulator is Icarus 13 with the kit's cell and SRAM models and their specify blocks.
Its SDF reader needed four workarounds, all applied by ``scripts/latency_prepare.py`` in the build folder:

- Names with dots or brackets are renamed to plain ones in the database before ``write_sdf`` and in a copy of the netlist, since the reader splits escaped names at every dot.
- Each instance gets its own delay file, annotated through its scope handle. The whole file annotated on the flat top had not finished after 30 minutes, because every name is looked up among all of the top's objects.
- Each wire delay becomes a delayed ``assign`` in front of its sink pin, because ``INTERCONNECT`` needs the same look-ups.
- The SRAM's clock-to-``B_DOUT`` delays, which the reader cannot annotate bit by bit on the model's ``*>`` path, are added behind the macro, less the model's own 1.0 ns.

``COND`` delays are dropped (the reader rejects some and ignores the rest), so each arc keeps the unconditional delay that OpenSTA writes beside them.
The cell models' ``timescale 1ns/10ps`` rounds every annotated cell delay to 10 ps.

Icarus does not run the models' ``$setuphold``, ``$recrem`` and ``$width`` checks, so the bench applies the SDF's timing checks itself: setup, hold, recovery, removal and pulse widths, with the SRAM's access conditions, on 19,584 pins of 4,611 cells.
The ``D`` pins of the four synchronizer first stages and the ``RESET_B`` pins of the eight reset synchronizer flops have no setup and hold window, as they sample the other clock or the raw resets.

The stimulus is the first 4,900 lines of ``tests/cases/workload.vec``: both resets for 24 lines, 220 pairs before the first frame start, then frames with random gain, phase and slope steps and five status reads.
The model finds loop-written entries at all 15 boundaries from line 4,084, so three whole frames run with corrections at every boundary (18 distinct coefficient sets).
``ch_*`` change 4.64 ns after the mean clock arrival, and ``sw_*`` are sampled 3.94 ns after it and must then hold until the next edge's arrival.
Each output is compared with the model's, each bin's word is matched to the pair whose corrected word it carries (up to 4 cycles either way), outputs must be 0 in reset and known after it, and the ring reads must match.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - mean clock arrival
     - 2.381 ns
     - 1.038 ns
   * - lines simulated
     - 4,900
     - 4,900
   * - pairs checked (bins)
     - 4,862 (9,724)
     - 4,862 (9,724)
   * - latency, even and odd bins
     - 12 to 12 cycles
     - 12 to 12 cycles
   * - output window failures
     - 0
     - 0
   * - timing check failures
     - 0
     - 0
   * - unknown outputs after reset
     - 0
     - 0
   * - time (prepare, build, simulate)
     - 1,080 s
     - 1,104 s

Both corners ran at once, and the whole check took 19 minutes 49 seconds with the two OpenROAD sessions.
From the log::

    slow: setup wns 0.027 ns, hold wns -0.044 ns
    fast: setup wns 1.691 ns, hold wns -0.025 ns
    == slow
    59696 instances, 6702 renamed, 58475 delay files, 96462 wire delays (0 on pins the netlist moved),
      256 memory output delays, 4671 window checks on 19584 pins
    case tests/cases/workload.vec, 4900 lines, period 7.140 ns, clock arrival 2.3814 ns, inputs at 7.0214 ns,
      outputs from 6.3214 to 9.5214 ns
    FIGURE latency_pairs_checked 4862
    FIGURE latency_min_cycles 12
    FIGURE latency_max_cycles 12
    LATENCY PASS

As a cross-check of the annotation, ``sw_*`` changed 2.99 to 3.08 ns after the ``clk`` port edge at the slow corner, against 3.27 ns in STA with the 5% late derate, and the clock reached ``in_data[3]_reg`` 2.505 ns after the port edge.
The STA of the same sessions gave setup 0.027 ns and hold -0.044 ns at the slow corner, and setup 1.691 ns and hold -0.025 ns at the fast corner, the hold at ``u_hist_lo.u_sram/A_DIN[6]``.
The simulation has no derate or clock uncertainty, so these hold paths keep some margin in it.

Failures seen
-------------

The first full run had no asynchronous pins and failed at the slow corner on one setup window::

    error: timing check: setup of a rise of u_ring_u_sync_status_flag_stage1_reg.D at 14814.199 ns against CLK at 14814.531 ns

That flop is the first stage of the status-flag synchronizer, which samples a ``clk`` signal on ``clk_ring``, so the check now leaves that class of pins out.

The bad input is made by ``tests/cases/late_lane_netlist.py``, which adds one register ahead of each of the 32 output buffers of the odd-bin lane, clocked and reset like the output flop in front of it.
``scripts/latency_check`` with that netlist at the slow corner failed within 80 s::

    error: line 39: odd bin of the pair of line 26 left after 13 cycles
    FIGURE latency_min_cycles 12
    FIGURE latency_max_cycles 13
    FIGURE latency_even_bin_cycles 12 12
    FIGURE latency_odd_bin_cycles 13 13
    LATENCY FAIL: line 38: sw_valid 1 sw_sof 0 sw_sub 2 sw_data 00000000032df7ed, expected 1 0 2 02ab0886032df7ed (200 failures)

What was not checked
--------------------

The inputs change only at their maximum delay, so the hold side of the input budget (minimum 0) is not exercised, and the 0.21 ns driving cell and the clock uncertainty of the budget are not in the simulation.
In this run the wires were at the nominal extraction at both corners, without the RC corners of the sign-off extraction.
Only the workload case runs, so bypass, freeze, marker errors, gaps and resets during traffic are not simulated with delays.
The ring ports are driven and read as in the functional bench, 5 ns after the ring clock's rising edge and at its falling edge, not at their budgets, and scan shift is not simulated.
The own timing checks keep the last two changes of each pin, and report a violation instead of the unknown value that the models' notifiers would give.
No committed bad input shows the checks for unknown outputs or for timing windows failing, apart from the synchronizer run above.
