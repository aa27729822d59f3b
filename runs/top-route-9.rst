.. ============================================================================
.. top-route-9.rst : the top rebuilt with folded tile views, routed and signed off
.. ============================================================================

==========================================================================
Run top-route-9: the top rebuilt with folded tile views, routed and signed off
=============================================================================

The tile's timing views now fold the tile's derates into their setup and
hold constraints (run flat-2), and the M6 obstructions at the tiles'
edges steer global routing alone, taken off before the stage writes its
database (run top-route-8). The first change alters the tile's views,
which every stage of the top reads, so the top was built again from
synthesis. This run took it to global routing, where ideas are judged, and then
through detailed routing, the ECO stages and sign-off. Flow files of
commit d234a18 up to global routing, unchanged at 52cc7f7 through the
ECO stage, and the hold ECO stage of commit 715599e.

Commands: ``make lcor_tile-views THREADS=8 TILE_CORES=8`` and ``make
lcor_top-grt THREADS=8 TOP_CORES=8``, in the build folder of run
top-route-8, and ``scripts/tile_edge_guides.tcl`` on the new
``5_1_grt.odb``.

Tile views
==========

The tile's views were written again from its final database (run
top-route-6's tile, unchanged)::

    Derates folded into 336 constraints of 84 inputs of lcor_tile_slow.lib: setup up to +19.7 ps (rst_n), hold up to +13.1 ps (scan_in[0])
    Derates folded into 336 constraints of 84 inputs of lcor_tile_typical.lib: setup up to +15.1 ps (rst_n), hold up to +9.9 ps (scan_in[0])
    Derates folded into 336 constraints of 84 inputs of lcor_tile_fast.lib: setup up to +12.6 ps (rst_n), hold up to +8.3 ps (scan_in[0])

Top up to global routing
========================

Synthesis to the clock tree took 15 minutes and global routing 111
minutes (6,633 s; its repair of slew and wire length alone 4,888 s).
The stages' own reports, with the tiles timed by the folded views, against
run top-route-6 (the same flow without the fold and without the
obstructions) and the trial of run top-route-7, section 6 (obstructions
kept in the database):

================================  ============  ============  ============
Figure                            top-route-6   trial         top-route-9
================================  ============  ============  ============
Synthesis cells                   23,585        --            23,609
Setup after the clock tree        +12.3 ps      +12.3 ps      +11.8 ps
Hold after the clock tree         +9.9 ps       +9.9 ps       +13.4 ps
Global route overflow             0             0             0
Global route wire length          872,687 um    872,322 um    869,120 um
Setup WNS / TNS at global route   -8.0 / -25.8  -4.9 / -10.4  -3.0 / -7.5
Setup failing endpoints           6             4             3
Hold WNS at global route          +12.5 ps      +14.4 ps      +10.7 ps
Cell area                         5,457 um2     --            5,455.0 um2
M6 guides straddling a tile edge  288 of 123    151 of 97     199 of 119
================================  ============  ============  ============

The three setup misses at global routing are tile inputs::

    -3.0 ps   14 levels  tile_rst_n[0]$_DFF_P_/QN -> g_tile[15].u_tile/rst_n
    -2.7 ps   18 levels  u_collector.drn_beat[0]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[0]
    -1.8 ps   16 levels  u_collector.drn_beat[5]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[5]

The first is the path of flat timing's miss into tile 15, now timed with
the tile's derated constraint (19.7 ps more at SS) and repaired to
within 3.0 ps, where sign-off of run top-route-7 read it at +6.1 ps
against the underated view and flat timing at -15.9 ps. The stage's
check took the obstructions off::

    Global routing: M6 obstructed in the gcells at the west and east edges of 16 tiles
    Global routing: 32 M6 obstructions at the tiles' edges taken off before detailed routing

The M6 guides at the tiles' edges fell from 288 to 199, fewer than
without the obstructions but more than the trial's 151 on the same
netlist as top-route-6; this build's netlist and placement differ, so the
two counts do not compare alone. Whether the 4 router markers go is
known only after detailed routing.

