.. ============================================================================
.. top-eco-2.rst : router-rule misses of the ECO and a clock trial, on top-route-4
.. ============================================================================

==========================================================================
Run top-eco-2: router-rule misses left by the ECO, and a clock trunk trial
==========================================================================

Run top-route-4's sign-off failed on 84 router-rule markers (corner spacing
31, end-of-line keep-out 42, end-of-line spacing 10, metal spacing 1, M2 to
M5, in the strip) and 15 drc errors (M2.S.6 3, M4.S.2 12), all where the
ECO had routed nets again beside wiring that it held. This run finds why
the ECO's router did not see them, adds the router's own check to the ECO,
tries to mend them by routing again, and tries a clock trunk repair on the
routed top. Every trial started from run top-route-4's routed database
(5_route.odb of the build of c3ca4a0) and its extracted parasitics; the
flow's runs were made with 12 threads, the trials in a scratch folder with
4 or 12. The top's clock window check failed on that run
(``make lcor_top-clock``); its figures here come from the same script.

1. Why the ECO's router missed them
===================================

The ECO lends every net that it does not route again to the detailed
router as special wiring (``eco_hold``, run top-eco-1), which the router
takes as fixed shapes. The router checks each shape that it routes against
those fixed shapes for spacing, but the rules that belong to a shape's own
line end or corner (end-of-line keep-out, end-of-line spacing, corner
spacing) appear not to be judged where that shape is a held one: the
router reported 0 markers at the end of round 1, and sign-off found 84
once the held wiring was its nets' own wiring again. In the flow's run of
this record (section 3), 66 of the 90 markers after round 1 name a net
routed again and a held one, and 24 name two nets routed again; why the
router left those 24 was not found.

2. The router's check in the ECO
================================

The router's check (``drt::check_drc``) on a routed database reads false
markers where its check boxes of 7 gcells meet (run top-eco-1: 1,171 on
the whole die with the routing gcells of 0.57 um). On the ECO's result of
run top-route-4 (5_eco.odb), with gcells of 3 um, it read 288 markers, and
with the same grid shifted by 1.5 um, 116. A marker found in both runs
lies more than half a gcell from a box edge in both, and exactly 84 were
found in both: each of them is one of sign-off's 84 (same rule, same
nets, within 0.3 um), and none of sign-off's is missing. Each check took
83 s on 4 threads, including the read of the database.

``eco_check`` (flow/lcor_top/eco_lib.tcl) runs this pair of checks after
each routing round, with the held nets given back, and keeps the markers
found in both. It runs in a session of its own (``eco_check.tcl``), which
writes no database: in the same session as a routing round, the router
started from the design that it had read for the check, and its first
pass read 5,433 markers (round 2) against 18 in a session of its own.

3. Routing the marked nets again
================================

Round 2 frees every net that a marker names or whose wiring lies over a
marker, and routes them with all other nets held, as round 1 did. The
flow's run (``make lcor_top-eco`` on commit c74fa03, 12 threads):

=======================  ================================  ==========  ==============
Round                    Nets routed                       Router end  Router's check
=======================  ================================  ==========  ==============
1 (repair, 222 cells)    1,236 (440 changed, 796 freed)    0           90
2 (nets at the markers)  454 (freed)                       0           123
=======================  ================================  ==========  ==============

Round 1 took 9 min and round 2 20 min; each check session took about 3
min. A first trial of round 2, outside the flow on the database of run
top-route-4, went from 84 markers to 109. Round 2 mends the markers that it
was given and makes more between the nets that it routes and the wiring
that it holds. The stage now keeps the round with the fewest markers once
a round mends no more of them (or after round 5), writes them to
``reports/5_eco_markers.rpt`` and leaves them to sign-off: here round 1,
with 90. Its timing after the ECO, from the flow's extraction: setup +0.9
ps, hold +3.5 ps, no slew or capacitance miss (run top-route-4: +13.0 and
+4.5 ps).

A detailed route of the released result with every net's wiring as its
own (none held) was tried as a clean-up: its first pass, which sets up
every box of the die, read 235 markers over its first 20% and 382 over
its first 30% (25 minutes on 4 threads), the false box-edge markers of
section 2 among them, and was stopped.

The misses are therefore not mended by this stage. A fix must let the
router judge held wiring by the rules of its own line ends and corners:
held wiring kept as routed wiring of its net but not ripped up, or held
nets limited to those far from the nets routed again.

4. Setup repair in the ECO
==========================

