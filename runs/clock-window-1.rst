.. ============================================================================
.. clock-window-1.rst : tile boundary windows of the clock tree
.. ============================================================================

===========================================================
Run clock-window-1: tile boundary windows of the clock tree
===========================================================

After routing, run top-route-3 met the block's own clock figures with room
(insertion 548.3 ps against 595, block skew 62.7 ps at SS and 64.8 ps at
FF against 100, tile skew at most 27.6 ps against 80) but failed the tree's
derived windows in ``make lcor_top-clock``. The tile clock pins spread
21.2 ps against 20, and 3,346 of the 4,438 strip flops lay outside the
20 ps window around the tiles' flops. That window was the share of the
block skew left after 50 ps for the tile's own skew and 30 ps for the
derates. It was not derived from the paths that cross the tile boundary,
and it counted the derates against a skew that the project measures
between the midpoints of each flop's early and late arrival, where the
derates do not appear. This run derives the windows again from the flat
timing of run top-route-3, and the clock check now judges what the
specification states (section 7 of the specification).

Method
======

The flat-timing script's reading of the design (libraries with the clock
gates' arcs made unconditional, the top's netlist and the tile's netlist
for all 16 copies, sign-off's SPEF of the top and the tile's SPEF under
each copy, and the mode's constraints) was run on the netlists and
parasitics of run top-route-3, in func at SS and at FF and in shift at FF,
one OpenSTA session each on one thread. Each session then took the clock
latency of every register and of every tile's clock pin (the input of the
tile's root buffer), midway between the early and late arrival as the
flat-timing script does, and searched the paths through the tile pins,
four to each endpoint, setup paths up to 200 ps of slack and hold paths up
to 150 ps. A session took 5.2 to 6.1 minutes. This analysis was a
session of its own and is not part of ``make flat-timing``.

The reference of a tile at a corner is its clock pin's latency plus the
midpoint of the tile's own register latency, which the tile's Liberty view
gives as its rising min and max clock tree paths: 120.4 to 155.0 ps at SS
(midpoint 137.7 ps) and 78.5 to 112.4 ps at FF (95.4 ps). The flat run
measured the same latencies behind the pins at 125.5 to 149.7 ps at SS
(midpoint 137.6 ps) and 81.2 to 108.8 ps at FF (95.0 ps). The offset of a
strip flop is its latency less the reference of the tile at the other end
of the path, and the room of the path is the offset at which its slack
would reach 0.

Rooms
=====

The worst room of each class is given in the following table, in ps, with
the slack and offset of the path that sets it.

===================  =====  ======  ======  ======  ===========
Paths                Check  Corner  Slack   Offset  Room
===================  =====  ======  ======  ======  ===========
strip to tile        setup  SS      +66.8   +9.1    75.9 late
strip to tile        hold   SS      +80.5   -6.5    87.0 early
tile to strip        hold   SS      +70.0   -12.1   57.9 late
strip to first row   hold   FF      +7.6    -32.2   39.8 early
strip to second row  hold   FF      +42.7   -33.0   75.7 early
strip to third row   hold   FF      +94.3   -25.9   120.2 early
strip to fourth row  hold   FF      +125.9  -17.0   142.9 early
tile to strip        hold   FF      +58.8   -37.5   21.3 late
===================  =====  ======  ======  ======  ===========

No path from a tile to the strip had less than 200 ps of setup slack at
SS, and no path across the boundary had less than 200 ps of setup slack at
FF. The paths that set the three narrowest rooms are::

    SS setup  +66.8  tile_rst_n[0]$_DFF_P_/QN -> g_tile[12].u_tile/u_drain.drn_data[53]$_SDFF_PN0_/D
    FF hold    +7.6  u_crossbar.g_zone[3].g_port[0].code_q[17]$_DFF_P_/QN -> g_tile[3].u_tile/u_input.g_port[0].code[17]$_DFF_P_/D
    FF hold   +58.8  g_tile[3].u_tile/u_drain.drn_data[55]$_SDFF_PN0_/QN -> u_collector.column_data[247]$_DFF_P_/D

The hold room into a tile grows with the tile's row, since the buses to
higher rows are longer. The only paths found from one tile to another are
the joins of the scan chains, from ``u_input.drain_beat[0]`` of one tile to the first lag
bank flop of the tile above it, and the worst keeps +124.3 ps of hold at
FF, or 121.5 ps of room for the pins' spread. The shift session at FF gave
the same rooms as func at FF.

Windows
=======

The block skew is shared as 50 ps for the tile's own skew, 30 ps for the
tile pins' spread, 15 ps for strip flops before the tiles' earliest
register and 5 ps of margin. Counted from the centre of the tile pins plus
the midpoint above, the strip's flops must then lie between 55 ps before
and 40 ps after it. A boundary flop in that window lies at most 70 ps
early or 55 ps late against its own tile, so the classes with less room
than 75 ps early or 60 ps late get windows of their own, their room less
5 ps, rounded down. The windows are given in the following table.

====================================================  ======  ======
Figure                                                SS      FF
====================================================  ======  ======
Latest tile clock pin                                 380 ps  --
Spread of the tile clock pins                         30 ps   30 ps
Strip flops, before the reference                     55 ps   55 ps
Strip flops, after the reference                      40 ps   40 ps
Flops launching into the first row, before its own    --      34 ps
Flops capturing from a tile, after its own            52 ps   16 ps
====================================================  ======  ======