Detailed routing, ECO and sign-off
==================================

``make lcor_top-final THREADS=12`` then went on from ``5_1_grt.odb``
with the flow files of commit 52cc7f7 (unchanged since d234a18).

Detailed routing took 90 min (peak 25.5 GB) and ended with no marker::

    Detailed routing: 0 router markers, 44987 routed nets

The obstructions that kept global routing off M6 in the gcells at the
tiles' edges, taken off before detailed routing, are the whole fix: the
detailed router of runs top-route-5 to top-route-8 left 2 to 119 markers
at those edges.

The ECO stage (round 1 routes the whole top again) then read::

    ECO before setup    2.9 ps on 0 endpoints, TNS 0.0 ps, hold  -15.9 ps on 225, 4 slew and 0 capacitance misses
    ECO repair margins: 10 ps for setup and hold
    ECO changes: 672 cells added, resized or moved, 1299 nets on them
    ECO round 1: 1299 changed nets, the wires of 44356 nets taken out, every net routed again
    ECO round 1 took 99 min
    ECO check before round 2: 242 and 28 markers in the two grids, 2 in both
    ECO round 1 left 2 markers on nets: net23416
    ECO check before round 3: 240 and 26 markers in the two grids, 0 in both
    ECO result: round 2, and the router's check finds no marker
    ECO after  setup  -12.9 ps on 1 endpoints, TNS -12.9 ps, hold   -0.9 ps on 1, 0 slew and 0 capacitance misses

The setup line is ``scan_en`` into tile 12, which both sign-off modes
hold constant. The hold line is one tile input at FF::

    -0.92 ps  u_collector.drn_beat[2]$_SDFF_PN0_/QN -> g_tile[3].u_tile/drn_beat[2]

The repair ran on the parasitics of the routed top before round 1, which
then routed every net again; 10 ps of margin covered the change on every
endpoint but this one.

Sign-off of the ECO's result
----------------------------

The final stage took 4 min. ``signoff run signoff/lcor_top.toml -j 12
--record`` (35 min, row of ``runs/signoff.csv``) after the pending
routing row was removed, since nothing fails under it::

    PASS  routing      6 of 6 items passed, 377 s
    FAIL  slack        34 of 36 items passed, 84 s
            fail hold/func/FF: -0.000924 ns (at least 0), u_collector.drn_beat[2]$_SDFF_PN0_/QN to g_tile[3].u_tile/drn_beat[2]; 1 of 11100 endpoints miss, by 0.000924 ns in all
            fail hold/shift/FF: -0.000924 ns (at least 0), ...
    PASS  drc          3 of 3 items passed, 1997 s
    figures: ... cell_area_um2=5508.4 wire_length_um=7.8656e+05 power_mw=181.46 period_ns=0.941 setup_slack_ns=0.027372 hold_slack_ns=-0.000924 ...
    SIGNOFF FAIL lcor_top (not signed off): 28 passed; failed: slack; ...

Every other item passed, routing and drc among them; setup at SS is
+27.4 ps (top-route-7: +6.1 ps).

Hold ECO stage
==============

The last miss is fixed by a stage of its own on the routed database,
``flow/lcor_top/eco_hold.tcl`` (``5_eco_hold.odb``, between the ECO and
the final stage): the ECO's result is extracted in a session of its own,
hold is repaired on that extraction with 5 ps of margin, and only the nets
that this changes are routed, with every other net's wiring held, followed
by the router's check of every net. Its rounds follow the ECO stage's
rule.

