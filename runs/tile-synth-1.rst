.. ============================================================================
.. tile-synth-1.rst : first tile synthesis and the choice of PIXELS
.. ============================================================================

=====================================
Run tile-synth-1: tile cell count
=====================================

The tile was synthesized in the flow (``make lcor_tile-synth``) with LVT
cells, no adder map and ``-noabc``, once for each allowed value of PIXELS.
Values other than the package's were set in scratch copies of
``lcor_pkg``. The counts come from ``scripts/report_tile_cells.tcl``.

The counts are given in the following table.

======  ======  ===========  =====
PIXELS  Cells   Area (um2)   Flops
======  ======  ===========  =====
3       13,610  1,683        --
4       17,234  2,106        1,994
5       18,997  2,418        --
6       24,118  2,907        2,803
======  ======  ===========  =====

PIXELS = 6 comes nearest the estimate of 26,000 cells a tile, so the
package was set to 6. The tile then has six counter rows (2,304 counter
flops), 39 drain beats a zone and a frame of 624 beats. A drain takes 640
cycles with ``res_tready`` high (top bench, run ``test=workload``), against
a guard time of about 400 cycles between rows, so the drain plan is reopened
(review row R3-1). PIXELS = 4 would keep the frame at 416 beats.

About 28% of the cells at synthesis are buffers (6,840 at PIXELS = 6),
which timing-driven placement later removes in part.
