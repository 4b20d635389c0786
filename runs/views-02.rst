Views 02: the fast model and the derates
========================================

The clean build of commit 6f53b75 (release 1.1 flow with the split clock nets, 8 threads, an empty ``build/``) ran ``make views``, and the Liberty model of the fast corner missed its check against the flat block: 308 port checks apart by more than the tolerance of 0.04 ns, the widest by 0.057 ns.
The slow model passed with 0.033 ns.
The model check is described in runs/views-01.rst: each model is instanced in a top of its own, timed with the block's ``func`` constraints with every port delay moved by the block's mean clock arrival, and held to the flat block within 0.04 ns with every derate at 1 in both.

What was read
-------------

The misses were a shift of the whole ``clk`` domain, equal for every port of one group and of opposite sign in setup and hold: ``ch_*`` inputs +0.049 ns in setup, ``sw_*`` outputs -0.057 ns, ``ring_in`` +0.030 ns and ``ring_out`` -0.036 ns on ``clk_ring``.
The model's clocks thus came out about 0.05 ns late on ``clk`` (0.86 ns of insertion at the fast corner) and 0.03 ns late on ``clk_ring`` (0.44 ns).

The port net of ``clk`` was ruled out first.
It runs about 1 mm from the pin at the west edge to ``clkbuf_0_clk`` and 0.24 mm to ``delaybuf_33_clk``, 0.129 pF in all, and the top times the driving cell into that lumped capacitance: 0.066 ns in the top against 0.064 ns into the extracted net in the flat block.
The first build of the release 1.1 flow had the same net (0.142 pF) and a fast model within 0.023 ns.

The arcs were read next, on ``sw_sub[0]``, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Session
     - Clock pin to ``sw_sub[0]``, rising, ns
   * - flat block, derates at 1, driving cell's delay taken off
     - 1.001
   * - model's session (constraints with port transitions), derates at 1
     - 1.020
   * - model's session, the constraints' 5% derates
     - 1.071
   * - the written model, at the top's load of 0.0185 pF
     - 1.056

The written arc lay between the session's nominal and derated figures, so ``write_timing_model`` had taken part of the derates into it.
A model written in the same session after setting every derate to 1 changed 498 lines of the fast model and none of the slow one, whose file came out byte for byte the same.
Why OpenSTA takes the derates into one corner's model and not the other's was not traced.

Fix
---

``flow/view_lib.tcl`` sets every derate to 1 before ``write_timing_model``, so that each model is nominal, as the model check and a top's own derates assume.
On the same database (final database ``48ae326e``):

.. list-table:: Widest difference in slack, model minus flat block, derates at 1 (tolerance 0.04 ns)
   :header-rows: 1

   * - Corner
     - Model written with the derates in force
     - Model written with every derate at 1
   * - slow
     - -0.0328 ns setup, +0.0327 ns hold; pass
     - the same file
   * - fast
     - -0.0572 ns setup, +0.0573 ns hold; 308 misses
     - +0.0215 ns setup, -0.0215 ns hold; pass

With the constraints' derates in both (reported only, as in views-01), the fast model's input checks are up to 0.12 ns more optimistic than the flat block in setup and 0.08 ns in hold (``ch_*``), and its output checks up to 0.065 ns more pessimistic in setup and 0.023 ns in hold (``sw_*``).
A chip timed on the views keeps that margin at the ``ch_*`` and scan inputs, as release 1.0.1 did.

The SDC views needed their reference registers named again for this layout (``flow/view_settings.tcl``): ``u_table.comp_phase[5]_reg`` for ``clk`` and ``u_ring.segment[37]_reg`` for ``clk_ring``, which the constraints take as nearest the mean arrival in this build.
With them every SDC view gave each port's slack within 0.6 ps of the constraints' own at both corners in both modes (tolerance 5 ps).

Not done
--------

- The cause inside ``write_timing_model`` was not traced, and no model of release 1.0.1 or of the first release 1.1 build was written again with the fix.
- The models carry no derate of their own; a top applies its derates to the model's arcs only, without the block's reconvergence credit (runs/views-01.rst).
