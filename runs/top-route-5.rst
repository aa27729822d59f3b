.. ============================================================================
.. top-route-5.rst : both levels built from one commit, hold at the tiles' inputs
.. ============================================================================

=====================================================================
Run top-route-5: both levels from one commit, tile hold at global route
=====================================================================

Both levels were built from an empty build folder on a new machine, from
commit 80fb1cc, with ``make lcor_tile-views`` (8 threads), ``make
lcor_top-cts`` and ``make lcor_top-final`` (12 threads). It is the first
build of every stage from one commit. The one change against run
top-route-4's flow is the hold asked at the tiles' clock pins during the
repair at global routing (section 2).

1 Tile
======

The tile's whole sign-off run on this build (``signoff run
signoff/lcor_tile.toml -j 3 --record``) gave the same figures as run
top-route-4, so ``runs/signoff.csv`` did not change for the tile::

    SIGNOFF PASS lcor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.001597 hold_slack_ns=0.010825 timed_endpoints=11384 ...

``make lcor_tile-check`` passed 13 of 13 checks, and ``make
lcor_tile-clock`` gave::

    Clock clk at slow: 2803 registers, latency 127.6 to 151.7 ps (latest late arrival 167.3 ps), skew 24.1 ps
    Clock clk at fast: 2803 registers, latency 81.9 to 109.5 ps (latest late arrival 119.8 ps), skew 27.6 ps
    PASS clock tree

``make fourstate`` passed. The top's clock tree stage read setup +12.3
ps and hold +9.9 ps, as in run top-route-4.

2 Hold at the tiles' inputs
===========================

In run top-route-4 hold at the tiles' inputs fell from +13.5 ps at global
routing to -17.8 ps at FF on the routed top (75 endpoints, all from strip
flops into tile pins), since routing delays the tiles' clock pins against
the strip's flops by up to 35 ps (run top-route-4, section 9). The ECO
then added 196 hold buffers on the routed top, and the nets that it
routed again beside held wiring gave the router-rule markers of runs
top-route-4 and top-eco-2.

The repair at global routing now asks for 25 ps more hold at each tile's
clock pin (``set_clock_uncertainty -hold 25`` on the 16 pins, in
``grt_setup.tcl``), so that those buffers are placed and routed before
detailed routing; ``grt_check.tcl`` takes it off again before the stage
writes its constraints. The setting is tighter than sign-off and is no
timing exception. A session on this run's clock tree database showed that
the timer applies it to the tiles' inputs and that it is taken off fully::

    without:  g_tile[1].u_tile/upd_valid[1] (lcor_tile)  423.53  418.73   -4.80 (VIOLATED)
    with:     g_tile[1].u_tile/upd_valid[1] (lcor_tile)  440.53  418.73  -21.80 (VIOLATED)
              25.00  403.96   clock uncertainty

and the SDC written after ``unset_clock_uncertainty`` holds only the
clock's own uncertainties (setup 28 ps, hold 8 ps). The cause, the
tiles' later clock pins after routing, is not mended by it; see section
7.

3 Global routing
================

The stage took 96 min (``5_1_grt`` 5,778 s): the global route 1,027 s
with 0 overflow, the slew repair 4,142 s as in run top-route-4 (the same
9,101 buffers before global routing), and the timing repair 291 s. The
setup repair ended with every endpoint at its 20 ps margin (worst
``g_tile[15].u_tile/rst_n`` at +20.0 ps); the hold repair then found 309
endpoints and inserted 185 hold buffers (run top-route-4: 305 endpoints).
The stage's report afterwards, with the extra hold taken off::

    Hold with 25 ps more at the tiles' clock pins: 12.3 ps
    Hold without it: 12.3 ps
    setup WNS                      -8.0 ps
    hold WNS                       12.3 ps
    setup failing endpoints           6
        -8.0 ps   13 levels  tile_rst_n[0]$_DFF_P_/QN -> g_tile[15].u_tile/rst_n
        -6.7 ps   16 levels  u_collector.drn_beat[2]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[2]
        -6.1 ps   12 levels  tile_rst_n[0]$_DFF_P_/QN -> g_tile[12].u_tile/rst_n

Setup at global routing was +20.5 ps in run top-route-4 and is -8.0 ps
here. The six failing endpoints are tile inputs whose nets also reach
other tiles (the reset of a tile column and the drain beat). A side
session on the stage's database showed the worst path as a chain of 14
buffers over the strip with no hold buffer on it, and 258.9 ps of hold
slack at FF: the setup was lost on the shared nets, where the hold
buffers for the later tiles of the same net load the branch to the
earlier one. The hold asked at the tiles' inputs is therefore paid in
setup on nets that fan out to several tiles, and cannot be raised
further by this means.

4 Detailed routing
==================

Detailed routing took 78 min on 12 threads (4,683 s; run top-route-4:
56 min) and its passes went 16,072, 2,944, 2,266 and down to 2. It ended
with 2 router markers, both M6 shorts between a net and a tile's
obstruction at a tile's west edge::

    srcs: inst:g_tile\[2\].u_tile net:net23142   (179.2800, 101.4400) - (179.3710, 101.4720) on Layer M6
    srcs: inst:g_tile\[3\].u_tile net:net11681   (267.8400, 92.8000) - (267.8830, 92.8320) on Layer M6

The ECO stage takes such markers' nets into its first round.

5 ECO stage
===========

With its own extraction the stage read the routed top as follows (run
top-route-4 in the second line)::

    ECO before setup   -3.4 ps on 1 endpoints, TNS -3.4 ps, hold  -10.6 ps on 44, 9 slew and 0 capacitance misses
    ECO before setup   15.4 ps on 0 endpoints, TNS 0.0 ps, hold  -17.8 ps on 75, 10 slew and 0 capacitance misses

