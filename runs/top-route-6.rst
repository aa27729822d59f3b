.. ============================================================================
.. top-route-6.rst : ECO round routed with no net held, CI layout chain
.. ============================================================================

=====================================================================
Run top-route-6: the ECO's first round routed with no net held
=====================================================================

The machine was new and the build folder empty, so both levels were built
again: the tile with ``make lcor_tile-views THREADS=8`` and the top with
``make lcor_top-route`` (12 threads) from the flow files of commit
0ee68ae, and the ECO and final stages with ``make lcor_top-final``, which
stopped in the ECO stage (section 5). The one change against run
top-route-5 is in the ECO stage. The
tile's flow and the top's flow up to detailed routing are those of run
top-route-5 (commit 80fb1cc).

1 Tile
======

The tile's sign-off run gave the same figures as runs top-route-4 and
top-route-5, and was recorded::

    SIGNOFF PASS lcor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.001597 hold_slack_ns=0.010825 timed_endpoints=11384 ...

A run with the release bars (``signoff run signoff/lcor_tile.toml
--release -j 4 --out build/signoff/release-lcor_tile``) on the same build
checked the recorded figures as well::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lcor_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make lcor_tile-check`` passed 13 of 13 checks and ``make
lcor_tile-clock`` gave skews of 24.1 ps at SS and 27.6 ps at FF, as in
run top-route-5.

2 Top up to detailed routing
============================

The clock tree stage read setup +12.3 ps and hold +9.9 ps, as in run
top-route-5. Global routing took 87 min (96 min in run top-route-5); its
repair after routing buffered 610 nets with 1,055 buffers, and the hold
repair found 309 endpoints and inserted 185 hold buffers. The stage's
report::

    setup WNS                      -8.0 ps
    setup TNS                     -25.8 ps
    hold WNS                       12.5 ps
    setup failing endpoints           6

with the same six tile inputs as in run top-route-5 (``tile_rst_n[0]``
into tiles 15 and 12, ``drn_beat`` into tile 12, ``tile_clear_column[0]``
into tile 15). Hold read +12.3 ps there. The runs are not identical: the
detailed router's first pass read 16,237 markers here and 16,072 there.

Detailed routing took 95 min on 12 threads (78 min in run top-route-5)
and again ended with 2 router markers, M6 shorts of the same two nets at
the west edges of tiles 2 and 3::

    srcs: inst:g_tile\[2\].u_tile net:net23142   (179.2800, 101.9520) - (179.3710, 101.9840) on Layer M6
    srcs: inst:g_tile\[3\].u_tile net:net11681   (267.8400, 92.8000) - (267.8830, 92.8320) on Layer M6

3 Cause of the M6 shorts at the tile edges
==========================================

A session on this run's ``5_route.odb`` listed the wiring of both nets
near their markers. ``net23142`` runs from ``wire23143/Y`` in the channel
west of tile 2 up to M7 and north over the tile on the M7 track at x =
179.344 um, 0.064 um inside the tile's west edge (x = 179.28 um). Its
VIA67 there has its M6 enclosure from x = 179.317 to 179.371 um, and its
M6 wire runs from 179.084 to 179.360 um::

    shape M6 179084 101952 179360 101984
    shape M7 179328 101952 179360 131360
    shape via VIA67 179317 101941 179371 101995

``net11681`` is the mirror case at tile 3: an M6 wire from 266.684 to
267.872 um with its VIA67 at 267.856 um, where the tile's west edge lies
at 267.84 um. The tile's abstract obstructs M1 to M6 over its whole
outline and leaves M7 and the V6 cut free, so the router may use an M7
track just inside a tile's edge and drop from it to M6 there, and the
via's M6 enclosure then lies inside the obstruction. Both nets' global
routes keep to the channel (``net23142``'s M7 guide spans x = 178.41 to
178.98 um), so the router left its guides for the edge track. The same
can happen at any tile edge that M6 leaves. The fix at that cause is an
obstruction of the V6 cut in a band inside each tile's edge (in the
tile's abstract, or as a routing blockage of the top), so that no drop to
M6 can land in the tile's M6 obstruction. It changes the top's inputs
from floorplanning on and was not made in this run.

4 Hold at the tiles' inputs after routing
=========================================

The ECO stage's extraction of the routed top read, against run top-route-5
in the second line::

    ECO before setup   -4.9 ps on 1 endpoints, TNS -4.9 ps, hold  -10.3 ps on 50, 7 slew and 0 capacitance misses
    ECO before setup   -3.4 ps on 1 endpoints, TNS -3.4 ps, hold  -10.6 ps on 44, 9 slew and 0 capacitance misses

The worst hold path runs from a crossbar flop through one inverter into
tile 2, with no hold buffer on it, at FF::

    300.25  300.25   clock network delay (propagated)
     31.78  332.03 ^ u_crossbar.g_zone[2].g_port[1].valid_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     10.74  342.77 v _20033_/Y (INVx1_ASAP7_75t_L)
      1.14  343.91 v g_tile[2].u_tile/upd_valid[1] (lcor_tile)
    301.54  301.54   clock network delay (propagated)
      8.00  309.54   clock uncertainty
    -11.57  297.97   clock reconvergence pessimism
     56.26  354.23   library hold time
            -10.31   slack (VIOLATED)

