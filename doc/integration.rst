===============================
Malachite-SCR integration notes
===============================

Malachite-SCR is a hard macro that sits between the channelizer and the switch of one beam port.
The processor chip carries four copies, one per beam port.
The hand-off views of a copy are GDS, LEF, Liberty timing at the slow and the fast corner, a netlist, SPEF and SDC, with a pin order that is fixed at RTL freeze.
The outline is set at the first synthesis and fixed at RTL freeze (Malachite-SCR specification, section Floorplan).


Placement on the chip
=====================

The data flows west to east through the block.
``ch_*``, ``clk`` and ``rst_n`` are on the west edge, ``sw_*`` on the east edge, the ring, ``clk_ring``, ``rst_ring_n`` and the status outputs on the north edge, and the scan ports on the south edge.
A copy is therefore best placed with its west edge toward the channelizer's beam mux and its east edge toward the switch.
The four copies share the ring, so their north edges should be reachable by one short chain.
The block routes its signals on Metal1 to Metal5 and its power on Metal5 and TopMetal1.
The chip may route over the block on TopMetal2 only.


Clocks
======

``clk`` (140 MHz) is the processor's core clock and ``clk_ring`` (20 MHz) the ring clock, asynchronous to it.
Each copy builds its own clock trees from its clock pins.
The port budgets are counted from the clock at the block pin, so the chip's insertion delay to each copy's ``clk`` pin must be balanced against the channelizer and the switch with the block's Liberty views.
``clk_ring`` goes to every copy.
The minimum delay on the ring ports is 0 ns, so the chip must check the ``ring_out`` to ``ring_in`` paths between neighboring copies for hold, including the ``clk_ring`` skew between them.
In scan shift both clocks run at 25 MHz.


Resets
======

``rst_n`` and ``rst_ring_n`` are active low and may be asserted asynchronously, alone or together, at any time.
Each must stay asserted for at least 150 ns.
They are synchronized inside the block, so the chip needs no reset synchronizer of its own for them.
While a domain is in reset its ports accept nothing and its outputs are 0.

A ring reset returns the control of the core to the default word at the next frame start, even though the core itself keeps running.
The ring controller must therefore write the control words again after every ring reset.
A core reset leaves the control word in the shadow, and the core takes it again by itself.
With ``scan_mode`` = 1 the raw resets drive the flops directly, so the tester controls them.


Control ring
============

The copies are chained from ``ring_out`` to ``ring_in``, and the host drives ``ring_in`` of the first copy and reads ``ring_out`` of the last.
``clk_ring``, ``ring_update`` and ``ring_capture`` go to all four copies.
Each copy adds a 72-bit segment, so the ring is 288 bits long.
A write to one copy still shifts a full word for every copy, because ``ring_update`` loads all four shadows at once.
The protocol, the bit order and the order of the copies are given in the Malachite-SCR interface specification, section Ring protocol.

``sts_lock`` and ``sts_alarm`` of each copy are flops on ``clk_ring``.
The chip may combine them across copies or bring them out separately.


Port budgets
============

The block is built to the budgets below in ``func`` mode.
Each input is assumed to be driven by ``sg13g2_buf_4`` and each output to drive 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Ports
     - Budget
     - Reason
   * - ``ch_*``
     - 4.64 ns input delay
     - 65% of the ``clk`` period, because the channelizer drives its reorder output through the beam mux with no retiming flop
   * - ``sw_*``
     - 3.2 ns output delay
     - required by the switch
   * - ``ring_*``
     - 25 ns input and output delay
     - half the ``clk_ring`` period
   * - ``sts_*``
     - 25 ns output delay
     - half the ``clk_ring`` period

Every minimum delay is 0 ns.
The scan ports are constrained in ``shift`` mode only.


Channelizer side
================

The block expects one pair of bins per cycle on ``ch_*`` straight from the beam mux, with no flop between them.
A frame is 256 valid pairs, subchannel 0 to 15 and 16 pairs for each, with ``ch_sof`` on the first pair and ``ch_sub`` giving the subchannel of every pair.
``ch_valid`` may drop for any number of cycles, and the block counts only valid pairs.
The block never applies backpressure.
Frames that break these rules are still passed through with the same latency, and they set the sticky alarm and count in the frame error count, so the chip can read them through the ring.
After a core reset the block passes pairs unchanged until the first ``ch_sof``.


Switch side
===========

The switch receives every pair on ``sw_*`` 12 cycles after it was on ``ch_*``, with ``sw_valid``, ``sw_sof`` and ``sw_sub`` passed through.
The latency is the same for every pair and setting.
The switch must take a pair in every cycle, because the block has no backpressure.
``sw_*`` are all 0 whenever ``sw_valid`` is 0, and during a core reset.


SRAMs
=====

The four history SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``) are inside the block and need nothing from the chip.
Their BIST inputs are tied off and their ``A_DLY`` and ``B_DLY`` inputs tied to 1 inside the block, so the chip has no BIST access to them.
With ``scan_mode`` = 1 they are disabled.
Their contents are not cleared by a reset, and the block never uses a word that was not written since the reset.
Their Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to the block grid by Metal5 straps, so they are supplied through the block's own supply pins.


Power
=====

``VDD`` and ``VSS`` are TopMetal1 straps over the whole block, and these straps are the supply pins.
TopMetal2 is left to the chip, which connects its grid to the TopMetal1 straps through TopVia2.
The chip's TopMetal2 straps over the block must keep 5 um between lines where one is wider than 5 um and they run side by side for over 50 um (the kit's rule TM2.bR).
The block holds static IR drop within 3% per rail, measured from its TopMetal1 pins.
The chip's own drop to those pins adds to the block's, so the chip's IR budget must leave room for it.


Test
====

Each copy has eight scan chains with muxed scan flops, seven on ``clk`` and one (chain 7) on ``clk_ring``, stitched inside the block by location.
``scan_in`` and ``scan_out`` are on the south edge, and the chip either brings out the 32 chains of the four copies or joins them.
``scan_en`` and ``scan_mode`` go to every copy and are held at 0 in functional operation.
The clock gates inside the block are transparent while ``scan_en`` is 1.
