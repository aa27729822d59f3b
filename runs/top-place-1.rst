.. ============================================================================
.. top-place-1.rst : top floorplan and placement at 941 ps
.. ============================================================================

====================================
Run top-place-1: top placement
====================================

The top was synthesized with the 16 tiles and eight SRAMs as blocks and
placed (``make lcor_top-place lcor_top-ci``, 4 threads, 7.5 minutes) against
the tile's LEF and Liberty views written from the tile's placed database
(run tile-place-1). Those views carry ideal-clock timing, so the figures
below are estimates until the tile's routed views exist.

Floorplan
=========

The outline is built from the tile's LEF by ``flow/lcor_top/outline.tcl``.
Its figures are given in the following table.

============================  ==================
Item                          Value
============================  ==================
Die                           347.004 x 398.52 um
Channels between columns      11.988 um
Channels between rows         11.880 um
Strip and its channel         51.84 um
Tiles                         16, all R0, pins south
SRAMs                         8, pins facing their lookup logic
============================  ==================

A first global route (5 iterations, on the side) gave 12,546 overflows,
12,544 of them on M5. The router treats the top layer of its range as
unreachable over a block that covers the layer below it in full. The tiles
cover M6, so M7 was closed over every tile and the tile buses piled into the
channels. With M8 listed in the router's range at zero capacity
(``flow/lcor_top/fastroute.tcl``), the overflow fell to 6, with M7 at 13.5%
use. The detailed router must then be held to M7 itself.

Results
=======

The figures at each stage are given in the following table. Hold is shown
before any hold repair, with ideal clocks.

==================  ========  ===  ========  ======  ==========
Stage               WNS       TNS  Hold      Cells   Area (um2)
==================  ========  ===  ========  ======  ==========
synthesis           --        --   --        22,816  --
global placement    +42.3 ps  0    -16.9 ps  23,532  3,423
detailed placement  +40.0 ps  0    -18.1 ps  23,532  3,423
==================  ========  ===  ========  ======  ==========

The worst paths run from a lane FIFO's head register through the decoder's
allocation to the SRAM address registers::

    40.0 ps   13 levels  g_fifo[0].u_fifo.head_word[27]$_DFF_P_/QN -> g_lookup[0].u_lookup.even_address[1]$_DFF_P_/D

Every check of ``scripts/check_top_floorplan.tcl`` passed (tile array,
channels, tile blockages, SRAM orientation, pin sides, layers, supply
layers, macro legality), and the early sign-off run gave SIGNOFF PARTIAL
with no failure.

Open after this run: the drain collector sits in the middle of the strip
rather than at its east end beside the ``res_`` pins, and the crossbar's
output registers are not held under their tile columns. The scan chains are
not stitched (4,438 open scan inputs). No clock tree, routing or hold
repair was run.