Global routing saw at least +37.5 ps of hold at every tile input (+12.5
ps with its 25 ps asked at the tiles' clock pins), so routing took about
48 ps from this path. Its data path is one cell and 1.1 ps of wire, so
most of the loss is likely in the clock: after routing the tile's clock
pin arrives as late as the strip flop (301.5 against 300.3 ps). The
arrivals at global routing were not read in this run, so the split
between clock and data is not measured. Section 7 of run top-route-4
traced a loss of this kind to the H-tree's south branches, which extract
at up to twice the capacitance of the north ones.

5 ECO round 1 with no net held
==============================

Change
------

In runs top-route-4, top-eco-2 and top-route-5 the ECO's rounds lent the
wiring of every kept net to the router as fixed special wiring, which the
router does not judge by its line-end and corner rules; the nets that a
round routed again then broke those rules beside it (72 to 90 markers).
Commit 0ee68ae routes round 1 with no net held (``TOP_ECO_ROUTE = full``
in ``route.mk``; ``held`` keeps the old round 1). ``eco_free`` in
``eco_lib.tcl`` takes the wires off the same nets that the held round
freed (the changed nets, kept nets with M1 to M3 wiring over a changed
cell's pins, and the nets at routing's markers) and keeps their guides;
every other net keeps its wiring and guides as its own, so that the
router checks it by all its rules and may rip it up at a marker. Later
rounds still hold. The round routes up to 24 passes.

Smoke session on the tile
-------------------------

Before the top reached the stage, a session on a copy of the tile's
routed database of this run (``5_route.odb``, 3 threads) took the wires
off 40 nets spread over the tile, kept their guides, and routed them this
way::

    ECO kept the wiring of 24186 nets as their own, freed 40 more; 0 nets of two pins or more have no guides
    Number of violations = 184, 130, 127, 12, 2, 2, 0 (passes 0 to 6)
    SMOKE route took 2273 s
    SMOKE unrouted nets 0

Its first three passes each went over the whole tile, as the router's
passes do while nets have wires, and the markers fell once its fourth
pass could rip nets up.

On the top
----------

The stage's repair on the routed top changed 163 cells and 326 nets (151
and 302 in run top-route-5); one slew driver was made stronger. Round 1
freed 675 more nets and kept the wiring of 44,123::

    ECO changes: 163 cells added, resized or moved, 326 nets on them
    ECO kept the wiring of 44123 nets as their own, freed 675 more; 0 nets of two pins or more have no guides
    ECO round 1: 326 changed nets and 675 freed nets to route, no net held

On 12 threads the router's first pass took 22 min and read 3,000 markers,
and its second 18 min and read 878, 433 of them M1 spacing markers that
the top-route-3 trial of run top-eco-1 also read (409) and that are not
explained. Three minutes into the third pass the router stopped::

    [ERROR DRT-1231] Pin u_crossbar.g_zone\[6\].g_port\[0\].code_q\[13\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 251 DRT-1231

The stage stopped with an error, as it must, after 48 min, and wrote no
database. The flop is not one that the repair changed. The usual remedy
is to take the wires off that pin's net as well and route again in a new
session; the stage does not yet do so, and the run was stopped here for
lack of time. So run top-route-6 has no ECO result, no final database and
no sign-off run of the top, and whether this round ends with fewer
markers than the held one is not known. The flow's default went back to
the held round 1 (``TOP_ECO_ROUTE = held``), which ends, so that ``make
signoff`` builds the top to the end; ``full`` stays for the next trial.

6 Time of the landing checks
============================

``.ci/run`` on a clean clone of 0ee68ae with an empty HOME, beside the
top's global routing (one thread most of the time), passed in 1,355 s,
over the 20 minutes allowed. Its timed output showed the layout chain
(``ci-layout``) as the whole critical path: the tile's placement and
checks to 483 s, its views and scan shift to 590 s, and the top's
placement and checks from 590 to 1,355 s, while the mutant runs ended at
753 s. The flow's metrics reports, which no check reads, took about 5
minutes of the top's part (for example 148 s after detailed placement).
Commit 8a0de0c skips them in the chain (``SKIP_REPORT_METRICS = 1``)
and gives the top's placement 6 cores instead of 3. The same check on a
clean clone of that commit, again beside the global routing, passed in
1,010 s.

7 Not run and open
==================

- The ECO stage stopped at DRT-1231 (section 5). Next: on that error,
  free the net of each named pin and route round 1 again in a new
  session, and show the stage doing so; then the final stage, the top's
  sign-off run, flat timing and the project's checks.
- The M6 shorts at tiles 2 and 3 have their cause (section 3); the V6
  band inside each tile's edge is not made, and needs the top rebuilt
  from its floorplan.
- Hold at the tiles' inputs after routing (section 4): the clock arrival
  at the tiles' pins before and after routing was not measured in this
  run; the path shows the loss, not its share of wire and buffer.
- ``make handoff`` and the release were not run, as no final top database
  was made.

Commands: ``make lcor_tile-views THREADS=8``, ``signoff run
signoff/lcor_tile.toml -j 3 --record``, ``signoff run
signoff/lcor_tile.toml --release -j 4 --out
build/signoff/release-lcor_tile``, ``make lcor_tile-check``, ``make
lcor_tile-clock``, ``make lcor_top-route``, ``make lcor_top-final``
(stopped in the ECO stage), the tile smoke session of section 5, the
session on ``5_route.odb`` of section 3, and ``.ci/run`` twice on clean
clones.
