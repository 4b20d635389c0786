Power 01
========

Where the 54.7 mW of release 1.0.1 go, from the sign-off 06 build of commit 28156c5.
``scripts/power_breakdown`` was run on that build's sign-off folder: it reads sign-off's power of each instance (typical corner, ``func`` mode, the workload run at 7.14 ns) and splits it by class and by unit, with an OpenSTA session on the final database and sign-off's power set-up for the registers' clock pins.
The classes add up to sign-off's ``power_mw`` of 54.724 mW, and the clock, register, logic and SRAM sums equal sign-off's four groups to 0.001 mW.

.. list-table:: Power by class
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share
   * - clock tree buffers
     - 1,696
     - 13.346
     - 24.4%
   * - clock gates
     - 22
     - 0.049
     - 0.1%
   * - register clock pins (estimate)
     - 4,584
     - 13.384
     - 24.5%
   * - register internal and output power
     - 4,584
     - 8.465
     - 15.5%
   * - combinational logic
     - 44,170
     - 14.120
     - 25.8%
   * - repair and hold buffers
     - 7,684
     - 4.623
     - 8.4%
   * - scan enable tree
     - 659
     - 0.000
     - 0.0%
   * - SRAMs
     - 4
     - 0.725
     - 1.3%
   * - leakage
     - all
     - 0.012
     - 0.0%

The register clock pins are the internal power of each register with every pin but ``CLK`` held still, so an edge that changes a register's state counts its extra cost under internal and output power.
The scan enable tree draws nothing because ``scan_en`` stays low through the workload.

.. list-table:: Power by unit, with the registers' activity on the workload
   :header-rows: 1

   * - Unit
     - mW
     - Registers
     - Q toggles per cycle
     - Cycles clocked
   * - input and capture
     - 2.029
     - 207
     - 0.214
     - 100%
   * - correlator
     - 9.792
     - 922
     - 0.114
     - 57%
   * - loop unit
     - 7.667
     - 710
     - 0.025
     - 98%
   * - table
     - 1.730
     - 1,196
     - 0.003
     - 14%
   * - lane 0
     - 14.624
     - 639
     - 0.412
     - 100%
   * - lane 1
     - 14.442
     - 558
     - 0.466
     - 100%
   * - ring
     - 0.446
     - 350
     - 0.021
     - 32%
   * - shared (clock trunk, core reset)
     - 3.993
     - 2
     - 0.000
     - 100%

The ring's registers are counted against their own 20 MHz clock.
A logic or repair cell belongs to the unit of the registers that it reaches, and a clock buffer to the unit of the sinks below it.

Causes
------

