.. ============================================================================
.. top-route-7.rst : ECO that routes the whole top again, sign-off and checks
.. ============================================================================

=====================================================================
Run top-route-7: the ECO routes the whole top again
=====================================================================

The build folder kept the tile and the top up to ``5_route.odb`` of run
top-route-6 (flow files of commit 0ee68ae). This run changed only the ECO
stage (commit 5be68a7) and built it and the final stage on that routed
top with ``make lcor_top-final THREADS=12``; then the top's sign-off run,
flat timing, the project's checks and the hand-off views. So its top is
not one clean build from a single commit: the stages up to detailed
routing come from 0ee68ae, the ECO and final stages from 5be68a7.

1 ECO round 1 routes every net again
====================================

Change
------

The held round 1 left 72 router markers beside the held wiring (run
top-route-5), and the round that kept every net's wiring as its own
stopped at DRT-1231 (run top-route-6). ``TOP_ECO_ROUTE = reroute``, now
the flow's setting, takes the wires off every signal net after the
repair, keeps every net's guides (the changed nets get new ones from a
global route of those nets alone), puts obstructions of the V6 cut in a
1.08 um band inside each edge of every tile (``tile_edges.tcl``), and
routes the whole top with the route stage's iterations. No wire is held,
so every marker is the router's own. As every wire moves, the repair
asks for 10 ps of setup and hold margin instead of 5.

Before the run a check of the router on the routed top of run
top-route-6, with the bands added before the router read the design, read
the VIA67 of the M6 short at tile 2 as a cut short against a band::

    violation type: Cut Short
        srcs: obstruction:  net:net23142
        bbox = (179.3280, 101.9520) - (179.3600, 101.9840) on Layer V6

so the router sees the bands. Added after a first check in the same
session, they were not seen (the router keeps the design it read).

Result
------

The repair on the routed top, with the stage's extraction::

    ECO before setup   -4.9 ps on 1 endpoints, TNS -4.9 ps, hold  -10.3 ps on 50, 7 slew and 0 capacitance misses
    ECO repair margins: 10 ps for setup and hold
    ECO changes: 302 cells added, resized or moved, 601 nets on them
    Tile edges: 64 V6 obstructions, 1.08 um wide, inside the edges of 16 tiles
    ECO round 1: 601 changed nets, the wires of 44661 nets taken out, every net routed again

The repair inserted 26 buffers in 78 nets for slew, made one slew driver
stronger, and inserted 274 hold buffers for 208 endpoints under the 10 ps
margin. The router took 84 min on 12 threads (peak 22.7 GB) and 51
passes; its markers by pass::

    16202 2938 2346 165 87 20 20 20 19 19 17 17 17 17 17 18 10 10 8 6 5 5 5 4 ... 4

The stage's own check of every net then read 9 markers (232 and 29 in its
two grids): 5 M2 spacing and end-of-line markers of ``net12635`` in the
strip, and M6 and V6 shorts of ``net23142`` and ``net23143`` at tile 2's
west edge. Round 2 freed those 10 nets against held wiring and its check
read 12, so the stage kept round 1::

    ECO result: round 1, with 9 markers of the router's check left for sign-off (5_eco_markers.rpt)
    ECO after  setup  -28.0 ps on 1 endpoints, TNS -28.0 ps, hold    7.1 ps on 0, 0 slew and 0 capacitance misses

The setup line is ``scan_en`` into tile 15, which both of sign-off's modes
hold constant (the repair keeps it out, run top-route-5, section 5); the
next path, ``tile_rst_n[0]`` into tile 15, has +6.1 ps. The stage took
95 min in all; the final stage took 4 min.

