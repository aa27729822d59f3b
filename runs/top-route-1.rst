.. ============================================================================
.. top-route-1.rst : top clock tree rework and first global route
.. ============================================================================

======================================================
Run top-route-1: top clock tree and first global route
======================================================

The top was rebuilt from synthesis on the routed tile's views at commits
599a961 and b885026, and taken through its clock tree and global route.
Its detailed routing was started at 415532b and did not complete: the
session that ran it ended at about 80% of the router's first pass, with
3,597 violations open at that point. The figures below are from the
flow's own reports of that build (``top_4_cts.txt``, ``5_1_grt``), which
are no longer on disk.

Clock tree
==========

The strip's tree was changed in two ways at 599a961. The pads that the
tree builder adds for hold were put high in the strip's tree, one sub-tree
a pad set, in place of one leaf for all of them; and the scan chains were
reordered by clock leaf after the tree, so that a shift path stays under
one leaf where it can. Hold buffers after the tree fell from 7,289 to 2,106
and the tree's pads from 1,687 to 744. The trunk and the inner nets of the
H-tree run at double width and spacing on M4 to M7.

=========================  ==================  ================
Figure                     Result              Limit
=========================  ==================  ================
Tile clock pins, SS        333.7 to 334.6 ps   380 ps (plan)
Strip flops, SS            465 to 519 ps       --
Tile flops, SS             about 462 to 485    --
Setup WNS after the tree   +15.9 ps            0
Hold WNS after the tree    +9.8 ps             0
Hold buffers               2,106               --
=========================  ==================  ================

The strip's flops stand 20 to 40 ps later than the tiles' flops, so the
plan's window of 20 ps for the strip and the tiles is missed.

Global route
============

With slew repair to 180 ps moved from global routing (about 5 minutes a
thousand nets at the top) to the step after the tree
(``flow/lcor_top/clock_repair.tcl``), global routing had no overflow,
setup +10.8 ps and hold +4.3 ps, with 31,784 cells and 4,396 um2 of cell
area.

Detailed routing
================

The router refused its layer arguments (DRT-0509), so the route stage was
given its layers by ``set_routing_layers`` in ``route_setup.tcl`` and its
arguments on make's command line (415532b). The run was not completed and
gave no figures. Run top-route-2 is the first complete one.