With the global router's incremental mode started ahead of the repair, the
resizer's setup repair stopped on the first net that it changed
(``[ERROR GRT-0703] No segment was found in the routing that connects to
the pin position``), on the trial of section 5, where setup missed by 6.2
ps at ``g_tile[15].u_tile/ctl_clear``. On run top-route-4 the repair found
no setup miss, so the fault had not shown. Started after the repair, the
incremental mode routed only nets whose pins had moved to another gcell
and left 33 new nets without guides, which the stage's own check caught.
The stage now gives the changed nets guides from a global route of those
nets alone (``grt::add_net_to_route``, then ``global_route``), with the
layers of the flow's global routing, and puts back the guides of any
other net that loses them (none did: 440 nets routed, 0 put back).

5. Clock trunk trial
====================

The net from the last trunk buffer to the two halves of the H-tree
(``clk_trunk_4``) runs 88 um each way on one BUFx16f and reached its loads
with 50.6 and 58.5 ps of wire delay and 157 and 178 ps of slew at SS, and
the H-tree nets beside the strip extracted at up to twice the capacitance
of the same nets further north (``clk_tile_1`` 35.7 fF against
``clk_tile_0`` 25.3 fF, ``clk_tile_1_0`` 21.4 fF against ``clk_tile_1_1``
10.3 fF). A trial in the ECO put a BUFx16f repeater halfway along each leg
of a trunk or H-tree net with more than 30 ps of wire delay (both legs of
``clk_trunk_4``) and made each trunk or H-tree buffer whose loads saw more
than 40 ps of slew one size stronger (six to BUFx24), before the timing
repair. Its clock figures, from ``scripts/report_top_clock.tcl`` on the
result (markers not mended):

==============================  ===========  ===========  =====
Figure (limit)                  top-route-4  trial        Limit
==============================  ===========  ===========  =====
tile pins spread, SS            37.5         24.5         30
tile pins spread, FF            30.7         17.9         30
latest tile pin, SS             389.5        391.4        380
strip flops early, SS           72.4         77.1         55
strip flops early, FF           65.4         68.5         55
first-row launch early, FF      78.7         76.8         34
==============================  ===========  ===========  =====

The east half of the tiles came 10 ps earlier and the west half 25 ps
later, so the spread passed and the latest pin did not move. The strip's
early flops are the larger miss, and a repair of the tiles' branches
alone cannot mend them. The trial is not part of the flow; the repair
belongs in the clock tree stage, where the trunk's tracks and repeaters
can be set before signal routing.

6. Sign-off and the project's checks on the flow's result
=========================================================

The flow's ECO and final stages of commit c74fa03 ran on run
top-route-4's routed database (build of c3ca4a0), followed by
``signoff run signoff/lcor_top.toml -j 12 --record`` (recorded in
runs/signoff.csv) and the project's checks on the same build::

    OPEN  routing      5 of 17 items passed, 631 s
    OPEN  drc          3 of 6 items passed, 1609 s
    SIGNOFF OPEN lcor_top (not signed off): 27 passed; open: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===================  ===================
Figure                              top-route-4          top-eco-2
==================================  ===================  ===================
Setup at SS (sign-off)              +14.6 ps             +15.4 ps
Hold, worst corner (sign-off)       +3.7 ps              +3.5 ps
Clock slew at TT                    29.7 ps              29.7 ps
Router-rule markers                 84                   90
drc errors (280 of 1,400 windows)   15                   17 (M2.S.6 3, M4.S.2 12, M5.S.2 2)
IR drop, VDD                        1.56%                1.56%
lvs, mutants, coverage, gatesim     pass                 pass
``make cells``                      2.0% SLVT            2.0% SLVT of 429,693 cells
``make fourstate``, ``make scan``   pass                 pass (8 chains, 49,390 flops)
``make lcor_top-clock``             fail (6 limits)      fail (6 limits, as before)
Flat timing, func at SS             setup -7.2 ps        setup -6.4 ps, skew 103.3 ps
Flat timing, func at FF             hold -2.1 ps         hold -2.8 ps
==================================  ===================  ===================

The worst flat setup path runs from the strip's drain beat register to
tile 12, the tile whose clock pin is earliest (352.4 ps at SS against
389.9 ps at tile 7), and the worst flat hold path from the crossbar's
valid register to tile 2, among the latest. Both follow from the spread of
the tiles' clock pins, which the trial of section 5 did not mend.

The shift-mode sessions of flat timing had not finished when the machine
that ran them was stopped, so flat timing in shift mode has no figure from
this run.

Commands: ``make lcor_top-eco``, ``make lcor_top-final``, ``make
lcor_top-image``, the sign-off run above, ``make cells``, ``make
fourstate``, ``make scan``, ``make lcor_top-clock`` and ``make
flat-timing FLAT_THREADS=8``.
