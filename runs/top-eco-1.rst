.. ============================================================================
.. top-eco-1.rst : ECO stage on the routed top, trials on run top-route-3
.. ============================================================================

===================================================================
Run top-eco-1: ECO stage on the routed top with incremental routing
===================================================================

``flow/lcor_top/eco.tcl`` repairs the setup, hold, slew and capacitance
misses that remain on the routed top and routes again only the nets that
the repair changed.
It was tried on a copy of run top-route-3's routed database (5_route.odb,
commit e93ed50), outside the flow, with 2 threads, through the flow's
``run`` target with every output in a scratch folder.

Stage
=====

The stage reads 5_route.odb, which is the database that the final stage
reads today, so that the ECO sits between the two without a change to the
routing stage. Its fillers are removed first, because the legaliser must
place new and resized cells in their sites, and the router would otherwise
carry 123,923 filler instances. The fillers are placed again at the end.
The steps are:

#. Extraction with the platform's rules, read at both corners, and the
   violations before the repair (the figures of the flow's final report).
#. ``global_route -start_incremental``, ``repair_design`` (slew and
   capacitance margins of 15%), ``repair_timing -setup`` (5 ps) and
   ``repair_timing -hold`` (5 ps). A changed net is estimated from its
   placement with the layer values of global routing, every other net keeps
   its extracted parasitics.
#. ``detailed_placement`` with every unchanged cell locked, so that only new
   and resized cells move.
#. The wires of every net whose pins changed, or whose cells were added,
   resized or moved, are removed, and ``global_route -end_incremental``
   gives those nets new guides.
#. A kept net with wiring on M1 to M3 over a signal pin of a changed cell
   loses its wires too, since that pin could not be reached otherwise. The
   wiring of every other net is lent to the detailed router as fixed
   special wiring, with its guides set aside, and the router routes the
   changed nets alone. The held nets get their own wiring and guides back,
   and the stage stops if the router changed any of them.
#. Fill, extraction and the violations after the repair. The stage writes
   5_eco.odb and 5_eco.sdc, and stops with an error on any router marker
   left, on an unrouted net or on a net without wires and guides.

Cause of the 1,101 markers
==========================

The routing trial of run top-route-3 gave 9 nets new guides and cleared the
guides of all other nets. The router's log shows that it still went over
the whole die: its first pass ran 14 min 19 s on 12 threads (2 h 40 min of
processor time), against 17 min 25 s for the first pass of the full route,
and read 72 guides::

    [INFO DRT-0157] Number of guides:     72
    Completing 20% with 310 violations.
    Completing 100% with 1056 violations.
    [INFO DRT-0199]   Number of violations = 1101.
    Viol/Layer          M1     M2     V2     M3     V3     M4     M5
    Metal Spacing      409    323      0     42      0      0      0
    Short                0     10     12     70      0      7      1
    eolKeepOut           0     15      0    126      0      0      0

The markers built up evenly as the pass went over the die, and none lies on
M6 or M7, where the 9 nets were routed again. While any net has wires, the
router's first three passes work in incremental mode: a box of 7 by 7
gcells (3.99 um) is set up and checked everywhere on the die, but only nets
without wires are routed. The check in each box covers the kept wiring as
well.

The router's own checker (``drt::check_drc``) was run on the unchanged
routed database of run top-route-3 (5 min 37 s on 2 threads). It reports
1,171 markers: 786 end-of-line keep-out, 174 metal spacing, 96 end-of-line,
85 corner spacing, 17 minimum width and the 13 known M6 shorts at x = 91.8
um, 668 of them on M2 and 236 on M3. All but 3 lie within 50 nm of the
edges of its 3.99 um boxes. With a gcell grid of 600 nm, which moves the box edges, the markers of a
60 x 45 um sample of the strip fell from 211 to 69 and none was left on the
old edges. Those examined are the short M2 stubs between a pin via and an
M3 via (nets ``_02222_`` and ``net11461``), read as a gap between the two
via enclosures of one net, so the stub is missing from the check. The
layout has the stub, and sign-off's DRC passed the same layout. These are
false markers of the router's check at its box edges, which the full route
did not list at its end because its later passes use other box offsets.

The trial's first pass re-checked the whole die on the same box edges and
found them on the kept nets, and since those nets had no guides the router
could not rip them up. The trial's own marker list was not written, as the
run was stopped before its report, so the match rests on the count, the
layers, the absence on M6 and M7 and the router's rules. The trial counts
409 M1 spacing markers where the check counts none on M1, which is not
explained.