================================  ========================  ========================
Figure                            top-route-5 (held)        top-route-7 (reroute)
================================  ========================  ========================
Cells and nets the repair changed 151 and 302               302 and 601
Hold buffers                      125                       274
Router markers after the stage    72 (71 in the strip)      9 (4 at tile 2's edge)
Sign-off routing markers          72                        4
drc errors (280 windows)          17                        0
Setup at SS, sign-off             +6.4 ps                   +6.1 ps
Hold, worst corner, sign-off      +3.2 ps (FF)              +7.1 ps (FF)
ECO stage time                    about 30 min              95 min
================================  ========================  ========================

2 What is left at the tiles' edges
==================================

The bands did not end the shorts: both nets still run north on the M7
track at x = 179.344 um, 0.064 um inside tile 2's west edge, and drop to
M6 there, now through the band. A session on ``5_eco.odb`` listed every
M7 wire of the channel west of tile 2 between y = 97 and 131 um: each
track from x = 178.32 to 179.15 um, between the supply strap at 177.68 to
178.22 um and the tile, carries one net over the whole height, so the
only free tracks are over the tile. The global route of ``net23142``
runs its M7 in the gcell column from 178.98 to 179.55 um, which straddles
the tile's edge (179.28 um), and drops to M6 in a gcell of that column::

    guide M7 178980 107160 179550 131670
    guide M6 178980 131100 179550 131670

A gcell that straddles a tile's west or east edge offers the global
router M6 capacity from its channel side, but the via can land only on
the M7 tracks between the gcell's outer edge and the tile (four here),
and when they are taken the detailed router uses one just inside the
tile. ``scripts/tile_edge_guides.tcl`` counts such guides: in this run's
``5_1_grt.odb``, 410 M6 guides of 210 nets straddle a tile's west or east
edge and overlap the tile's height (288 of 123 nets lie wholly within it,
section 6), among them ``net11681`` of the short at
tile 3 in runs top-route-5 and top-route-6 and ``net12177``, one of the
nets at tile 4's edge in the ECO's early passes. (On ``4_cts.odb``, which
has no gcell grid, the script stops with an error.)

The fix at that cause is in global routing: no M6 across the gcell edge
between a straddling gcell and its neighbour in the channel, by a region
adjustment of 1.0 on M6 for each of the 32 west and east tile edges, so
that drops fall in gcells wholly in the channel. A first trial set the
regions 0.02 um wide and changed nothing, since the router adjusts the
gcell edges between the first and last gcell that a region touches; the
regions now span the straddling gcell and its channel neighbour. Section 6
gives the trial at global routing.

3 Tiles' clock pins at global routing and routed
================================================

