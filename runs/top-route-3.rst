.. ============================================================================
.. top-route-3.rst : second routed top, grid, clock leaves and layer choice
.. ============================================================================

=====================================================================
Run top-route-3: second routed top with the new grid and clock leaves
=====================================================================

The tile's assertions got a start flag (commit 5327b45), which changed
the tile's synthesised netlist (23,949 cells against 24,118, the same
logic), so both levels were built again. The tile took 40 minutes on 8
threads and its whole sign-off run gave SIGNOFF PASS, 28 passed, with
setup +1.6 ps and hold +10.8 ps; its figures were recorded. The top's
changes of commit e93ed50 follow from the misses of run top-route-2.

IR drop
=======

The drop of run top-route-2 was traced on its routed database, with the
grid taken out and built again by ``pdngen`` for each change and the
sign-off's own powers, resistances and solver (OpenROAD
``analyze_power_grid``, 50 s a run). The worst 397 of the VDD nodes lay in
the row just above the SRAMs: the SRAMs' macro grid had a 1 um halo on
their north edge, so the rails of that row had no vias to M5 over the
whole SRAM row and fed those cells sideways. The SRAMs themselves draw
6 mW each in the analysis (3 mW added to the Liberty power). The changes
and their effect are given in the following table.

=================================================  ==========  ==========
Grid and feed points                               VDD drop    VSS drop
=================================================  ==========  ==========
top-route-2 grid, point feeds                      10.91%      8.85%
M8 straps at 10.8 um                               7.20%       --
M7 at 5.4 um and M8 at 10.8 um                     6.76%       --
and no SRAM halo on the north edge                 4.95%       --
and feed pads over 12.8 um of the strap            2.03%       1.75%
and SRAM straps (M5 1.08 um, M6 2.7 um)            1.56%       1.34%
the same without the M7 change                     2.00%       2.01%
=================================================  ==========  ==========

The last full row but one is the grid of commit e93ed50. The VSS pads
lie half a pitch east of the VDD pads, so that pads of the two rails
alternate along a row. Feed points at every M9 strap, four times as many,
gave 5.12% with the old halo, so the feed density was not the cause. The
same analysis on this run's global-route database, with the flow's own
grid, gave 1.56% and 1.33%.

Clock leaves
============

The tree builder leaves some strip leaves wider than its cluster
diameter of 30 um. ``clock_repair.tcl`` now cuts every leaf that spans
more than 40 um at its widest gaps and gives each further part a copy of
the leaf buffer on the same input net (16 leaves, 20 copies in this run).
On the placed top of run top-route-2, with placement parasitics at TT, the
sinks over 40 ps of slew fell from 12 to 0. ``configure_cts_characterization
-max_slew`` and a cluster of 16 sinks in 20 um did not change the
tree. The latest leaf before balancing, a gated FIFO branch, stays at
492 ps at SS with or without the cut, so the strip's mean remains about
23 ps above the tiles' registers.

Layer assignment
================

On the routed top of run top-route-2 the buffered nets from the collector
to tile 12 ran up to 98 um on M3 and 86 um on M2 (5.5 kohm on one net).
A global route of that run's tree with resistance-aware layer assignment
moved demand from M2 and M3 to M6 and M7 and took 110 ps off that path
before repair (-10.6 ps to +101.3 ps), at 0 overflow. It is now on, with
a slew margin of 25% and a setup margin of 20 ps at global routing.

Clock tree and global route
===========================

=========================  ==================  ==================
Figure                     top-route-2         top-route-3
=========================  ==================  ==================
Setup WNS after the tree   +21.4 ps            +8.1 ps
Hold WNS after the tree    +9.8 ps             +10.0 ps
Global route overflow      0                   0
Setup WNS, global route    +10.1 ps            +21.4 ps
Hold WNS, global route     +3.3 ps             +9.4 ps
Cells, global route        31,792              33,120
Cell area, global route    4,396 um2           4,621 um2
Global route stage         16 min              27 min
=========================  ==================  ==================

Detailed routing
================

The router ran 1 hour 52 minutes on 12 threads (peak 21.7 GB), against 65
minutes in run top-route-2, and stopped at its 64th iteration with 13
markers after 20,156 in its first pass. All 13 are shorts on M6 at x =
91.8 um, the west edge of the second tile column plus the 1.08 um that the
tile's M6 obstruction leaves free: 9 nets from the buffers beside the
tiles in the channel at x = 79 to 91 um climb to an M7 track just inside
the tile and drop back to M6 there, and the via's M6 reaches the tile's
supply strap. The global router had put their M7 runs over the tile's
edge, where M7 holds twice as many supply straps as before. Wire length is
802 mm.