The loop unit's gate is open in 98% of cycles, because its two write timers overlap (each runs 184 cycles from a start, and starts come every 128 cycles), while its registers change in 2.5% of cycles.
Of its 7.7 mW, 3.3 mW are in its part of the clock tree and 3.4 mW in its registers' clock pins, against 0.2 mW of internal and output power.
516 of its 691 registers load through an enable that synthesis maps to a multiplexer feeding back, 501 of them in 15 groups of 9 to 117 flops (the table write operands 117, the CORDIC's x and y 57, the normalization 46, the gain terms 40, the phase sum 36 and smaller ones).
The correlator's gate is open in 57% of cycles, and 558 of its registers load through enables of their own within that time (the cross sums 288, the power sums 74, the Booth digits 196), while its registers change in 11% of cycles.
Outside the gated units, the coefficient register (49 flops) and the history write port (72) hold on most cycles too.

Every one of the 1,504 clock buffers of ``clk`` is an ``sg13g2_buf_8``, the leaves too, because the tree builder takes its strongest buffer where none is named, and 373 of them are dummy loads that only even out the leaves (0.62 mW).
The leaf buffers of the ungated registers drew 4.4 mW and the levels above them 2.8 mW, the loop unit's subtree 3.1 mW and the correlator's 1.6 mW.
The root of the ungated trunk carries three delay buffers (0.45 ns at the slow corner) that the tree builder adds to match the gates' subtrees, and 22 more lie on the gates' branches (0.32 mW in all).

The lanes draw 29.1 mW, 53% of the block.
Their registers change in 41 to 47% of cycles and load in every cycle, so they have nothing to gate, and their logic (11.4 mW) works on new data every cycle.
The correlator's product sums (2.0 mW) and the loop unit's logic (0.6 mW) are too small to pay for holding their operands.

Trials
------

Each trial below started from the placement of sign-off 06 (for the tree) or of the build at hand, and was judged by the power estimate after the tree stage.
Those on the release netlist took the activity of sign-off 06's workload run on every output pin of the final netlist, whose names the tree stage keeps; the estimate of the final database with that activity read 54.668 mW against sign-off's 54.724 mW.
Those on the new netlist took the flow's own activity (``scripts/workload_activity``), whose estimate of sign-off 06's final database reads 54.796 mW (+0.13%).

.. list-table:: Trials at the tree stage (estimate at the typical corner, placement wires)
   :header-rows: 1

   * - Trial
     - Total (mW)
     - Clock (mW)
     - Outcome
   * - release 1.0.1 flow (A)
     - 55.87
     - 13.72
     - reference on the release netlist
   * - no dummy loads, ``-delay_buffer_derate 0`` (B)
     - 55.03
     - 12.85
     - the tree builder still added its 25 delay buffers, so the derate does nothing here
   * - leaves chosen by the tree builder with a max capacitance derate of 1 (C)
     - 51.97
     - 10.01
     - leaves of ``sg13g2_buf_2``, 0.24 ns more insertion, 383 balancing buffers and 178 hold buffers
   * - leaves of ``sg13g2_buf_4``, no dummy loads (F)
     - 52.40
     - 10.34
     - 0.13 ns more insertion, 145 balancing buffers, 119 hold buffers; taken
   * - F and ``repair_timing -recover_power 100`` with 0.1 ns setup margin
     - 52.29
     - 10.34
     - 1,146 cells resized for 0.11 mW, and the slow setup slack fell from +0.079 to +0.040 ns; dropped
   * - F and a second level of sink clustering
     - 52.40
     - 10.34
     - the same tree; dropped
   * - F with clock gates from synthesis, nested below the RTL's gates
     - -
     - -
     - the tree builder added 113 delay buffers and the mean insertion rose to 3.43 ns; with ``-no_insertion_delay`` the gated registers ran up to 2 ns late; dropped
   * - F with the gates flattened (one level) and gates balanced both ways (G1)
     - 47.94
     - 9.01
     - mean insertion 2.42 ns, sinks within 0.2 ns, 116 balancing buffers and 124 hold buffers; taken
   * - G1 with every tree buffer sized to its load (25 fF for ``sg13g2_buf_2``, 50 fF for ``sg13g2_buf_4``)
     - -
     - -
     - the mean insertion rose to 3.81 ns; dropped before its estimate

The release netlist's tree stage reads 56.00 mW with the flow's own activity, so G1 is 8.1 mW (14%) below it there.
The flow keeps F's leaves and G1's gates (specification, sections Test and clock gating and Clocking).
The new netlist's logic differs from the release's in the lanes, whose worst slow-corner path after the tree read -0.366 ns (release: +0.077 ns), which is left to the ECO stage.

Route of G1
-----------

G1 was routed through the ECO stage and the final stage at 8 threads.
The power estimate of its final database, on the flow's extracted typical-corner wires, read 46.83 mW (clock 8.70, sequential 18.85, combinational 18.55, SRAMs 0.72).
Setup missed: the routed design read -0.430 ns at the slow corner, and three ECO rounds brought it to -0.234, -0.203 and -0.137 ns, always on the lanes' R3 quadrant flags (``r3_x_negate``, ``r3_y_negate``), whose paths start at ``u_lane0.r2_bin`` and run through about 45 cells of the angle sum.
Hold met with +0.056 ns at the fast corner.
The same stage read +0.077 ns after the tree in release 1.0.1, and the paths differ in their logic, not their wire: ABC maps the whole flat netlist in one run, and with the enable multiplexers gone it mapped the angle sum differently (synthesis 01 describes why its area recovery reaches every cone).
Those four registers launch paths with about 1.0 ns to spare after routing, so the tree stage now gives a register that still misses setup after repair up to eight clock buffers at its clock pin, until it meets 0.15 ns or its own paths come within 0.15 ns, and repairs setup again (specification, section Clocking).
At the tree stage of G1 with that step, the six quadrant flags of both lanes took three to six buffers each and met 0.03 to 0.23 ns, with their own paths left at 0.09 to 0.30 ns before the second repair.

Not tried: a tree of the flow's own with a fanout of eight at every level, buffer sizing that keeps each level's delay, and holding operands in the correlator and the loop unit, for the reasons above.
