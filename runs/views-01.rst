Views 01: hand-off views of sign-off 02
=======================================

The hand-off views were written and checked by ``make views`` at 4 threads on a copy of the final database of sign-off 02 (runs/signoff-02.rst).
The copy holds only that run's database, DEF, netlist and SPEF, so make was given ``-o 6_final.odb``, which keeps it from rebuilding the database from the earlier stages.
The parasitics of each corner were first written from the database by the final stage's extraction (``flow/extract.tcl``), and the GDS was streamed from the DEF by make.
The views and their checks took 7 min 40 s, and a second build from the same database gave byte-identical LEF, Liberty and SDC views.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
     - Checked by
   * - Layout
     - ``scr.gds``
     - a copy of ``6_final.gds``
     - not checked here
   * - Abstract
     - ``scr.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - pins and obstructions against the database
   * - Netlist
     - ``scr.v``
     - ``write_verilog`` without fill and decap cells
     - flat timing against sign-off 02
   * - Parasitics
     - ``scr_slow.spef``, ``scr_typ.spef``, ``scr_fast.spef``
     - the final stage, capacitance scaled by 1.12, 1 and 0.88
     - flat timing at slow and fast, every loaded net annotated
   * - Liberty
     - ``scr_slow.lib``, ``scr_fast.lib``
     - ``write_timing_model``, one corner in each session
     - port slacks in a top against the flat block
   * - Constraints
     - ``scr_func.sdc``, ``scr_shift.sdc``
     - ``write_sdc`` after the project's constraints
     - flat timing against the project's constraints

The flat block is the netlist and parasitics views timed with the project's constraints.
Its slack at each of the 81 output ports equals that of sign-off 02 within 0.05 ps at both corners, and its worst slacks are sign-off's (setup -0.3135 ns at slow, hold -0.0485 ns at fast).


Abstract
--------

The check reads the LEF as a library beside the database and compares it with the block::

    LEF PASS: .../views/scr.lef, 1872.96 x 1190.70 um, 170 pins as placed, obstructions over the outline
      on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, nothing on TopMetal2

It refused both bad abstracts in tests/cases, one with a TopMetal2 obstruction and one without ``ring_out``::

    LEF: obstruction on TopMetal2
    LEF: pin ring_out missing


Liberty models and the driving cells
------------------------------------

``write_timing_model`` counts an input's driving cell into every arc, and OpenSTA has no command that removes one again (``set_drive 0`` leaves the cell in force).
The earlier script cleared the drivers with the internal ``sta::set_drive_cell_cmd``, which leaves the ports with ideal transitions.
The first clock buffer is then timed faster than behind the specification's ``sg13g2_buf_4``, whose transition at the ``clk`` port is 0.260 ns (rising) at the slow corner and 0.088 ns at the fast corner.
The models are now written from a copy of the constraints in which each ``set_driving_cell`` gives way to ``set_input_transition`` with the transitions of the driving cell at its port, measured in a session of their own.
They also read the corner's parasitics, where both corners read the nominal extraction before.

Each model is instanced in a top of its own and timed with the block's ``func`` constraints, which count the budgets from the clock at the pin there, because the top has no register.
Every input and output delay is then moved by the block's mean clock arrival at that corner (2.449 ns on ``clk`` and 1.280 ns on ``clk_ring`` at slow, 1.011 ns and 0.530 ns at fast), so that the budgets count from the same point as in the flat block.
The resets are left out, because the model turns their bound (``set_max_delay -ignore_clock_latency``) into setup arcs against the clock pins, and ``scan_en`` and ``scan_mode`` are constant in ``func``.
That leaves 162 ports.

``write_timing_model`` leaves the derates out, and the top's derates reach only the model's delay arcs.
The model is therefore held to the flat block with every derate at 1 in both, within 40 ps for each port's setup and hold slack.
The differences left are a shift of the model's clocks by 10 to 28 ps, equal for the ports of one clock and of opposite sign in setup and hold.
Part of it is the clock driver's delay, which the top computes into the model's lumped pin capacitance of 0.157 pF (0.189 ns at slow) and the flat block into the extracted net (0.180 ns).

