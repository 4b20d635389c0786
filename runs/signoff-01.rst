Sign-off 01: first whole run
============================

``signoff run signoff/scr.toml --record`` (version 1.6d) on the database of route 01, written out by ``flow/final.tcl`` without the ECO stage, and its GDS from ``flow/gds.py``.
The RTL is that of commit 3ae13b2 and the flow that of commit 9cb8f90, with the GDS fix of commit dbd0162.
Both modes (``func`` and ``shift``) were timed at the slow, typical and fast corners.

The verdict::

    SIGNOFF FAIL scr (not signed off): 24 passed; failed: antenna, lvs, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim (the bench, latency check included, on the synthesized and the final netlist), size, equiv, rtl, structure, crossings, placement, macros, grid, routing (no router violation, no open or short), power, ir, drc, corners, parasitics, sdc, constrained, exceptions and goals.
The tool's failing lines::

    fail setup/func/slow_1p08V_125C: -14.192 ns (at least 0), u_corr.digit_two[23]_reg/Q to
      u_corr.lower_partial[16]_reg/D; 553 of 9395 endpoints miss, by 819.9 ns in all
    fail setup/func/typ_1p20V_25C: -4.9913 ns ...; 43 of 9395 endpoints miss
    fail setup/func/fast_1p32V_m40C: -0.032249 ns ...; 1 of 9395 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.068842 ns (at least 0), le_rd_addr[4]_reg/Q to
      u_hist_le.u_sram/B_ADDR[4]; 73 of 9283 endpoints miss, by 1.468 ns in all
    fail hold/func/slow_1p08V_125C: -0.073836 ns ...; 6 of 9283 endpoints miss
    fail slew/func/slow_1p08V_125C: 130 pins over; worst _144773_/A 4.694 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 17 pins over; worst _142321_/X 568.7 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 326 ps (at most 150), u_ring.segment[63]_reg/CLK; 17 of 4585 pins over
    fail nets: 12 nets break an antenna rule: ... _082097_ on Metal4 at coef_gain[14]_reg_clone1/D
      (ratio 251.92, at most 200.00) and 9 more
    fail shorts: 2 shorts: _060643_ [_155219_/X (374.64, 939.33)] with _060668_ [_155244_/Y (371.76, 935.55)],
      _061447_ [_156039_/Y (754.80, 958.23)] with _061473_ [_156065_/X (751.44, 958.23)]

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells, registers
     - 48,760, 4,568
   * - placed cells, cell area
     - 59,563, 819,613 um2
   * - utilization (cells and SRAMs over the core)
     - 57.4%
   * - wire length
     - 3.18 m, 429,220 vias
   * - power (typical corner, workload run)
     - 56.8 mW, of which 14.5 mW clock
   * - static IR drop
     - 0.077% (0.92 mV)
   * - ``clk`` latency and skew (slow)
     - 2.39 ns, 0.88 ns
   * - setup slack in ``shift`` (slow)
     - +0.318 ns

Diagnosis
---------

The setup misses sit in the correlator, the loop unit, the table and the ring, near the channel between the south SRAMs, where detailed routing spent its last iterations.
The worst path has nets of 0.14 to 0.19 pF between cells a few tens of microns apart (``runs/route-01-paths.txt``).
The net ``_091453_``, for example, joins two pins 38 um apart with about 700 um of wire that runs east past the south-east SRAM's corner and back on Metal4 and Metal5.
The router's stubborn-tile iterations cleared the last violations by such detours, so the extracted parasitics are far from the placement estimate that the tree stage repaired against (-0.134 ns).
The slew and capacitance misses are on the same nets.
The antenna misses come from wires that detailed routing added after the antenna repair at global route.
The two LVS shorts are between neighbouring cells' outputs in the north half and were not analysed.

What follows
------------

The ECO stage (``flow/eco.tcl``) stopped on this database in a ``make signoff`` of a clean clone::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_184851_/Y' and net '_091907_'
    at grid (954000, 198000): found route to 1 pins, expected 2

so its repair on global routes cannot use the detoured nets, and it has to reroute them first.
The congestion at the channel mouths is the cause to remove before the next route, at global route, by a lower placement density or soft blockages there.
The hold misses (73 at the fast corner, mostly SRAM address inputs) are for the same ECO.
