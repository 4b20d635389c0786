Synthesis 01: adders
====================

Run by ``make place report`` at 4 threads on commit 4d8ca98 and on variants of ``flow/synth.tcl``, each in a build folder of its own, to find why the long adders came out as ripple carry.
None of the variants is in the flow: the one kept below moved no lane path, and it renames two flops, so it waits for a whole run with sign-off's equivalence check.

Cause
-----

``synth -run :check`` does run the techmap, and the Kogge-Stone map (``-extra-map +/choices/kogge-stone.v``) was used for every one of the 28 carry networks.
ABC turned them back into ripple carry.
The flow maps the whole flat netlist in one ABC run, so the mapper's required time is that of the slowest cone in the design (11,292 ps in ABC's own delay model), and area recovery slows every faster cone up to it, with ``dch`` offering it small ripple-like versions of the adders (chains of ``a21oi`` and ``o21ai``).
A 20-bit subtraction beside a large multiplication came out at 23 levels and 3.14 ns with the flow's script, and at 10 levels and 1.54 ns without ``dch``.
The ``-D 7140`` that ``flow/synth.tcl`` passes has no effect, because ``flow/abc.script`` has no ``{D}``, and ABC reports that it cannot meet a 7,140 ps target in any case.

Trial
-----

Every adder of 18 bits or more, each multiplier's final adder and the adder behind a multiplier (the lanes' multiply-add) were wrapped in modules of their own, mapped with the Brent-Kung carry, and given an ABC run for each group of equal adders, so that each is mapped against its own slowest path.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Slow WNS / TNS at placement (ns)
     - ``clk`` endpoints under 0.1 ns
     - Cells after placement
     - ``log_result[0]_reg`` to ``gain_error[10]_reg``
   * - commit 4d8ca98
     - -0.045 / -0.223
     - 55
     - 57,422
     - +0.148 ns, 30 levels
   * - adders split out
     - -0.046 / -0.220
     - 30
     - 56,078
     - +1.706 ns, 29 levels

The loop unit's paths gained 0.5 to 1.7 ns, but the worst paths are in the lanes, where the rotators' direction bits fan out to about 42 loads and placement repair had put a chain of four ``sg13g2_buf_1`` on them (1.7 ns of 6.6 ns), which is what ``flow/repair.tcl`` now takes out (runs/closure-01.rst).
Lower thresholds or Kogge-Stone on every adder grew the cell area by 3,700 to 113,000 um2 and the die with it, since the floorplan derives the outline from the cell area, and made the placed slack worse (-0.10 to -0.18 ns).
The kept variant was proven equivalent to the RTL by a combinational check of ABC's ``iprove`` with every flop cut, after mapping two renamed flops (``u_loop.phase_product[1]_reg`` and ``u_loop.slope_product[1]_reg`` become ``phase_sum[0]`` and ``slope_sum[0]``), and the bench passed on its netlist; sign-off's equivalence check was not run on it.
