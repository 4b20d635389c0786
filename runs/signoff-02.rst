Sign-off 02: clean clone with the pocket fix
============================================

``make THREADS=8 route`` and then ``make THREADS=8 signoff`` in a clean clone, at commits 696ca22 (through detailed routing) and d48ebe2 (the ECO stage and after), so every result from synthesis to GDS was rebuilt there from committed files.
The RTL is that of commit 3ae13b2.
The database is route 02 (runs/place-07.rst) repaired by the ECO stage, and ``signoff run signoff/scr.toml`` (version 1.6d) timed both modes at the slow, typical and fast corners.

The ECO
-------

On the extracted wires of route 02 the ECO found no detoured net and no pair of minimum-spaced cuts, and its repair was small::

    routed: slow setup -0.125 ns, hold -0.180 ns
    routed: fast setup 1.717 ns, hold -0.061 ns
    [INFO RSZ-0032] Inserted 98 hold buffers.
    repaired: slow setup 0.030 ns, hold 0.159 ns
    repaired: fast setup 1.717 ns, hold 0.050 ns
    eco: 101 cells added, 435 nets routed again

The first detailed-routing pass stopped in its third iteration with DRT-0206 on net ``_078536_``, and the pass with the second seed ended with 2 Metal2 short markers between ``net16521`` (a reset buffer's net) and the VSS pad of a TopMetal1 via stack at x 31.4 um, y 657.7 um.
Two rounds of antenna repair then inserted 43 and 3 diodes, and the check after them found no antenna violation.
The stage took 21 minutes.

The verdict
-----------

Failed and open items of the run::

    OPEN  electrical   13 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_hist_uo.u_sram/B_DOUT[23] 88.93 fF (at most 64)
    OPEN  slack        37 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.3135 ns (at least 0), in_valid_reg/Q to u_corr.u_clock_gate.u_icg/GATE;
        60 of 9394 endpoints miss, by 4.835 ns in all
      fail hold/func/fast_1p32V_m40C: -0.04845 ns (at least 0), lo_wr_data[6]_reg/Q to u_hist_lo.u_sram/A_DIN[6];
        3 of 9283 endpoints miss, by 0.0855 ns in all
    FAIL  parasitics   0 of 3 items passed
      fail slow_1p08V_125C: 5 of 59473 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  routing      5 of 6 items passed
      fail opens: 5 of 59494 signal nets open: _078536_ (_172489_/A2 ... does not reach _172483_/Y),
        _082124_ (coef_gain[10]_reg_clone1/D ...), net20838, clknet_leaf_1_clk_regs, net20678
    FAIL  lvs          9 of 11 items passed
      fail opens: 5 opens: the same nets
    FAIL  antenna, clocks, lvs: nothing fails under the pending rows scr:antenna:*, scr:clocks:*, scr:lvs:shorts

The last line means that the antenna violations, the ring registers' clock slew and the two LVS shorts of sign-off 01 are gone, so those pending rows have been removed.
DRC passed (3 of 3 items, 1,234 s), as did gatesim, equivalence, crossings, IR drop, power and the goals, and the verdict was::

    SIGNOFF FAIL scr (not signed off): 22 passed; failed: routing, antenna, lvs, parasitics, clocks, record;
      open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record check failed because ``make signoff`` runs without ``--record``, so ``runs/signoff.csv`` still held the figures of sign-off 01 (setup -14.192 ns, 3.18 m of wire).

The same database was then judged once more in the clean clone, at commit 9e05b67 with the pending rows of sign-off 02, by ``signoff run signoff/scr.toml --record``, which wrote ``runs/signoff.csv``::

    SIGNOFF OPEN scr (not signed off): 24 passed; open: routing, lvs, parasitics, slack, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 01 (route 01, no ECO)
     - Sign-off 02 (route 02 with ECO)
   * - setup WNS, slow (ns)
     - -14.192
     - -0.314
   * - failing setup endpoints, slow
     - 553
     - 60
   * - setup at the typical corner
     - -4.991 ns
     - met
   * - hold WNS, fast (ns)
     - -0.069
     - -0.048
   * - failing hold endpoints, fast
     - 73
     - 3
   * - antenna nets
     - 12
     - 0
   * - LVS
     - 2 shorts
     - 5 opens
   * - clock slew at the typical corner
     - 17 ring pins over 150 ps
     - met
   * - slew and capacitance
     - 130 and 17 pins over
     - 2 SRAM output pins over the SRAM's 64 fF

Diagnosis
---------

Of the setup misses, the tool's report lists the clock gating check of the correlator's gate first, which already failed after the tree (tree 02, -0.303 ns) and which the ECO's repair left, then the loop unit's gain error and two registers of lane 1 (-0.314, -0.200, -0.184 and -0.177 ns). The other endpoints were not read one by one.
The five opens are the ECO's own.
Its legalization flipped ``coef_gain[10]_reg_clone1`` from MY to R0 in place, and its timing repair swapped the A1 and A2 inputs of ``_172489_`` (``_078536_`` moved from A1 to A2), both read from the databases before and after the stage.
The stage picked the nets to route again by place and master only, so these five nets kept wires that no longer met their pins, and the router's pass stopped on ``_078536_`` with DRT-0206.
``flow/eco.tcl`` (commit 8c85911) now compares orientation and the net on every pin as well, routes the nets of the cells that the antenna diodes move, and repeats a stopped pass from the same nets with another seed.
A first version of the retry and the antenna step, without the orientation and pin check, was run on route 02 outside ``make`` and left the same five opens.
The stage of commit 8c85911, run the same way on route 02 at 8 threads, routed 771 nets again (435 before), needed no second seed and left no open: ``signoff run --only routing,lvs`` on its final database and GDS failed only on the pending rows of the five opens, which have therefore been removed.
The other checks were not run on that database.
The capacitance misses are on two read-data outputs of the north-east SRAM, whose Liberty view allows 64 fF, and the flow leaves memory outputs unbuffered.

What failed or went unchecked
-----------------------------

Every miss above stands in ``signoff/pending``.
The own checks of ``make signoff`` ran after the command, with the results below.
They passed, 7 of 7, each seen to fail on its deliberate fault:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - scan shift
     - 8 chains, 4,585 flops shifted through in 1,320 cycles of the final netlist
   * - four-state reset
     - no control output unknown after reset (1,287 core and 184 ring checks)
   * - ``clk`` insertion and skew, slow
     - 2.005 to 2.578 ns, skew 0.573 ns
   * - ``clk_ring`` insertion and skew, slow
     - 1.191 to 1.331 ns, skew 0.140 ns
   * - ``clk`` insertion and skew, fast
     - 0.887 to 1.117 ns, skew 0.230 ns
   * - clock-path slew
     - worst 0.249 ns slow and 0.123 ns fast; the constraints set no clock slew limit
   * - utilization
     - 55.4% placed, 57.5% final
   * - TopMetal2
     - nothing drawn, in the database or the GDS