``scripts/report_top_clock.tcl`` now holds these figures in one list of
named limits, reads the tile's register midpoint from the tile's Liberty
view at each corner, finds the strip flops that launch into each tile and
capture from it by a fan-in and fan-out search from the tile's pins, and
judges every figure at its corner. ``TOP_CLOCK_LIMITS`` may tighten a limit
for one run and refuses to loosen one.

Results
=======

The check was run on the final database of run top-route-3 as
``lcor_top-clock`` runs it (``TOP_CLOCK_ODB`` set, the flow's ``run``
target, one thread), with its results, logs and reports in a scratch
folder, the outline of run top-route-3 and the tile views of the current
build. It ended::

    PASS slow  tile_insertion           360.4 ps, limit 380 ps
    PASS slow  tile_spread               21.2 ps, limit 30 ps
    PASS slow  strip_early               39.8 ps, limit 55 ps
    PASS slow  strip_late                14.3 ps, limit 40 ps
    PASS slow  capture_late              15.3 ps, limit 52 ps (u_collector.column_data[182]$_DFF_P_ at g_tile[14].u_tile)
    PASS fast  tile_spread               16.4 ps, limit 30 ps
    PASS fast  strip_early               43.0 ps, limit 55 ps
    PASS fast  strip_late                -4.4 ps, limit 40 ps
    fast  launching flops 304 at 4 tiles, 15 outside their window
            45.4 ps  g_lookup[3].u_lookup.even_address[6]$_DFF_P_ at g_tile[2].u_tile
            40.8 ps  u_collector.drn_req[2]$_SDFF_PN0_ at g_tile[2].u_tile
            40.2 ps  u_crossbar.g_zone[1].g_port[0].valid_q$_SDFF_PN0_ at g_tile[1].u_tile
    FAIL fast  launch_early_first_row    45.4 ps, limit 34 ps (g_lookup[3].u_lookup.even_address[6]$_DFF_P_ at g_tile[2].u_tile)
    PASS fast  capture_late             -19.1 ps, limit 16 ps (u_collector.column_data[246]$_DFF_P_ at g_tile[15].u_tile)

The figures against the old windows are given in the following table.

====================================  ===========================  ===========================
Figure                                Old check                    New check
====================================  ===========================  ===========================
Tile pin spread, SS                   21.2 ps against 20, fail     21.2 ps against 30, pass
Tile pin spread, FF                   not checked                  16.4 ps against 30, pass
Strip flops outside their window, SS  3,346 of 4,438, fail         0 of 4,438, pass
Strip flops outside their window, FF  not checked                  0 of 4,438, pass
Launching into the first row, FF      not checked                  15 of 304 beyond 34 ps
                                                                   (worst 45.4 ps), fail
Capturing from a tile, SS and FF      not checked                  0 of 260, pass
====================================  ===========================  ===========================

The 15 flops beyond the first row's window are bus valid, drain request and
drain beat registers, ``tile_rst_n[0]`` and one lookup address register.
The worst hold path of each keeps +9.4 to +38.9 ps at FF in the flat
timing, because their data paths are longer than the worst bus's. The whole
strip lies 4 to 43 ps before the reference at FF but 40 ps before to 14 ps
after it at SS, so the strip's branch delay, which the tree sets at SS,
leaves it earlier at FF. Moving the whole strip 12 to 18 ps later at FF
would bring these flops into their window and keep every other one. With
the ratio of the strip's mean latencies at SS and FF (470.3 to 329.9 ps,
1.43), that is about 17 to 25 ps at SS, where the latest strip flop must
stay within 40 ps after the reference (14.3 ps now).

Failure on bad inputs
=====================

Each of the following runs ended with a non-zero exit status.

* ``TOP_CLOCK_LIMITS='{slow tile_spread 20}'`` on the final database:
  ``FAIL slow  tile_spread 21.2 ps, limit 20 ps``, with the first-row
  failure above.
* ``TOP_CLOCK_LIMITS='{fast capture_late 20}'``: the run stopped with
  ``TOP_CLOCK_LIMITS entry {fast capture_late 20} names no limit or
  loosens one``.
* The database of the clock tree stage of run top-route-3 (placement
  parasitics): ``FAIL slow  strip_late 43.9 ps, limit 40 ps``, with 25
  strip flops outside the window, the strip's lateness before routing that
  run top-route-3 recorded. Every other figure passed there.
* A tile Liberty view without its ``min_clock_tree_path`` arc: the run
  stopped with ``lcor_tile_slow_no_tree.lib gives no min_clock_tree_path
  for the tile's clock``.

Not done
========

``make lcor_top-clock`` itself was not run, since it reads the top's build
folder. The flat-timing script and its summary were not changed, so
``make flat-timing`` does not report the rooms, and the session that took
them is not part of the repository. The windows rest
on one routed run, and a new tree or new buses can change every room. The
tree's own target for the strip still uses the tile latency of run
tile-route-1 (137.5 ps at SS), against 137.7 ps in the current tile view.