``make lcor_top-final THREADS=12`` (the stage's three versions, below,
each from the ECO's unchanged ``5_eco.odb``)::

    ECO hold_before setup  -12.9 ps on 1 endpoints, TNS -12.9 ps, hold   -0.9 ps on 1, 0 slew and 0 capacitance misses
    ECO hold repair margin: 5 ps
    ECO hold changes: 4 cells added, resized or moved, 8 nets on them
    ECO hold global route: 8 changed nets routed, guides of 0 other nets put back
    ECO held 45632 nets as fixed shapes and freed 19 more
    ECO hold round: 8 changed nets and 19 freed nets to route
    ECO hold took 2 min
    ECO check before round hold_2: 241 and 27 markers in the two grids, 1 in both
    ECO hold round 1 left 1 markers on nets: net14546 net24378
    ECO held 45650 nets as fixed shapes and freed 9 more
    ECO check before round hold_3: 242 and 28 markers in the two grids, 2 in both
    ECO hold result: round 1, with 1 markers of the router's check left for sign-off (5_eco_hold_markers.rpt)
    ECO hold_after setup  -12.9 ps on 1 endpoints, TNS -12.9 ps, hold    5.0 ps on 0, 0 slew and 0 capacitance misses

The marker that round 1 leaves is an M4 corner spacing between a routed
net and a held one (``net14546`` and ``net24378`` at 314.16, 36.98 um),
which the router leaves out of its own rules against held wiring, as the
ECO stage records. The stage took 16 min with the checks, and the final
stage 4 min.

The stage's versions, each run from the same ``5_eco.odb``:

- The first version stopped on any marker of the router's check. On 3
  threads it stopped on this marker (``the router's check finds 1 markers
  on nets net14546 net24378``), which is how its check was seen to fail.
- The second freed the nets at each check's markers for another round,
  up to round 4, and stopped with markers left. On 3 threads its rounds
  went from 1 marker to 2 and then 12 (clock nets of the crossbar's bus
  gates among them), and it was stopped.
- The third, committed, takes the ECO stage's rule: once a round mends
  no more markers, the round with the fewest is the result and sign-off
  judges its markers.

Sign-off of the final database
------------------------------

``signoff run signoff/lcor_top.toml -j 12 --record`` (36 min; its figures
are the ones in ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 115 s
    FAIL  routing      5 of 6 items passed, 709 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net14546 and net24378 at 314.179 36.996 um
    PASS  drc          3 of 3 items passed, 1832 s
    figures: ... cell_area_um2=5508.7 wire_length_um=7.8658e+05 power_mw=181.46 period_ns=0.941 setup_slack_ns=0.027372 hold_slack_ns=0.005009 ...
    SIGNOFF FAIL lcor_top (not signed off): 28 passed; failed: routing; ...

Sign-off finds the one marker of the stage's check and nothing else:
setup +27.4 ps at SS, hold +5.0 ps at FF, clock slew 27.8 ps at TT, clock
skew 54.3 ps, IR drop 1.69% on VDD (11.8 mV) and 1.48% on VSS, and drc,
lvs, mutants, coverage and gate-level simulation pass. The routing miss
is listed in ``signoff/pending`` with its cause.

Hold ECO stage, second round by the router's own rules
======================================================

Commit 229b961 changes the stage's rounds from round 2 on. No wire is
taken out: the nets at the check's markers, and every net whose whole
wiring lies within 2 um of a marker, keep their wiring and guides as
their own, and every other net is held as before. The router's check
then sees the marker between two nets of its own and judges it by all
its rules, and only those nets are ripped up and routed again.

A first version kept as their own every net with any wiring within 2 um
of the marker: 209 nets, clock leaves of the crossbar's bus gates among
them. The router read 26 markers along those nets in its first pass and
routed them again away from the marker, ending with none of its own, but
the check then found 5 new markers at x = 290 um (line-end and corner
spacing between those clock nets and held nets), for the 1 at x = 314
um. The stage kept round 1 with its 1 marker, as its rule says.

With the committed rule, ``make lcor_top-final THREADS=8`` from the
ECO's unchanged ``5_eco.odb`` (13 min for the stage and the final stage)::

    ECO hold round 1 left 1 markers on nets: net14546 net24378
    ECO hold kept the wiring of 19 nets at or within 2.0 um of the markers as their own and held 45640: ...
    ECO check before round hold_3: 240 and 26 markers in the two grids, 0 in both
    ECO hold result: round 2, and the router's check finds no marker
    ECO hold_after setup  -12.9 ps on 1 endpoints, TNS -12.9 ps, hold    5.0 ps on 0, 0 slew and 0 capacitance misses

The two marker nets are short strip nets (about 6 and 17 um between
their pins); the other 17 lie wholly within the window. Setup -12.9 ps
is ``scan_en``, which both sign-off modes hold constant.

Sign-off after the second round
-------------------------------

``signoff run signoff/lcor_top.toml -j 8 --record`` on the final database
of commit 229b961, with ``signoff/pending`` empty (42 min)::

    PASS  slack        36 of 36 items passed, 110 s
    PASS  routing      6 of 6 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 599 s
    PASS  mutants      2 of 2 items passed, 1731 s
    PASS  drc          3 of 3 items passed, 2527 s
    figures: ... cell_area_um2=5508.7 wire_length_um=7.8658e+05 power_mw=181.46 period_ns=0.941 setup_slack_ns=0.027372 hold_slack_ns=0.005009 ...
    SIGNOFF PASS lcor_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off by the command: setup +27.4 ps at SS, hold +5.0 ps
at FF, clock slew 27.8 ps at TT, clock skew 54.3 ps, port skew 24.9 ps,
IR drop 1.69% on VDD (11.8 mV) and 1.48% on VSS. The recorded figures
equal those of the run before, so ``runs/signoff.csv`` is unchanged. The
mutant survivors 12, 106 and 109 that the run notes are those of run
bench-2, where each is traced.

Project checks
==============

On the final database and sign-off's netlists and parasitics. Each check
below ran on the hold ECO stage's result of commit 715599e, and again on
that of commit 229b961 after its sign-off run, with the same figures and
verdicts (``make lcor_top-clock``, the four flat timing sessions on two
threads each, ``make cells``, ``make scan`` and ``make fourstate``):

- ``make lcor_top-clock``: fails five limits (latest tile pin 393.7 ps,
  spread 30.7 ps at SS, strip flops up to 88.3 ps early at SS and 80.3 ps
  at FF, flops launching into the first row up to 82.3 ps early). The
  cause is in run clock-window-2.
- Flat timing (the four sessions of ``make flat-timing`` on one thread
  each, two side by side, and ``scripts/flat_timing_summary.tcl``)::

      session          setup WNS    setup TNS     hold WNS     hold TNS  insertion   block skew    tile skew
      func SS                8.1          0.0         16.3          0.0      583.0        115.8         24.2
      func FF              236.9          0.0          5.1          0.0      433.1        106.1         27.6
      shift SS             877.8          0.0         16.3          0.0      583.0        115.8         24.2
      shift FF             907.5          0.0          5.1          0.0      433.1        106.1         27.6
      FLAT TIMING FAIL: 4 faults

  Setup and hold pass in every session; run top-route-7 missed setup by
  15.9 ps at SS into tile 15, which the folded views now repair in the
  flow. The faults are the block skew, 115.8 ps at SS and 106.1 ps at FF
  against 100 ps (top-route-7: 92.9 and 89.9 ps), from the tiles' late
  clocks of run clock-window-2.
- ``make cells`` passes (1.9% SLVT of 430,187 cells), and ``make scan``,
  ``make fourstate`` and ``make lcor_top-check`` pass. ``make scan`` and
  ``make fourstate`` ran on the final netlist before the hold ECO stage,
  which adds 4 buffers and no flop, and ``make scan`` and ``make
  fourstate`` again after it; both passed both times.
- ``make handoff THREADS=8`` on the final database of commit 229b961
  (21 min) passes every check: the tile abstract read back into the top,
  the hand-off GDS, the SDCs of both modes at SS and FF, and both levels'
  timing models within 10 ps of flat timing at every port with the
  sign-off derates. The worst port is the top's latest scan output at SS,
  8.1 ps early in the model (1183.7 ps flat, 1176.0 ps model); the
  tile's worst is its scan input's setup need at SS, 6.6 ps.


Open
====

- Routing: mended by the hold ECO stage's second round of commit
  229b961; sign-off passes and ``signoff/pending`` is empty.
- The clock windows and flat timing's block skew (run clock-window-2).
- A clean ``make signoff`` from an empty build folder.