The stage therefore hands the kept wiring to the router as special wiring,
which it treats as fixed shapes like the power grid: they stand as
obstacles, are not checked against each other, and are never ripped up.

Trials
======

Each trial ran on a copy of run top-route-3's 5_route.odb and 5_route.sdc
with ``openroad -threads 2``, while the top flow ran on 12 threads beside
it. The repair was the same in every trial: 212 buffers on 277 nets for
slew (RSZ-0038) and 13 cells resized for setup, 11 of them by threshold
voltage (RSZ-0051), with no hold violation to repair. The legaliser moved
the 225 new and resized cells by 0.1 um on average and 24.5 um at most,
and touched no other cell. Its figures are given in the following table.

=====  =============================================  ===========  ========  =========  ==========
Trial  Stage as run                                   Nets routed  Markers   Time       Result
=====  =============================================  ===========  ========  =========  ==========
1      kept nets special, their guides left in place  449          --        1.5 min    stopped
2      kept nets special, their guides set aside      449          5         43 min     stopped
3      as 2, and kept nets over changed pins routed   865          19        66 min     stopped
=====  =============================================  ===========  ========  =========  ==========

Trial 1 stopped at the router's start with DRT-0218 (``Guide is not
connected to design``) for 1,002 of the held nets: a special net keeps no
pins for the router, so its guides cannot be placed. The stage exited with
status 2, as it must on an error. The guides of the held nets are now set
aside during the route and given back afterwards.

In trial 2 the router's first pass took 14 min 7 s on 2 threads, against 14
min 19 s on 12 threads in the trial of run top-route-3, and its pin access
14 s against 50 s, as only the changed nets' pins had to be reached. The
passes went as follows::

    [INFO DRT-0157] Number of guides:     4965
    [INFO DRT-0199]   Number of violations = 831.    (pass 0, 14 min 7 s)
    [INFO DRT-0199]   Number of violations = 113.    (pass 1, 18 min 22 s)
    [INFO DRT-0199]   Number of violations = 90.     (pass 2)
    [INFO DRT-0199]   Number of violations = 16.     (pass 3)
    [INFO DRT-0199]   Number of violations = 5.      (pass 6)

The first pass reported no marker on M1. The last 5 are M2 shorts between the nets of new buffers and held
nets that run over their pins, near (118.5 to 119.9, 52.7) um, (204.3,
52.9) um and (300.6, 41.1) um. A held net cannot make room, so these could
not be repaired, and the run was stopped in its eighth pass after 43
minutes. Trial 3 routes again every kept net with wiring on M1 to M3 over a
signal pin of a changed cell (416 nets), with their own guides.

In trial 3 the router's pin access took 2 min 39 s and its first pass 23
min 48 s, and it reported 1,659 markers for 865 nets (831 for 449 nets in
trial 2), 2 of them on M1. The passes went 1,659, 347, 199, 33, 19 and 19,
and the seventh (stubborn tiles) still read 19 at 30% when the trial
stopped after 66 minutes, without writing a database. Among the 19 are shorts to
the power grid and to a tile's obstruction, shorts between rerouted nets,
and the M2 short between ``net21768`` and
``u_collector.column_data_next[209]`` of trial 2, which no pin of a changed
cell explains. The figures after the route are open.

Figures
=======

The violations before the repair, with the stage's own extraction and the
flow's constraints, equal those of run top-route-3's sign-off run: setup
-10.8 ps on 2 endpoints (TNS -16.9 ps), hold +8.7 ps, 53 slew and no
capacitance misses. After the repair, with the changed nets estimated from
their placement, the repair itself read setup +14.1 ps and no slew miss
with 15% margin. No trial has yet reached the extraction after the route,
so no figure after the ECO is given.

Not checked
===========

The stage was not run inside ``make``, and no sign-off run was made on its
database. Antennas were not checked after the route. The kept wiring is
held by the router's treatment of special wiring as fixed shapes, and the
stage checks afterwards that every held net keeps its wire, which counts
the wire's elements but does not compare its shapes. The 13 M6 shorts of
run top-route-3 lie between kept nets, so the router no longer sees them,
and they stay in the layout for the tile abstract's fix. Both timing
corners read one extraction, as in the flow's final report, where sign-off
extracts each corner. The stage's stop on router markers left was not seen
to act, as trial 2 was stopped before its end; its stop on an error was
seen in trial 1.
