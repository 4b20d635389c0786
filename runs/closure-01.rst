Closure 01: timing as sign-off sees it
======================================

The database of sign-off 02 (runs/signoff-02.rst) was read again with its own SPEF and with sign-off's, path by path, before any change.
The changes below were then made in commit 97f13fd and judged after the tree and at global route on the full design, at 8 threads.
Route 03 is that commit routed; a clean clone of commit 11ef421, which adds only the records and the Makefile's ``--record``, rebuilt it byte for byte (the tree databases are identical) and went on to the ECO stage.
Route 04 is the clean clone of commit 1fbec6f, which takes out the rebuffer chains (below), continued at commit 55bbb20 for the ECO stage; its sign-off is sign-off 03 (runs/signoff-03.rst), SIGNOFF PASS.

Extraction
----------

Sign-off extracts with the kit's OpenRCX rules (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, byte for byte the platform's ``rcx_patterns.rules`` and ``IHP_rcx_patterns.rules``), and it times the slow corner with 12% more capacitance than the rules give and the fast corner with 12% less (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF files).
The flow wrote one nominal SPEF and timed both corners on it.
On the same database the correlator's clock gating check reads:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``in_valid_reg`` to ``u_corr.u_clock_gate.u_icg/GATE``, slow corner
   * - the flow's SPEF (nominal)
     - +0.054 ns
   * - sign-off's slow SPEF (capacitance x 1.12)
     - -0.313 ns, as sign-off 02 reported

So the ECO stage judged its repairs on wires 12% lighter than sign-off's, and hold at the fast corner on wires 12% heavier.
``flow/extract.tcl`` now writes one SPEF for each corner with sign-off's scaling, and the flow, the ECO stage and the own checks all read those.
Before routing, the wire estimates are scaled the same way for each corner.
The platform's clock wire figure (2.49 ohm per um) is about four times the resistance of the clock layers, so clock nets are now estimated on Metal4.

Gated clock branches
--------------------

With sign-off's slow SPEF, the registers below each clock gate arrived as follows (mean arrival at the slow corner, with derates):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Mean (ns)
     - Range (ns)
   * - ungated registers and SRAM clock pins
     - 1,726
     - 2.683
     - 2.501 to 2.786
   * - below ``u_corr.u_clock_gate``
     - 794
     - 2.320
     - 2.172 to 2.363
   * - below ``u_loop.u_clock_gate``
     - 710
     - 2.491
     - 2.309 to 2.603
   * - below each table entry's gate
     - 69 each
     - 2.52 to 2.67
     - 2.50 to 2.71

The tree builder puts each gate's clock pin on the memory tree and allows for more delay below the gate than the gated branch has.
The correlator's gate therefore took its clock at 0.95 ns, 1.7 ns ahead of the register that launches its enable, and the enable path missed the gating check, which repair cannot move.
The same registers also ran 0.36 ns ahead of the rest of ``clk``, which is most of the 0.573 ns skew of sign-off 02.
``flow/gates.tcl`` now gives each gate's clock pin buffers until the mean arrival of its registers meets that of the ungated sinks, after the tree on estimated wires and again in the ECO stage on extracted ones.
After the tree, the correlator's gate took 3 buffers and the loop unit's 2, and the worst setup after the tree went from -0.303 ns (tree 02) to -0.008 ns.

ECO on extracted wires
----------------------

Once the parasitics come from a SPEF, the resizer cannot estimate the nets that it changes (EST-0104), so they were timed on wire-load models and the ECO's repaired figures were not sign-off's.
The ECO stage now works in rounds: repair, route the changed nets, extract in a session of its own, and repeat while either corner misses, at most three times.

Memory outputs and scan enable
------------------------------

Every SRAM output now gets a buffer (``sg13g2_buf_4``) at its pin before the placed repair, since the SRAM's own limit is 64 fF and the resizer leaves a memory's outputs alone.