Widest difference in slack (model minus flat block), derates at 1:

.. list-table::
   :header-rows: 1

   * - Corner
     - Ideal port transitions (before)
     - Transitions of the driving cells (after)
   * - slow
     - 0.097 ns (``sw_*`` setup +0.097, hold -0.097)
     - 0.028 ns (``scan_in[0:6]``)
   * - fast
     - 0.017 ns
     - 0.018 ns

The figures before come from a model written from the constraints without any driving cell and with the corner parasitics, so they show the transitions alone.
The earlier script itself was not run.

Difference in slack by port group, model minus flat block, setup and hold in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow, derates at 1
     - Slow, 5% derates
     - Fast, derates at 1
     - Fast, 5% derates
   * - ``ch_*``
     - +0.024 / -0.024
     - +0.309 / +0.263
     - +0.018 / -0.018
     - +0.135 / +0.100
   * - ``ring_in``, ``ring_update``, ``ring_capture``
     - +0.013 / -0.013
     - +0.155 to +0.424 / +0.148
     - +0.010 / -0.010
     - +0.069 to +0.160 / +0.054
   * - ``scan_in[0:6]``
     - +0.028 / -0.028
     - +0.295 / +0.240
     - +0.016 / -0.016
     - +0.127 / +0.095
   * - ``scan_in[7]``
     - +0.015 / -0.015
     - +0.161 / +0.129
     - +0.011 / -0.011
     - +0.070 / +0.048
   * - ``sw_*``
     - -0.024 / +0.024
     - -0.147 / -0.101
     - -0.017 / +0.018
     - -0.069 / -0.034
   * - ``scan_out[0:6]``
     - -0.027 / +0.027
     - -0.151 / -0.100
     - -0.018 / +0.018
     - -0.069 / -0.036
   * - ``ring_out``, ``sts_*``, ``scan_out[7]``
     - -0.015 / +0.015
     - -0.080 / -0.051
     - -0.011 / +0.011
     - -0.038 / -0.017

With the constraints' 5% derates the model is reported and not held to a bound.
It misses the block's own variation on the port paths, so its input checks are up to 0.42 ns (slow) and 0.16 ns (fast) more optimistic than the flat block and its output checks up to 0.15 ns and 0.07 ns more pessimistic.
Input hold on the Liberty views is 0.10 ns better at the fast corner than the flat block gives, and a chip timed on them must keep that margin at the ``ch_*`` and scan inputs.
The check refused the slow model of tests/cases with the setup of ``ch_data[5]`` moved by 0.2 ns::

    FAIL 162 ports, widest difference -0.1767 ns in setup and -0.0275 ns in hold, tolerance 0.04 ns, 1 misses
    Error: view_model.tcl, 95 1 misses, first ch_data[5] setup 0.9710, flat 1.1477


Constraints
-----------

Read on the flat block in place of the project's constraints, the SDC views give every port slack and the worst slacks within 1 ps at slow and 4.3 ps at fast, in both modes, against a tolerance of 5 ps.
The views name one reference register for each clock at both corners, where sign-off's sessions pick the register nearest the mean at each corner on its own.


Unchecked
---------

- The GDS and the typical SPEF are copied and not read by these checks.
- The TopMetal1 obstruction covers the TopMetal1 supply pins, and no chip has yet joined them from TopMetal2 through it.
- ``shift`` mode has no Liberty view, and the resets and ``shift`` timing are judged in the flat block only.
- Five drivers are partly annotated in the SPEF, which are the five ECO opens of sign-off 02 (``coef_gain[10]_reg_clone1`` and ``_172489_/A2``). The check counts only loaded nets without any parasitics, as sign-off's timing does.
- The fault in tests/cases for the model comparison was run at the slow corner only.