``scripts/tile_clock_pins.tcl`` read the clock's arrival at every tile's
clock pin on ``5_1_grt.odb`` (global routes, the flow's scaled layer
values) and on ``5_route.odb`` (the ECO stage's extraction), both of run
top-route-6's build::

    g_tile[0]    SS early  331.8 ->  352.8 (+21.0)  FF late  272.9 ->  297.9 (+25.0)
    g_tile[1]    SS early  331.7 ->  350.7 (+19.0)  FF late  272.8 ->  295.5 (+22.7)
    g_tile[2]    SS early  331.5 ->  356.9 (+25.4)  FF late  272.6 ->  301.5 (+28.9)
    g_tile[3]    SS early  331.1 ->  359.7 (+28.6)  FF late  272.2 ->  304.0 (+31.8)
    g_tile[4]    SS early  331.9 ->  351.7 (+19.8)  FF late  273.0 ->  297.1 (+24.1)
    g_tile[5]    SS early  331.8 ->  350.2 (+18.4)  FF late  272.9 ->  295.7 (+22.8)
    g_tile[6]    SS early  331.6 ->  357.6 (+26.0)  FF late  272.7 ->  302.3 (+29.6)
    g_tile[7]    SS early  331.2 ->  358.2 (+27.0)  FF late  272.3 ->  302.8 (+30.5)
    g_tile[8]    SS early  331.8 ->  340.1 ( +8.3)  FF late  273.0 ->  287.6 (+14.6)
    g_tile[9]    SS early  331.7 ->  340.4 ( +8.7)  FF late  272.8 ->  287.8 (+15.0)
    g_tile[10]   SS early  331.5 ->  345.4 (+13.9)  FF late  272.6 ->  292.8 (+20.2)
    g_tile[11]   SS early  331.1 ->  347.2 (+16.1)  FF late  272.3 ->  294.6 (+22.3)
    g_tile[12]   SS early  331.6 ->  337.8 ( +6.2)  FF late  272.8 ->  285.5 (+12.7)
    g_tile[13]   SS early  331.5 ->  337.8 ( +6.3)  FF late  272.6 ->  285.4 (+12.8)
    g_tile[14]   SS early  331.3 ->  343.5 (+12.2)  FF late  272.4 ->  291.5 (+19.1)
    g_tile[15]   SS early  330.9 ->  343.4 (+12.5)  FF late  272.3 ->  291.4 (+19.3)

At global routing the tree holds all 16 pins within 1 ps; routed they
arrive 12.7 to 31.8 ps later at FF and spread over 19 ps, latest at the
first row (tiles 2, 3, 6 and 7 the most). Along the clock path to tile 2
every stage of the trunk and the tile branch reads slower routed, from
the trunk's fourth buffer on (135.4 against 143.1 ps) to the branch's
buffers (66.9, 30.8 and 21.7 ps against 76.5, 40.2 and 25.2 ps). This is
the measured share of the clock in the hold lost at the tiles' inputs
(about 48 ps on the worst path in run top-route-6, section 4): the
tiles' pins move about 29 ps later at FF, the strip's launching flops
less. The layer values of global routing were scaled from signal nets
(``layer_rc.tcl``); the clock's own scaling, or routing the trunk before
the signals, is not yet measured.

4 Sign-off and the project's checks
===================================

``signoff run signoff/lcor_top.toml -j 12 --record`` on the final
database (31 min; recorded in ``runs/signoff.csv``)::

    OPEN  routing      5 of 7 items passed, 672 s
            fail rules/Cut_Short/V6: 2 ... net23142 and obstruction: at 179.344 101.456 um, net23143 and obstruction: at 179.344 98.000 um
            fail rules/Short/M6: 2 ... inst:g_tile[2].u_tile and net23142 at 179.326 101.456 um, inst:g_tile[2].u_tile and net23143 at 179.326 98.000 um
    FAIL  drc          3 of 4 items passed, 1828 s
            fail pending/rule/*: nothing fails under the pending row lcor_top:drc:rule/*: remove the row
            note: the deck ran on 280 of the die's 1400 windows; --seed draws others
    figures: ... cell_area_um2=5482.8 wire_length_um=7.8995e+05 power_mw=181.49 period_ns=0.941 setup_slack_ns=0.006125 hold_slack_ns=0.007096 ...
    SIGNOFF FAIL lcor_top (not signed off): 27 passed; failed: drc; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

The deck found no error in the 280 windows that it ran on, so the drc
item fails only on its pending row of run top-route-5, which is now
removed; the routing row now names the 4 markers of this run. Every
other check passed: slack (setup +6.1 ps at SS, hold +7.1 ps at FF),
clocks (clock slew 27.1 ps at TT, skew 55.7 ps, insertion 467.8 ps at
SS), IR drop (VDD 1.56%, 10.9 mV; VSS 1.34%), lvs, mutants, coverage and
gate-level simulation.

================================  ========================  ========================
Figure                            top-route-5               top-route-7
================================  ========================  ========================
Sign-off verdict                  OPEN, 27 passed           FAIL, 27 passed (drc on its stale pending row)
Setup at SS (sign-off)            +6.4 ps                   +6.1 ps
Hold, worst corner (sign-off)     +3.2 ps (FF)              +7.1 ps (FF)
Router markers (sign-off)         72                        4, all at tile 2's west edge
drc errors (280 windows)          17                        0
IR drop, VDD                      1.56%                     1.56% (10.9 mV)
Cell area                         5,471.3 um2               5,482.8 um2
``make cells``                    2.0% SLVT                 2.0% SLVT of 429,790 cells
``make scan``, ``make fourstate`` pass                      pass (8 chains)
``make lcor_top-check``           pass                      pass
``make lcor_top-clock``           fail (3 limits)           fail (3 limits)
Flat timing                       not run                   fail: setup -15.9 ps at SS, hold -3.7 ps at FF
================================  ========================  ========================

``make lcor_top-clock`` on the final database::

    PASS slow  tile_insertion           377.5 ps, limit 380 ps
    PASS slow  tile_spread               23.0 ps, limit 30 ps
    FAIL slow  strip_early               69.2 ps, limit 55 ps
    PASS fast  tile_spread               17.9 ps, limit 30 ps
    FAIL fast  strip_early               67.4 ps, limit 55 ps
    FAIL fast  launch_early_first_row    75.2 ps, limit 34 ps (tile_rst_n[0]$_DFF_P_ at g_tile[3].u_tile)

5 Flat timing
=============

``make flat-timing-sessions -j 4 FLAT_THREADS=3`` and
``scripts/flat_timing_summary.tcl`` (the sessions of ``make flat-timing``
side by side, 6 min) on the sign-off run's netlists and parasitics::

    session          setup WNS    setup TNS     hold WNS     hold TNS  insertion   block skew    tile skew
    func SS              -15.9        -55.6         13.4          0.0      566.0         92.9         24.2
    func FF              204.6          0.0         -3.7        -36.7      418.8         89.9         27.6
    shift SS             878.8          0.0         13.4          0.0      566.0         92.9         24.2
    shift FF             908.1          0.0         -3.7        -36.7      418.8         89.9         27.6
    FLAT TIMING FAIL: 3 faults

- Setup at SS: 10 endpoints, all from ``tile_rst_n[0]$_DFF_P_`` into
  ``u_drain.drn_data`` flops of tile 15 (-15.9 ps). Sign-off, which times
  the tile by its Liberty view, reads +6.1 ps on the same start and
  tile, so the view reads this crossing about 22 ps more kindly than
  the flat netlist does. The views are written one corner a session and
  with no driving cell on any tile input (``views.tcl``), so neither of
  the two known causes applies; the cause is not found.
- Hold at FF: 22 endpoints, all ``u_collector.res_tdata`` flops to their
  output ports (-3.7 ps), which sign-off passes. Flat timing counts the
  port budgets from the mean clock arrival over every register, the
  tiles' own included, which moves that mean later than over the top's
  registers alone; this was not traced further.
- Across the tile boundary hold is met (+1.1 ps worst), and insertion
  (566.0 ps, limit 595), block skew (92.9 ps, limit 100) and tile skew
  (24.2 ps, limit 80) pass at both corners.

6 Trial at global routing: no M6 into the tiles' edge gcells
=============================================================

The trial ran the top's global routing stage (``make lcor_top-grt
TOP_CORES=4``, 87 min) in a build folder of its own, from a copy of this
build's ``4_cts.odb``, with ``grt_setup.tcl`` and ``grt_check.tcl`` as
committed with this record. Two forms of the change came first:

- Region adjustments of 1.0 on M6 (``set_global_routing_region_adjustment``),
  first 0.02 um wide at each edge and then spanning the straddling gcell
  and its channel neighbour: the congestion report, the demand of every
  layer and the wire length came out the same as without them, to the
  unit, so they did nothing here. Both trials were stopped.
- M6 obstructions over the channel side of each straddling gcell, from
  the gcell's outer edge to the tile's: a session on ``4_cts.odb`` found
  228 overlaps with the top's M6 supply straps, which in the channels
  east of tiles 3, 7, 11 and 15 begin 0.43 um from the tile's edge.

The committed form pulls each obstruction back one M6 spacing (72 DBU)
from any strap that reaches into it. It assumes the gcell grid that the
global router made in every earlier run (origin 0, step 570 DBU), which
``grt_check.tcl`` now checks after routing. Against this run's global
routing (top-route-6's build)::

    Global routing: M6 obstructed in the gcells at the west and east edges of 16 tiles

    ================================  ===============  ===============
    Figure                            top-route-6      trial
    ================================  ===============  ===============
    M6 resources after derating       708,520          695,994
    Overflow                          0                0
    Global route wire length          872,687 um       872,322 um
    Setup WNS / TNS (stage report)    -8.0 / -25.8 ps  -4.9 / -10.4 ps
    Setup failing endpoints           6                4
    Hold WNS                          +12.5 ps         +14.4 ps
    M6 guides straddling an edge      288 of 123 nets  151 of 97 nets
    ================================  ===============  ===============

The last row is ``scripts/tile_edge_guides.tcl``, counting guides wholly
within a tile's height (its first count in section 2, 410 guides of 210
nets, also took guides in the channel rows beside a tile's corners). The
change halves the drops that global routing asks for at the tiles' edges
but leaves 151; why the global router still gives M6 to gcells whose M6
is obstructed on both sides of the tile's edge was not found in this run.
Both runs needed their 30 extra iterations and the double-width rule
taken off one tile clock net to reach 0 overflow. Whether the change
ends the shorts is known only after detailed routing, which was not run.

7 Not run and open
==================

- The 4 router markers at tile 2's west edge (section 2). The change at
  global routing (section 6) is committed and its global route is built;
  detailed routing, the ECO and sign-off of it, about 3 hours, were not
  run. It leaves 151 M6 guides at the tiles' edges.
- Flat timing's setup at tile 15 and hold at the result stream's ports
  (section 5): causes not found.
- The strip's clock windows (``make lcor_top-clock``, 3 limits), as in
  run top-route-5; the tiles' clock pins drift later in routing than the
  tree's estimate gives (section 3).
- The ECO stage now takes 95 min, about as long as detailed routing.
- ``signoff run --release`` on the top, see section 8.

8 Hand-off views and release run
================================

``make handoff THREADS=8`` built the views of both levels from this
run's final databases (the top's timing views first, one corner a
session) and ran every check of the hand-off in 22 min::

    PASS tile abstract read back into the top
    PASS hand-off GDS
    SS: PASS lcor_top_func.sdc  (and the other seven constraint files, both corners)
    PASS lcor_top timing models within 10 ps of flat timing at every port
    PASS lcor_tile timing models within 10 ps of flat timing at every port

The widest differences between the top's models and flat timing at SS
are the latest outputs of ``lane_ready`` (-7.1 ps) and of the scan
outputs (-7.5 ps at the worst port); at FF every figure is within 4.9
ps. The tile's models are within 6.4 ps at SS (scan input setup) and 2.9
ps at FF. Its reset setup figure reads 164.9 ps flat against 163.9 ps in
the model, so the tile's view of the reset input matches the tile's own
flat timing; the 22 ps between sign-off and flat timing on the reset
paths into tile 15 (section 5) lies elsewhere.

``signoff run signoff/lcor_top.toml --release -j 8 --out
build/signoff/release-lcor_top`` on the same build, with the pending file
of this run (the drc row removed), took 46 min::

    FAIL  routing      5 of 7 items passed, 781 s
    PASS  drc          3 of 3 items passed, 2741 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL lcor_top (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the 4 router markers at
tile 2 are the release run's only miss; drc passes and the recorded
figures match. No release was made and nothing was tagged: a fix at the
markers' cause is on trial (section 6).

Commands: ``make lcor_top-final THREADS=12``, ``signoff run
signoff/lcor_top.toml -j 12 --record``, ``make lcor_top-clock``, ``make
cells``, ``make lcor_top-check``, ``make lcor_top-image``, ``make
fourstate``, ``make scan``, the flat timing above, ``make handoff
THREADS=8``, ``scripts/tile_clock_pins.tcl`` on 5_1_grt and 5_route,
``scripts/tile_edge_guides.tcl``, the router check with the bands on
run top-route-6's ``5_route.odb``, and the global routing trial of
section 6 in a separate build folder.