Scan enable reached its 4,606 loads through a chain of 843 buffers, mostly ``sg13g2_buf_1``, that the placer's fanout repair left, with 0.45 to 0.55 ns slews.
``flow/detail_place.tcl`` now removes that chain and builds a tree of clusters of at most eight loads from the flops up (659 buffers, four levels: ``sg13g2_buf_2`` at the flops, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` above).
Sign-off holds scan enable constant in both modes, so nothing there times the tree.
The flow's report now gives its delay against the shift period (``build/scr/reports/STAGE.summary.txt``): half the 40 ns shift cycle is the tester's, as for the scan inputs, and the tree has the other half less the 1.2 ns shift uncertainty and 0.4 ns for the flops' setup, 18.4 ns.
After the tree the scan enable tree took 2.304 ns.
In the flow's own timing the test controls keep their hold, and their setup at the core period is reported in a group of its own and left out of the repair, since in function both are held at 0.

Grid and routing layers
-----------------------

The TopMetal1 straps were 5 um wide, and their via stacks to the rails block Metal2 to Metal5 under each strap.
They are now 2.2 um, as in the platform's own grid, which gave Metal2 8% more capacity at global route (164,509 against 151,839 tracks of gcell capacity).

Route 02's global route used Metal2 54%, Metal3 55%, Metal4 14% and Metal5 15% of their derated capacity.
FastRoute's layer assignment fills the lowest layer that has room, so long nets stayed on Metal2 and Metal3 while Metal4 and Metal5 were left nearly empty.
Four global routes of one tree (a trial of these changes before the strap width and the scan exception) compared the Metal3 adjustment and the resistance-aware layer assignment:

.. list-table::
   :header-rows: 1

   * - Metal3 adjustment
     - Resistance-aware
     - Metal4 / Metal5 use
     - Slow WNS (ns)
     - Slow TNS (ns)
   * - 0.5 (route 02)
     - no
     - 14% / 15%
     - -0.865
     - -356
   * - 0.5
     - yes
     - 15% / 17%
     - -0.763
     - -242
   * - 0.65
     - no
     - 16% / 23%
     - -0.840
     - -260
   * - 0.65
     - yes
     - 16% / 24%
     - -0.684
     - -173

The flow now uses the last line.

Detailed routing of route 03 and route 04 left these wire lengths, against a trial of the same netlist with the old settings:

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2 (um)
     - Metal3 (um)
     - Metal4 (um)
     - Metal5 (um)
     - Total (um)
   * - trial, Metal3 at 0.5, 5 um straps
     - 651,939
     - 1,154,064
     - 400,729
     - 499,152
     - 2,705,884
   * - route 04
     - 545,533
     - 700,075
     - 508,148
     - 943,018
     - 2,696,775

Route 04's detailed routing took 34 min at 8 threads, with 37,288, 15,173, 14,334, 549, 59, 14, 2, 2 and 0 violations after its iterations, and the router's checker left no marker in it or in the ECO's passes.

Route 03 and the rebuffer chains
--------------------------------

Route 03, extracted as sign-off extracts, gave slow setup -0.197 ns (7 endpoints, TNS -0.63 ns with the test controls held as in function) and hold -0.072 ns at the fast corner.
Its worst path, ``u_lane0.turn[5].direction[0]_reg`` to ``u_lane0.rotate[6].y[14]_reg``, ran through 22 ``sg13g2_buf_1`` cells named ``rebuffer*`` in a row, 2.2 ns of its 6.7 ns::

     2    0.009    0.182    0.278    4.130 ^ _131235_/Y (sg13g2_xnor2_1)
     1    0.006    0.057    0.179    4.309 ^ rebuffer23423/X (sg13g2_buf_1)
     1    0.006    0.055    0.126    4.435 ^ rebuffer23422/X (sg13g2_buf_1)
     ...
     1    0.006    0.052    0.109    6.480 ^ rebuffer23402/X (sg13g2_buf_1)
     2    0.011    0.178    0.232    6.712 ^ _131759_/X (sg13g2_xor2_1)

The placed and tree repairs of ``repair_timing -setup`` build such chains and then fail on the path.
On the tree database of route 03, taking out the 79 chained cells moved the estimated slow setup from -0.325 to -0.095 ns with hold unchanged, and repair by sizing alone then met it (+0.003 ns).
A trial with 0.2 ns of setup margin before routing built more of them (592 rebuffer cells, 271 in chains after the tree, against 144 and 57), so ``flow/repair.tcl`` now takes the chains out after every setup repair and repairs again by sizing alone, and the margin before routing is 0.1 ns.

Route 03's ECO went through two rounds (slow setup -0.139 and then -0.094 ns routed, fast hold -0.045 and then +0.050 ns) and stopped in its third on RSZ-0074.
Once a round has routed, the resizer builds its buffer trees from the router's global routes, which for the nets routed again are partial.
The ECO now sends the resizer back to placement's Steiner trees after each extraction, and a repair step that stops keeps what it has done.

Route 04
--------

.. list-table::
   :header-rows: 1

   * - Stage (route 04)
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
     - Note
   * - placement
     - +0.096
     - -
     - 58 chained rebuffer cells taken out
   * - tree
     - +0.100
     - +0.050
     - 67 chained rebuffer cells taken out; 3 buffers on the correlator's gate, 2 on the loop unit's
   * - routed, extracted
     - +0.009
     - -0.064
     - slow hold -0.013 ns
   * - after the ECO (sign-off 03)
     - +0.088
     - +0.013
     - 52 hold buffers and 9 other cells in one round; no open, DRC marker or antenna

The ``clk`` skew that the own checks measure (extracted, no derates) went from 0.573 ns in sign-off 02 to 0.492 ns at the slow corner (0.195 ns at the fast corner), short of the 0.25 ns aimed at.
In sign-off 02 the ungated sinks alone spread over 0.29 ns at the slow corner, and the ungated tree was not worked on.

Not done
--------

The router's two Metal2 short markers of sign-off 02 (``net16521`` against a VSS via-stack pad at x 31.4, y 657.7 um) were read in that run's GDS.
The pad's Metal2 runs from x 29.0 to 32.5 um at y 657.575 to 657.865 um, and the net's nearest Metal2 ends at y 656.045 um, 1.53 um below it, so the shapes do not touch; the final database holds no wire of the net there either, and sign-off's fresh router check found no marker.
The markers come from the router's own state during the ECO passes, which was not looked into further.
With the 2.2 um straps, route 04 and its ECO passes left no marker at all.

The scan enable tree and the memory output buffers were not tried apart from the other changes, so their share of the gain is not known.
