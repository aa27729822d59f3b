.. ============================================================================
.. top-place-2.rst : strip fences, scan chains and the first top clock tree
.. ============================================================================

=================================================
Run top-place-2: strip layout and top clock tree
=================================================

Runs 2 to 8 of the top were made on the tile's views from its placed
database, 4 threads each, and led to commit c8da663.

Strip layout
============

In top-place-1 the drain collector sat in the middle of the strip and the
crossbar's output registers were spread along it. Fences over the units
failed beside the tile blockages, with GPL-0302 and then GPL-0304 from the
global placer, because it counts every placement blockage against the free
area of each region. The blockages were removed, and fences now hold the
units during global placement only: the lane FIFOs and the decoder west of
the first SRAM, each column's crossbar and drain registers on the strip's
north edge under that column, and the collector east of x = 325.7 um. The
fences are removed after global placement, so repair and clock buffers can
go anywhere. A keep-out check allows only buffers and inverters in the
channels and nothing over a tile.

The first fence over the west end also covered the first SRAM pair (run 2).
It pushed 160 of the decoder's gate-read cells into the channel above the
strip, and the keep-out check failed. Run 3 fenced only the area west of
the first SRAM.

The figures of the placement runs are given in the following table.

=====  ==================  ========  ===  ========  ======  ==========
Run    Stage               WNS (ps)  TNS  Hold      Cells   Area (um2)
=====  ==================  ========  ===  ========  ======  ==========
2      global placement    -11.1     -11  -13.8 ps  24,949  3,541
2      detailed placement  +28.3     0    -13.5 ps  24,997  3,552
3      global placement    +40.7     0    -13.8 ps  25,046  --
3      detailed placement  +36.7     0    -14.1 ps  25,092  3,557
=====  ==================  ========  ===  ========  ======  ==========

All 12 floorplan checks passed on run 3, and a global route made on the
side had no overflow (799,006 um of wire, M7 at 15.7%).

Scan
====

Eight chains are stitched by location after global placement. Each takes
an eighth of the strip's 4,438 flops (554 or 555) and then both chains of
two tiles of one column, so no chain ends on the reset synchronizer's first
stage. The floorplan check counts the chains and the flops on each.

Clock tree
==========

A root buffer at the ``clk`` pin drives a trunk through the strip's channel
and the channel between the middle columns to the array centre, and a
four-level H-tree with every branch point in a channel (30 buffers) drives
the 16 tile clock pins. The strip hangs on the root. The SRAM clock pins
are disconnected before the tree is built and then each gets a buffer on
the ungated register branch.

Runs 4 and 5 left the strip 277 to 472 ps late and timing repair did not
converge, so they were stopped. Run 6 met setup but left hold at -324.8 ps,
for two reasons: the flow SDC gave ``scan_en`` its input delay at the ideal
clock edge, so every scan-enable pin failed hold once the tree was built,
and four SRAMs hung on one leaf net added 85 ps of wire to its flops. Run 8,
with both fixed, gave setup WNS +17.9 ps, hold +7.1 ps, 31,701 cells and
4,210 um2, with 3% SLVT and 5,762 hold buffers.

The latencies from ``make lcor_top-clock`` (estimated parasitics) are given
in the following table.

======  ================  ==================  ==============
Corner  Tile pins (16)    Strip flops         SRAMs (8)
======  ================  ==================  ==============
SS      371.8 - 372.6 ps  362.0 - 430.9 ps    366.9 - 421.2
FF      270.6 - 271.4 ps  245.0 - 313.1 ps    --
======  ================  ==================  ==============

The tile-pin arrivals lie within 0.9 ps and within the 380 ps budget. The
strip flops spread over 69 ps and lie on average 20 ps after the tile pins,
outside the plan's 20 ps window. Most of that comes from the clock-gate
branch, whose gates are reached over long unbuffered wires (340 um on
average). Open: the strip's balance, a double-width rule on the trunk, the
tile's measured insertion as the tile latency offset, routing, and the
tile views' scan arcs (the eight ``scan_out`` ends are untimed).
