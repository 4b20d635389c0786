Clock 01: the skew of ``clk``
=============================

Sign-off 03 met timing with ``clk`` at 2.332 to 2.824 ns at the slow corner, a skew of 0.492 ns (own clock check, extracted wires, no derates; 0.195 ns at the fast corner).
This record follows the arrivals of every register and SRAM clock pin from that database to the tree of commit 499d98c.

What set the skew
-----------------

Arrivals at the slow corner on the final database of sign-off 03 (its slow SPEF, no derates), by branch:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Range (ns)
   * - ungated registers
     - 1,733
     - 2.375 to 2.698
   * - below the correlator's gate
     - 794
     - 2.417 to 2.589
   * - below the loop unit's gate
     - 710
     - 2.332 to 2.679
   * - below the 15 table entries' gates
     - 69 each
     - 2.581 to 2.817
   * - SRAM clock pins
     - 8
     - up to 2.824

Three causes, read from the tree:

- The tree builder gave the SRAMs a tree of their own and balanced it to the registers with chains of up to eight ``sg13g2_buf_8`` delay buffers, and it put clock pins of SRAMs 600 um apart on one chain (``u_hist_lo`` port B and ``u_hist_le`` on the chain ``delaybuf_25`` to ``delaybuf_36``); the SRAMs' pins came last, 0.28 ns after the registers' mean.
- With repeaters every 100 um on the trunks, the leaves lay 16 to 19 buffers deep, and the depth alone spread the ungated registers by about 0.3 ns.
- About 1% of the sinks hang directly on upper nets of the tree (sinks that the clustering left alone), up to 0.25 ns ahead of the rest.

Trials on estimated wires
-------------------------

The tree commands of ``flow/cts.tcl`` were run on the placed database of sign-off 03 with one setting changed at a time, and the arrivals read on the placement's wire estimates (slow corner, no derates).
The trial script was kept outside the repository; the flow's own tree stage of commit 499d98c gives the last row.

.. list-table::
   :header-rows: 1

   * - Tree
     - Range of all sinks (ns)
     - Skew (ns)
     - 1st to 99th percentile (ns)
   * - repeaters every 100 um (sign-off 03)
     - 2.668 to 3.080
     - 0.413
     - 0.246
   * - the same with ``-balance_levels``
     - 2.668 to 3.080
     - 0.413
     - 0.246
   * - every 150 um
     - 2.433 to 2.877
     - 0.444
     - 0.220
   * - every 200 um
     - 2.384 to 2.753
     - 0.369
     - 0.145
   * - every 250 um
     - 2.306 to 2.728
     - 0.423
     - 0.287
   * - every 300 um
     - 2.203 to 2.531
     - 0.328
     - 0.195
   * - every 200 um, SRAM clock pins attached after the tree
     - 2.135 to 2.463
     - 0.328
     - 0.143
   * - the same, with the early sinks buffered (tree stage of commit 499d98c)
     - 2.266 to 2.412
     - 0.146
     - -

``-balance_levels`` changed nothing, and the skew does not fall steadily with the repeater distance; 200 um gave the narrowest bulk and lies within the range that served on this kit (50 to 200 um).

The flow now (``flow/gates.tcl``, ``flow/cts.tcl``):

- takes the SRAMs' clock pins off the clock net while the tree is built, then gives each SRAM a ``sg13g2_buf_4`` just outside its pin edge, fed from the net that drives the nearest ungated leaf buffer with room under the fanout limit (54 to 158 um away);
- places repeaters every 200 um;
- after the gate balancing, takes the 99th percentile of all sink arrivals on estimated wires and buffers (``sg13g2_buf_2``) every sink more than 0.12 ns ahead of it, ahead of its leaf buffer where all that buffer's sinks are early and at the pin otherwise, in up to four passes; late leaf buffers take ``sg13g2_buf_8``.
  In the tree stage of commit 499d98c that took 202 buffers in three passes and resized 2 leaf buffers.

The tree stage then needed 121 hold buffers, against 273 in sign-off 03, and setup repair reached the same 0.1 ns margin.

Routed and extracted
--------------------

.. list-table:: ``clk`` at the slow corner, extracted wires, no derates (own clock check unless named)
   :header-rows: 1

   * - Database
     - Insertion (ns)
     - Mean (ns)
     - Skew (ns)
   * - sign-off 03, final
     - 2.332 to 2.824
     - 2.585
     - 0.492
   * - sign-off 04, routed before the ECO stage (its routed SPEF, the same reading)
     - 1.962 to 2.241
     - 2.069
     - 0.279
   * - sign-off 04, final
     - 1.967 to 2.271
     - 2.072
     - 0.304
   * - sign-off 05 (release 1.0, the ECO's second round added), final
     - 1.967 to 2.271
     - 2.072
     - 0.304

At the fast corner the skew went from 0.195 to 0.147 ns, and ``clk_ring``, whose tree was not changed, went from 0.180 to 0.200 ns (slow) and from 0.069 to 0.082 ns (fast).
The estimate at the tree stage held the sinks within 0.146 ns; the routed wires widen that to about 0.28 ns, and the spread is then in the bulk (the 1st to 99th percentile is 0.26 ns of the 0.28), not in a few sinks.
So the 0.25 ns aimed at is not reached at the slow corner; balancing the leaves again on the extracted wires of the ECO stage was not tried.
The insertion delay fell by 0.5 ns, and the clock trees' power with it (13.6 mW against 14.6 mW on the workload run).