A routing stage that takes the marked nets' wires out, routes them again
globally with M6 closed over every tile and gives guides to those nets
alone was tried on the routed database. The detailed router kept the other
nets' wires (802 mm again) but read 1,101 markers in its first pass, on M1
to M3 around the kept wires (metal spacing, end-of-line keep-out and
shorts), and its second pass went over the whole die again. It was stopped
after 23 minutes and is not part of the flow. The 13 markers are open.

The flow's final report (its own extraction, SS) gives setup WNS -10.8 ps
and TNS -16.9 ps, against -32.4 ps and -113.6 ps in run top-route-2, and
53 slew misses against 245. Its own drop analysis gives 1.55%.

Sign-off run
============

The whole ``signoff run signoff/lcor_top.toml`` (-j 11, ``--record``, 27
minutes, drc 27 of them) gave SIGNOFF FAIL with 22 passed, against the
pending list of run top-route-2. Its figures are given against that run's
in the following table.

========================  ===================  ===================
Figure                    top-route-2          top-route-3
========================  ===================  ===================
Setup WNS, SS             -32.4 ps (7)         -10.8 ps (2)
Setup TNS, SS             -102.7 ps            -16.9 ps
Hold WNS                  -18.2 ps at FF       +8.7 ps at FF
Slew misses, SS           242 (worst 410 ps)   53 (worst 380.5 ps)
Clock slew, TT            113.4 ps, 106 sinks  61.4 ps, 6 sinks
IR drop, VDD and VSS      10.9% and 8.8%       1.56% and 1.34%
Router markers            0                    13 (shorts on M6)
lvs                       pass                 1 short
gatesim                   0 of 22              22 of 22
Power, TT                 178.6 mW             181.1 mW
Cell area                 4,396 um2            4,621 um2
========================  ===================  ===================

The hold, IR and gatesim rows of ``signoff/pending`` had nothing left to
hold and were removed. The router's shorts, the two shorts that the
routing trace finds and the one that lvs finds (VDD to three of the same
nets) were added, as were the new figures of the setup, slew and clock
slew rows. drc (280 windows), mutants, levels, equiv, rtl, crossings,
grid, bench, coverage and power pass. The worst setup path runs from
``g_lookup[3].u_lookup.window_valid`` to the enable of the crossbar's bus
gate of zone 14, port 0.

A second run of the checks with misses (``--only slack,electrical,clocks,
routing,lvs,ir,gatesim``, with its own ``--out``) against the new pending
list gave OPEN for slack, electrical, clocks, routing and lvs, and PASS for
ir and gatesim. The whole run was not repeated, so its verdict under the
new list (SIGNOFF OPEN expected) was not seen.

Project checks
==============

* ``make flat-timing`` on this run's netlists and SPEFs: FLAT TIMING FAIL
  on func at SS alone, with setup -10.8 ps, as in sign-off. Hold is +23.7
  ps at SS and +4.5 ps at FF, clock insertion 548.3 ps (595.1 ps in run
  top-route-2), block skew 62.7 ps at SS and 64.8 ps at FF, tile skew at
  most 27.6 ps. Shift passes at SS and FF.
* ``make lcor_top-clock`` on the final database: the tiles' clock pins lie
  at 339.1 to 360.4 ps at SS (spread 21.2 ps, against the tree's 20 ps),
  and 3,346 of the 4,438 strip flops lie outside the window of 479.1 to
  499.1 ps (447.7 to 501.8 ps, mean 470.3 ps). Both fail. At the clock
  tree stage the tile pins spread 0.9 ps and the strip's mean lay 23 ps
  above the window, so routing made the H-tree slower and the strip's
  leaves faster.
* ``make lcor_tile-clock``: latency 167.3 ps at SS, skew 24.1 ps at SS and
  27.6 ps at FF (PASS). ``make lcor_tile-check`` and ``make
  lcor_top-check``: PASS.
* ``make scan`` on the final netlists: SCAN PASS on the tile's two chains
  and the top's eight chains of 6,160 or 6,161 flops.
* ``make cells``: 419,376 cells in the block, 7,984 SLVT (1.9%); the top
  has 33,120 cells and 4,620.5 um2, the tile 24,141 cells and 3,241.6 um2.
  PASS.
* ``make fourstate``: FOURSTATE PASS.

Outlines
========

The tile's outline is 76.68 um square, with 3,241.6 um2 of cells routed
(56.1% of the core at the floorplan, 58.8% routed). The top's outline is
346.68 x 398.52 um, as four tile widths with three 12 um channels and the
strip of about 40 um with its channel give it, with 4,620.5 um2 of the
top's own cells and 16 tiles of 5,879.8 um2 each.
