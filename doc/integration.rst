.. ============================================================================
.. integration.rst : notes for the SoC integrator
.. ============================================================================

=====================================
Cochranix-LCOR Integration Notes
=====================================

1 Views
=======

Cochranix-LCOR is delivered as a hard macro (``lcor_top``) that contains
16 copies of the hardened tile (``lcor_tile``) and eight SRAMs. The views of
both levels are listed in the following table.

===========  ===============================================================
View         Content
===========  ===============================================================
GDS          routed layout, the top's with the tile layout merged
LEF          abstract with pins, blockages and power pins
Liberty SS   timing model at 0.63 V and 100 C, for setup
Liberty FF   timing model at the fast corner, for hold
Netlist      final Verilog netlist, scan chains included
SPEF         parasitics of the routed layout
SDC          constraints in ps, one file for each mode (func and shift)
===========  ===============================================================

``make handoff`` builds the views from a clean checkout, the tile first and
the top after it. No view has been built yet.

The kit gives the SRAM macro (``fakeram7_128x64``) an abstract, a timing
view and no layout, so the eight SRAM cells in the top's GDS are empty and
their layout must be merged by the SoC.

2 Clock and reset
=================

``clk`` enters on the south edge at the southwest corner, beside the
front-end. Its insertion delay from the pin to every flop is at most 595 ps
at SS, and the SoC balances the front-end's clock against it. Until the
routed block is measured, 595 ps is the figure to balance against.

``rst_n`` is asynchronous and active low. Both of its edges are
synchronized inside the block, so the SoC can drive it from any domain.
Every flop has a synchronous reset, and ``rst_n`` must be held low for at
least 8 rising edges of a running ``clk``. ``lane_ready`` and ``res_tvalid``
stay low until the logic behind them has left reset.

3 Pins and outline
==================

The lanes, their readies, ``clk``, ``rst_n`` and the scan ports are on the
south edge, starting at the southwest corner. The result stream leaves on
the east edge, at the east end of the control strip. With a tile of
76.68 um square, the outline is 346.68 um x 398.52 um. The block routes
signals on M1 to M7 and keeps M8 and M9 for power.

4 Power
=======

The supplies are ``VDD`` and ``VSS``. The block's M8 and M9 mesh is fed at
points on M9 where the SoC's grid lands, and these points must include
points over the SRAM row along the south edge, the densest part of the
block. The drop analysis assumes 72 pads a rail, each over 12.8 um of
every other M9 strap, in rows 43.2 um apart, as listed in the
Cochranix-LCOR Specification, section 8. The static drop from the feed points to the cells is held within 3%
per rail, 2.5% in the top's grid and 0.5% in a tile's. The SoC's own drop up
to the feed points is not part of this budget. Each SRAM is assumed to draw
3 mW.

5 Scan
======

The scan ports are ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. The
two modes are given in the following table.

=====  ===========  ===========  ===========================================
Mode   ``scan_en``  Period       Use
=====  ===========  ===========  ===========================================
func   0            941 ps       normal operation and capture
shift  1            10 ns        chain shift at 100 MHz
=====  ===========  ===========  ===========================================

``scan_en`` is also the test enable of every clock gate, so all gates are
open while it is high. A capture is one ``clk`` pulse with ``scan_en``
low. Each of the eight chains passes four tile chains and part of the top's
flops, about 6,000 flops by the estimate of the Cochranix-LCOR
Specification, section 5.3 (Test).

6 Row timing
============

A frame has 624 beats, and with ``res_tready`` held high the drain takes
640 cycles (top bench, run test=workload). This is longer than the guard
time of about 400 cycles between rows. The lane FIFOs hold 8 words each,
and ``lane_ready`` stays low while they are full. The SoC must either leave
about 640 cycles between a row end and the next word on each lane, or hold
the next row's words in the front-end for up to about 630 cycles at each
row end. This is finding R3-1 of the Cochranix-LCOR Design Review,
which is open.

7 Start-up
==========

After power-up the host must follow these steps:

1. Hold ``rst_n`` low for at least 8 rising edges of a running ``clk``,
   then release it.
2. Load all 256 code words (16 zones of 16 words), sending each word on one
   lane only.
3. Write the range gate of every zone.
4. Write the expose enable as 1.
5. Send a row end with one row number on all four lanes. The block leaves
   its sync state, clears the tiles and sends no frame.
6. Send a row start on all four lanes, then the row's events, then a row
   end on all four lanes with the row number advanced by one (modulo 256).
   The frame of the row follows on the result stream.

Configuration for a row is sent after the previous row end and before the
row start. After any later reset the block starts in its sync state again,
and the code tables keep their contents. Steps 3 to 6 are then repeated,
since reset clears the gates and the enable. The row protocol is given in
the Cochranix-LCOR Interface, section 4.1 (Row protocol).

8 Not yet measured
==================

The tile's cell count and outline and the drain length have been measured,
and are given in the Cochranix-LCOR Specification, sections 1.1, 6.1 and
4.2. The top's cell count is an estimate from a quick synthesis. The timing
at SS and FF, clock insertion delay and skew, routing, IR drop, power and
scan chain lengths are not measured yet. Their targets are listed in the
Cochranix-LCOR Specification, section 10 (Targets). The kit gives the SRAM
a typical timing view only (0.7 V, 25 C), so the timing of the SRAM paths
and the SRAM power will remain estimates.
