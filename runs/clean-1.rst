.. ============================================================================
.. clean-1.rst : both levels from an empty build folder
.. ============================================================================

=====================================================
Run clean-1: both levels from an empty build folder
=====================================================

This run is ``make signoff THREADS=10`` on commit d822963, started on
2026-12-25 at 20:37 UTC on a machine with an empty build folder: no
database, view or stamp of an earlier run was on it. The tile's stages ran
on 6 threads (TILE_CORES, the default) and the top's on 12 (TOP_CORES,
the default). Run top-route-10 had run the top's global routing on 6
threads and its hold ECO and final stages on 4.

The run was stopped in the top's ECO stage, after detailed routing: the
ECO stage, the hold ECO and final stages, both sign-off runs and the
project's scripts take about four hours more, beyond the working session
that the run started in. The stamps hold the checksums of every stage's
inputs, so ``make signoff`` on a commit with the same flow files goes on
from the ECO stage with this build folder. The commit that adds this
record also lets ``make signoff`` pass ``--record`` to the sign-off runs
(``SIGNOFF_ARGS``, in the Makefile), which no stage's stamp sums. The sign-off runs and the project's
scripts of this build are still to run, and this record gives no sign-off
figure of the top.

1 Tile
======

The tile's stages took 47 minutes, synthesis to its views and picture
(20:37 to 21:24). A sign-off run of this tile in a folder of its own
(``signoff run signoff/lcor_tile.toml -j 3 --out build/signoff/tile-check1``,
15 min beside the top's stages) gave::

    figures: bench_retire_pct=100 synth_cells=23949 die_area_um2=5879.8 core_area_um2=5553.2 cell_area_um2=3241.6 wire_length_um=1.2815e+05 power_mw=7.4425 period_ns=0.941 setup_slack_ns=0.001597 hold_slack_ns=0.010825 timed_endpoints=11384 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS lcor_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every figure equals the tile's row of ``runs/signoff.csv`` (run
top-route-6) to its last digit, and the record check passed 15 of 15.
``make lcor_tile-check`` passed 13 of 13 checks, and ``make
lcor_tile-clock`` gave the skews of run top-route-6::

    PASS clock latency at slow: 167.3 ps, limit 190 ps
    PASS clock skew at slow: 24.1 ps, limit 50 ps
    PASS clock skew at fast: 27.6 ps, limit 50 ps

2 Top through detailed routing
==============================

The top's stages, with the times of their databases:

======================  ==========  ========  ==============================
Stage                   Ended       Took      Against run top-route-10
======================  ==========  ========  ==============================
Synthesis               21:25       1 min     --
Floorplan               21:26       1 min     --
Global placement        21:31       4 min     --
Detailed placement      21:34       4 min     --
Clock tree              21:40       6 min     the same three lines
Global routing          23:42       122 min   the same figures (107 min on
                                              6 threads)
Detailed routing        00:54       72 min    the same markers (84 min)
======================  ==========  ========  ==============================

The clock tree stage printed the lines of run top-route-10::

    Clock tree: trunk ends at (173.36 136.62) for the H-tree's centre at (173.36 180.90)
    Clock latency after repair at slow: tiles 338.2 to 339.0 ps (mean 338.6), SRAMs 497.3 to 519.1 ps (mean 506.6), strip 487.3 to 519.6 ps (mean 499.3)
    Clock latency after repair at fast: tiles 253.5 to 254.2 ps (mean 253.9), SRAMs 332.1 to 341.8 ps (mean 336.9), strip 325.8 to 378.6 ps (mean 353.7)

Global routing (``grt_check.tcl``) gave the figures of run top-route-10
on twice its threads::

    setup WNS                      -6.8 ps
    setup TNS                     -54.9 ps
    hold WNS                       15.1 ps
    setup failing endpoints          14
    cell area                    5478.0 um2

Of the stage's 122 minutes, ``repair_design`` after routing took 93
(5,589 s): it walked 43,801 nets, repaired 642 slew misses with 1,107
buffers and resized 29 cells, and the first 36,000 nets, on which it
repaired 31, took about 50 of those minutes. The global route itself took
18 minutes and ``repair_timing`` 6.

Detailed routing read the markers of run top-route-10 in its first pass
and ended with none::

    [INFO DRT-0199]   Number of violations = 15953.
    Detailed routing: 0 router markers, 45179 routed nets

The ECO stage then started on this ``5_route.odb`` at 00:55. Its first
line, the extracted routed top timed at SS and FF, equals the line of run
top-route-10, and its clock buffer search started from the same score and
took the same first moves::

    ECO before setup   18.0 ps on 0 endpoints, TNS 0.0 ps, hold   -2.4 ps on 2, 6 slew and 0 capacitance misses
    ECO clock: start, score 1.331: slow,tile_spread 35.7, fast,tile_spread 28.8, slow,strip_early 30.8, slow,strip_late 24.5, ...
    ECO clock: clk_strip_buffer to BUFx4f_ASAP7_75t_SL, score 1.251: ...
    ECO clock: clk_tile_1_0_buffer to BUFx12f_ASAP7_75t_SL, score 1.181: ...

Its clock search then made the 10 moves of run top-route-10, and its
repair the same changes, before its routing round began at 01:22::

    ECO clock: 10 moves
    ECO clock: result, score 0.984: slow,tile_spread 8.8, fast,tile_spread 15.7, slow,strip_early 31.0, slow,strip_late 24.5, ...
    ECO changes: 58 cells added, resized or moved, 110 nets on them
    ECO round 1: 110 changed nets, the wires of 45118 nets taken out, every net routed again

The run was stopped at 01:24, two minutes into that round, which took 86
minutes in run top-route-10. No ``5_eco.odb`` was written, so the stage
runs again from its start.

3 Not run
=========

- The ECO stage (about 110 min in run top-route-10), the hold ECO and
  final stages, the top's views and picture.
- Both sign-off runs and the project's scripts (``make lcor_tile-check``
  and ``make lcor_tile-clock`` above excepted), and ``make handoff``.