The hold asked at global routing took the hold misses on the routed top
from 75 endpoints to 44 and from -17.8 to -10.6 ps, but not to none, and
cost setup (section 3). The repair touched 151 cells (222 in run
top-eco-2) and 302 nets, with 125 hold buffers for 114 endpoints, and
freed 639 held nets over their pins (796). Round 1 routed them in 12 min,
and the router's check then read 72 markers (90 in run top-eco-2), the
two M6 shorts at the tile edges among their nets.
Round 2 routed the 351 nets at those markers again in 12 min and
its check read 90, so the stage kept round 1 and left its 72 markers to
sign-off. After the ECO, with the stage's extraction::

    ECO result: round 1, with 72 markers of the router's check left for sign-off (5_eco_markers.rpt)
    ECO after  setup   -3.2 ps on 1 endpoints, TNS -3.2 ps, hold    3.2 ps on 0, 0 slew and 0 capacitance misses

Sign-off's setup slack at SS was +6.4 ps (section 6). The setup miss is ``scan_en`` into ``g_tile[15].u_tile`` at SS, a path
that the stage keeps out of its setup repair (``scan_en`` is held
constant in both of sign-off's modes); the next worst, +6.4 ps, runs from
``tile_clear_column[0]`` into tile 15.

6 Sign-off and the project's checks
===================================

``signoff run signoff/lcor_top.toml -j 12 --record`` on the final
database (recorded in ``runs/signoff.csv``)::

    OPEN  routing      5 of 18 items passed, 622 s
    OPEN  drc          3 of 6 items passed, 1724 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (240.15, 37.63) in lcor_top
            fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (37.91, 43.98) in lcor_top, ...
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (188.94, 37.97) in lcor_top, ...
            note: the deck ran on 280 of the die's 1400 windows; --seed draws others
    figures: ... cell_area_um2=5471.3 wire_length_um=7.9008e+05 power_mw=181.48 period_ns=0.941 setup_slack_ns=0.006406 hold_slack_ns=0.003203 ...
    SIGNOFF OPEN lcor_top (not signed off): 27 passed; open: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record

================================  ========================  ========================
Figure                            top-eco-2                 top-route-5
================================  ========================  ========================
Sign-off verdict                  OPEN, 27 passed           OPEN, 27 passed
Setup at SS (sign-off)            +15.4 ps                  +6.4 ps
Hold, worst corner (sign-off)     +3.5 ps                   +3.2 ps (FF)
Slew, capacitance, clock slew     pass                      pass
IR drop, VDD                      1.56%                     1.56% (10.9 mV)
lvs, mutants, coverage, gatesim   pass                      pass
Router markers                    90                        72 (71 in the strip, 1 M6 short)
drc errors                        17                        17 (M2.S.6 1, M4.S.2 14, M5.S.2 2)
``make cells``                    2.0% SLVT                 2.0% SLVT of 429,639 cells
``make scan``, ``make fourstate`` pass                      pass (8 chains, 49,390 flops)
``make lcor_top-check``           pass                      pass
``make lcor_tile-check``, -clock  pass                      pass (13 of 13; skew 24.1 ps SS)
``make lcor_top-clock``           fail (6 limits)           fail (3 limits)
Flat timing                       func SS -6.4, FF -2.8 ps  not run
================================  ========================  ========================

``make lcor_top-clock`` on this build::

    PASS slow  tile_insertion           377.0 ps, limit 380 ps
    PASS slow  tile_spread               23.0 ps, limit 30 ps
    FAIL slow  strip_early               67.9 ps, limit 55 ps
    PASS fast  tile_spread               17.8 ps, limit 30 ps
    FAIL fast  strip_early               67.3 ps, limit 55 ps
    FAIL fast  launch_early_first_row    73.8 ps, limit 34 ps (tile_rst_n[0]$_DFF_P_ at g_tile[3].u_tile)

The clock tree is that of run top-route-4 (the clock tree stage read the
same figures); the tiles' pins came out within the spread and insertion
limits here with other signal routes beside the trunk, which shows how
much the trunk's extracted delay depends on its neighbours. The strip's
early flops and the first row's launch still miss.

7 Open items
============

- The ECO's rerouting beside held wiring leaves router-rule markers (72)
  and the deck's errors at them (17, at the markers' places, in the
  280 windows that the deck ran on). The hold asked at global routing took
  the ECO's changes from 222 to 151 cells, not to none. The fix is either
  an ECO with no change after routing (hold and slew met there with the
  routed clock), or held wiring that the router judges by its full rules.
- One M6 short of ``net23142`` to tile 2 at its west edge (x = 179.33 um)
  came from detailed routing and stayed after the ECO routed the net
  again: its M6 shape reaches 0.09 um into the tile's obstruction at the
  tile's west edge (x = 179.28 um). Why the router put it there was not
  found in this run.
- The clock windows of the strip (section 6) and flat timing need the
  tree's trunk built so that its routed delay does not depend on the
  signal routes beside it.
- Flat timing, ``make handoff`` and the top's views were not run on this
  build.

Commands: ``make lcor_tile-views THREADS=8``, ``signoff run
signoff/lcor_tile.toml -j 3 --record``, ``make lcor_tile-check``, ``make
lcor_tile-clock``, ``make fourstate``, ``make lcor_top-cts``, ``make
lcor_top-final``, ``make lcor_top-check``, ``make lcor_top-clock``,
``make lcor_top-image``, ``make cells``, ``make scan`` and the sign-off
run above.
