.. ============================================================================
.. top-route-10.rst : one register of each tile broadcast for each column
.. ============================================================================

=====================================================================
Run top-route-10: the tile broadcasts' registers and the channel hub
=====================================================================

Run clock-window-2 found that the tiles' clocks come about 40 ps late
after routing because the H-tree's first split is routed down to a
channel and back, and that a tree without that detour misses setup at
global routing by 29.3 ps on the strip's broadcasts into the fourth tile
row (``tile_clear_column[0]`` to the clear of tile 15, the drain's beat
index and ``tile_rst_n[0]`` into tile 12). This run finds why those
broadcasts are so slow, fixes that in synthesis, and builds the top again
from synthesis with that fix and the trial's tree, through detailed
routing, on the flow files of commit d682f7d, with the tile of run
top-route-6. Its ECO stage then sizes the clock buffers again on the
routed loads (commit 45f7d24), and its hold ECO stage sizes the strip's
branch buffer again after the ECO's reroute (commit e11bdde). The final
database gives SIGNOFF PASS (setup +11.8 ps, hold +3.2 ps), passes flat
timing with a block skew of 59.1 ps at SS against 100 ps, and passes
every window of the clock check, the hand-off checks and the project's
other checks (sections 5 to 7).

1 Cause: one register for all 16 tiles
======================================

The specification (section 5.1) and the RTL register the reset, the
clear and the drain's beat index once for each tile column, so that each
register drives the four tiles of its column. The gate netlist of run
top-route-9 has one register for each of them, driving all 16 tiles::

    $ python3 scripts/check_broadcasts.py build/lcor_top/6_final.v   (run top-route-9)
    FAIL tile_rst_n: 1 of 4 bits as flops, missing 1 2 3
    FAIL tile_clear_column: 1 of 4 bits as flops, missing 1 2 3
    FAIL u_collector.drn_beat: 6 of 24 bits as flops, missing 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
    BROADCASTS FAIL: 3 faults in build/lcor_top/6_final.v

The four registers of each have the same input, and synthesis merges
equal registers. A scratch run of Yosys on the top's RTL (the flow's
``synth -flatten -run :fine``, with debug messages on) shows where:
``wreduce`` drops the equal bits of the 4-bit registers of the reset and
the clear, and ``opt_merge`` joins the four 6-bit beat registers::

    Removed top 3 bits (of 4) from FF cell lcor_top.$auto$ff.cc:337:slice$2374 ($sdff).
    Removed top 3 bits (of 4) from FF cell lcor_top.$driver$tile_rst_n ($dff).
      Cell `$auto$ff.cc:337:slice$2352' is identical to cell `$auto$ff.cc:337:slice$2353'.
        Redirecting output \Q: \u_collector.drn_beat [17:12] = \u_collector.drn_beat [23:18]

Each broadcast net therefore spans the whole tile array from one
register, and its repeater tree (15 levels from ``tile_clear_column[0]``
to tile 15 in the trial of run clock-window-2) did not fit into the
cycle without the late tile clocks. The same run merges the write
registers of the four lanes' SRAMs (``g_lookup[0..3].sram_write``), which
stay in the strip and are left as they are.

2 Fix
=====

- ``flow/lcor_top/synth_keep.tcl``, the flow's SYNTH_CANONICALIZE_TCL,
  maps the registers of the three broadcasts to single-bit flops right
  after the sources are read and marks them keep, which ``opt_merge``
  respects. It asserts 1, 1 and 4 registers and 4, 4 and 24 flops, so
  that a change of the RTL stops synthesis rather than keeping nothing.
  Keep on the wire or on the multi-bit cell alone did not stop the merge
  (scratch runs on a 4-bit example).
- ``scripts/check_broadcasts.py`` counts the flops of each broadcast by
  bit in the gate netlist and checks that no two drive one net. The
  synthesis stage runs it on ``1_2_yosys.v``. It fails on run
  top-route-9's netlists (above) and on a hand-made netlist in which two
  beat flops drive one net. This run's synthesis ran before the recipe
  held the check, so the check was run by hand on its ``1_2_yosys.v``::

      PASS tile_rst_n: 4 bits, one flop each
      PASS tile_clear_column: 4 bits, one flop each
      PASS u_collector.drn_beat: 24 bits, one flop each

- ``flow/lcor_top/clock_tree.tcl`` ends the trunk in the channel nearest
  the H-tree's centre (y = 136.62 um), as in the trial of run
  clock-window-2, so that the first split runs along the channel and then
  north or south in the column channels to its nodes, and no branch
  crosses a tile. The comment in ``clock_setup.tcl`` that describes the
  trunk still says that it runs to the centre; that file is summed into
  the stamps from the clock tree on, so the comment is corrected at the
  next change of those stages.
- The specification's sections 5.1 and 7 say both.

The RTL is unchanged, so the benches, mutants and coverage of the RTL are
unchanged; the gate netlist gains 3 + 3 + 18 = 24 flops.

3 Build to global routing
=========================

``make lcor_top-synth THREADS=4``, then ``make lcor_top-grt THREADS=6
TOP_CORES=6`` (global routing 107 min, 78 of them in the repair of slew
and wire length after routing).

Placement put each column's reset and clear register on the strip's north
edge under its column (x = 31 to 34, 120, 209 to 234 and 297 um), and all
24 beat flops at the collector on the strip's east end (x = 324 to 327
um, y = 16 to 24 um), where the drain's beat index is made::

    Clock tree: trunk ends at (173.36 136.62) for the H-tree's centre at (173.36 180.90)
    Clock latency after repair at slow: tiles 338.2 to 339.0 ps (mean 338.6), SRAMs 497.3 to 519.1 ps (mean 506.6), strip 487.3 to 519.6 ps (mean 499.3)
    Clock latency after repair at fast: tiles 253.5 to 254.2 ps (mean 253.9), SRAMs 332.1 to 341.8 ps (mean 336.9), strip 325.8 to 378.6 ps (mean 353.7)

``make lcor_top-clock TOP_CLOCK_STAGE=4_cts`` on this run's tree (placement
estimates) passes every window but one: 21 of 4,566 strip flops lie up to
43.2 ps after the reference at SS, against 40 ps. The strip's latest leaf
came 26 ps later than in run top-route-9 (leaf means up to 517.3 ps
against 491.5 ps) and the tree balances the strip to it, so the strip's
mean lies 23.2 ps after the tiles' target, where the tree adds pads only
to a strip that is early. Run top-route-9 routed the tiles' clock pins
about 43 ps later than this estimate, of which about 40 ps was the detour
that this tree removes; the check after routing decides::

    PASS slow  tile_insertion           339.0 ps, limit 380 ps
    PASS slow  tile_spread                0.8 ps, limit 30 ps
    PASS slow  strip_early              -10.9 ps, limit 55 ps
    FAIL slow  strip_late                43.2 ps, limit 40 ps
    PASS fast  strip_late                29.3 ps, limit 40 ps
    PASS fast  launch_early_first_row    18.4 ps, limit 34 ps (u_collector.drn_req[0]$_SDFF_PN0_ at g_tile[0].u_tile)

Against runs top-route-9 and the trial of clock-window-2:

================================  ============  ============  ============
Figure                            top-route-9   trial         top-route-10
================================  ============  ============  ============
Broadcast flops (reset, clear,    1, 1, 6       1, 1, 6       4, 4, 24
beat)
Tile clock pins at CTS, SS        334.2 ps      338.0 ps      338.6 ps
Strip mean at CTS, SS             484.2 ps      485.3 ps      499.3 ps
Setup after the clock tree        +11.8 ps      +12.8 ps      +11.3 ps
Hold after the clock tree         +13.4 ps      +13.4 ps      +10.0 ps
Global route overflow             0             0             0
Setup WNS at global route         -3.0 ps       -29.3 ps      -6.8 ps
Setup TNS at global route         -7.5 ps       -49.0 ps      -54.9 ps
Setup failing endpoints           3             8             14
Hold WNS at global route          +10.7 ps      +11.1 ps      +15.1 ps
Cell area                         5,455.0 um2   5,446.6 um2   5,478.0 um2
================================  ============  ============  ============

Setup is the flow's, with ``scan_en`` free; the 14 failing endpoints are
the broadcasts below and the scan enable into tiles 13 and 14. The worst
paths at global routing with ``scan_en`` at 0 (TNS -45.1 ps)::

    -6.8 ps   18 levels  u_collector.drn_beat[0]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[0]
    -6.1 ps   18 levels  u_collector.drn_beat[1]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[1]
    -5.6 ps    9 levels  tile_rst_n[1]$_DFF_P_/QN -> g_tile[13].u_tile/rst_n
    -5.5 ps    9 levels  tile_rst_n[3]$_DFF_P_/QN -> g_tile[15].u_tile/rst_n
    -5.4 ps    9 levels  tile_rst_n[0]$_DFF_P_/QN -> g_tile[12].u_tile/rst_n
    -3.3 ps    9 levels  tile_rst_n[2]$_DFF_P_/QN -> g_tile[14].u_tile/rst_n
    -2.6 ps   18 levels  u_collector.drn_beat[3]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[3]

The miss of the trial (-29.3 ps on the clear into tile 15) is gone, and
the broadcasts miss by at most 6.8 ps. A scratch timing session on this
run's ``5_1_grt.odb`` (global routing parasitics) shows where the time of
the reset into tile 15 goes at SS: the strip's register is clocked at
541.5 ps against 292.7 ps at the tile's clock pin, the tile's view asks
187.8 ps of setup at ``rst_n``, and the 425 ps from the register to the
tile's pin are eight BUFx3 to BUFx10 repeaters with input slews up to 89
ps on the column's 350 um. The beat index into tile 12 (column 0, fourth
row) starts at the collector on the east end, so its net runs about 300
um west before it turns north, through 18 levels.

4 Detailed routing
==================

``make lcor_top-route THREADS=12 TOP_CORES=12`` (84 min; run top-route-9:
90 min) ended with no marker::

    Number of violations = 15953 (first pass; top-route-9: 16205), ... 0
    Detailed routing: 0 router markers, 45179 routed nets

A scratch session on ``5_route.odb`` (4 threads) extracted it with the
ECO stage's own procedures (``eco_extract`` and ``eco_violations`` of
``eco_lib.tcl``) and timed it with the flow's constraints at SS and FF::

    ECO routed setup   18.0 ps on 0 endpoints, TNS 0.0 ps, hold   -2.4 ps on 2, 6 slew and 0 capacitance misses

    g_tile[12].u_tile/drn_beat[0] (lcor_tile) 1238.54 1220.53   18.02 (MET)
    g_tile[12].u_tile/rst_n (lcor_tile)  1053.53 1017.60   35.93 (MET)
    g_tile[3].u_tile/rst_n (lcor_tile)    349.92  347.49   -2.44 (VIOLATED)
    g_tile[3].u_tile/upd_code[19] (lcor_tile)  348.57  347.67   -0.90 (VIOLATED)
    wire28261/A                           320.00  361.34  -41.34 (VIOLATED)

The broadcasts that missed by 6.8 ps at global routing have 18.0 ps
(beat index into tile 12) and 35.9 ps (reset into tile 12) once routed.
Run top-route-9 read hold -15.9 ps on 225 endpoints and 4 slew misses at
the same point (the ECO's "before" line); here 2 hold endpoints at tile 3
and 6 slew misses on repeater inputs (worst 361.3 ps against 320 ps) are
left for the ECO stage.

``make lcor_top-clock TOP_CLOCK_STAGE=5_route`` (extracted) fails two
windows, against five on the final database of run top-route-9::

    slow  tile clock pins     16   325.1 to  360.9 ps, mean  342.3 ps, spread  35.7 ps
    slow  strip flops       4566   450.0 to  505.2 ps, mean  471.4 ps, spread  55.3 ps
    fast  tile clock pins     16   240.3 to  269.2 ps, mean  254.3 ps, spread  28.8 ps
    PASS slow  tile_insertion           360.9 ps, limit 380 ps
    FAIL slow  tile_spread               35.7 ps, limit 30 ps
    PASS slow  strip_early               30.8 ps, limit 55 ps
    PASS slow  strip_late                24.5 ps, limit 40 ps
    PASS fast  strip_early               43.0 ps, limit 55 ps
    FAIL fast  launch_early_first_row    43.2 ps, limit 34 ps (u_crossbar.g_zone[3].g_port[1].code_q[16]$_DFF_P_ at g_tile[3].u_tile)

=============================  ============  ============  =====
Figure                         top-route-9   top-route-10  Limit
                               final         routed
=============================  ============  ============  =====
Latest tile clock pin, SS      393.7         360.9         380
Tile pin spread, SS            30.7          35.7          30
Strip before, SS               88.3          30.8          55
Strip before, FF               80.3          43.0          55
First row launch, FF           82.3          43.2          34
=============================  ============  ============  =====

The detour is gone: the latest tile pin is 33 ps earlier and the strip
lies within its window at both corners. The tile pins now spread by
quadrant of the H-tree: tiles 2, 3, 6 and 7 (southeast) at 356.9 to
360.9 ps and tiles 8, 9, 12 and 13 (northwest) at 325.1 to 330.6 ps at
SS, the other eight between 339.6 and 344.2 ps. The flop that launches
earliest into the first row now goes into tile 3, the latest tile. From
these figures the block's flops at SS span about 70 ps (tile registers
from 325.1 + 120.4 to 360.9 + 155.0 ps, strip flops from 450.0 to 505.2
ps), against a block skew of 115.8 ps in run top-route-9; flat timing on
the final netlists will give the figure.

ECO stage with the shared procedures
------------------------------------

The ECO and hold ECO stages' common code (snapshot of places and pins,
legalisation of the changed cells, changed nets, their global route and
the pin boxes) moved from ``eco.tcl`` and ``eco_hold.tcl`` into
``eco_lib.tcl`` (commit f5c8e06), which changes the ECO stage's stamp;
this build had not yet run that stage. Two checks of the move:

- The hold ECO stage's sessions, run by hand with the make rule's
  settings on a copy of run top-route-9's ``5_eco.odb`` (4 threads),
  printed the same lines as in run top-route-9 (4 cells, 8 nets, 19
  freed, round 2 with no marker, hold +5.0 ps) and wrote a
  ``5_eco_hold.odb`` byte-identical to that run's.
- ``make lcor_top-eco THREADS=8 TOP_CORES=8`` on this build ran through
  its repair session and was stopped once its round 1 had started, for
  lack of time::

      ECO before setup   18.0 ps on 0 endpoints, TNS 0.0 ps, hold   -2.4 ps on 2, 6 slew and 0 capacitance misses
      ECO slew: 0 drivers made stronger
      ECO repair margins: 10 ps for setup and hold
      ECO changes: 87 cells added, resized or moved, 174 nets on them
      ECO global route: 174 changed nets routed, guides of 0 other nets put back
      ECO round 1: 174 changed nets, the wires of 45092 nets taken out, every net routed again

  Run top-route-9's repair changed 672 cells and 1,299 nets at this
  point. ``repair_design`` (70 slew misses by its own estimate with 15%
  margin) left none for the pass that makes drivers stronger.

5 Clock sizing on the routed loads
==================================

The tree balances its legs by estimated wire alone (section 4 above), so
the ECO stage now sizes the clock buffers again on the extracted loads,
ahead of its timing repair (``flow/lcor_top/eco_clock.tcl``, commit
45f7d24). It moves one buffer at a time to another size of its Vt flavour
(BUFx4f to BUFx24): one of the 30 H-tree buffers, or the strip's branch
buffer, which shifts the whole strip. Each move is judged by every window
of the specification's sections 7 and 7.1, each as a share of its limit;
the move that lowers the worst share most is made, and no move may make a
corner's latest tile pin later than at the start. The windows, the tile's
register latency and the boundary flop sets moved from
``scripts/report_top_clock.tcl`` into ``flow/lcor_top/clock_windows.tcl``,
which both use; ``make lcor_top-clock`` on ``5_route.odb`` printed the
same figures before and after that move.

A scratch session on ``5_route.odb`` with the extraction of section 4 (3
threads, 20 min) gave the search's 10 moves and its result::

    ECO clock: start, score 1.331: slow,tile_spread 35.7, fast,tile_spread 28.8, ... fast,launch_early_first_row 43.2, ...
    ECO clock: clk_strip_buffer to BUFx4f_ASAP7_75t_SL, score 1.251: ...
    ECO clock: clk_tile_0_buffer to BUFx8_ASAP7_75t_SL, score 1.097: slow,tile_spread 18.4, fast,tile_spread 18.5, ...
    ECO clock: clk_strip_buffer to BUFx8_ASAP7_75t_SL, score 1.017: ...
    ECO clock: result, score 0.984: slow,tile_spread 8.8, fast,tile_spread 15.7, slow,strip_early 31.0,
               slow,strip_late 24.5, fast,strip_early 40.4, fast,strip_late -6.6, fast,launch_early_first_row 32.0,
               slow,capture_late 28.9, fast,capture_late -12.0

The ECO stage's own session printed the same lines. Its first attempt
stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent
parasitics state``: the sizing leaves nets marked for a new estimate,
which the repair refuses. The stage now estimates every net again and
reads the extraction back after the sizing; a scratch session with two
resizes and that sequence ran ``repair_design`` through.

6 ECO, hold ECO and final stages
================================

``make lcor_top-final`` (TOP_CORES = 12 for the ECO stage, 4 for the hold
and final stages), in a build folder of its own with this run's
``5_route.odb``; round 1 took 86 min::

    ECO before setup   18.0 ps on 0 endpoints, TNS 0.0 ps, hold   -2.4 ps on 2, 6 slew and 0 capacitance misses
    ECO clock: 10 moves
    ECO changes: 58 cells added, resized or moved, 110 nets on them
    ECO round 1: 110 changed nets, the wires of 45118 nets taken out, every net routed again
    ECO result: round 1, and the router's check finds no marker
    ECO after  setup    2.7 ps on 0 endpoints, TNS 0.0 ps, hold    6.0 ps on 0, 0 slew and 0 capacitance misses

Round 1 routes every net again, the clock's too, and the clock loads
changed once more. ``make lcor_top-clock`` on that build's final database
(the hold stage then changed nothing) failed two windows at SS::

    slow  tile clock pins     16   321.2 to  343.5 ps, mean  331.7 ps, spread  22.3 ps
    FAIL slow  strip_late                42.9 ps, limit 40 ps
    FAIL slow  capture_late              53.9 ps, limit 52 ps (u_collector.column_data[153]$_DFF_P_ at g_tile[2].u_tile)
    PASS fast  launch_early_first_row    28.0 ps, limit 34 ps (u_collector.drn_req[0]$_SDFF_PN0_ at g_tile[0].u_tile)

The tile pins came 13 ps earlier at SS than the search foresaw (latest
343.5 against 356.3 ps), while the strip, at the BUFx8 that the search
chose to delay it, stayed where it foresaw, so the strip lay late. The
hold ECO stage therefore sizes the strip's branch buffer again on its own
extraction of the rerouted top (commit e11bdde): only that buffer, whose
two nets are routed again with every other net held, while the H-tree
keeps its sizes, since its nets would change again if routed again. Its
first line reproduces the failing figures above exactly::

    ECO hold clock: clk_strip_buffer at BUFx8_ASAP7_75t_SL, score 1.128: ... slow,strip_late 42.9, ... slow,capture_late 53.9, ...
    ECO hold clock: clk_strip_buffer at BUFx16f_ASAP7_75t_SL, score 0.988: ... slow,strip_late 34.8, ... fast,launch_early_first_row 31.8, slow,capture_late 45.7, ...
    ECO hold clock: clk_strip_buffer BUFx8_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
    ECO hold changes: 1 cells added, resized or moved, 2 nets on them
    ECO hold result: round 1, and the router's check finds no marker
    ECO hold_after setup    6.8 ps on 0 endpoints, TNS 0.0 ps, hold    3.2 ps on 0, 0 slew and 0 capacitance misses

The hold stage and the final stage ran on a copy of the ECO stage's
result (6 and 4 min), which then became the build's ``lcor_top``. The
ECO stage's stamp was written by the make rule's own command after the
header comment of ``eco_clock.tcl`` was corrected and its shared code
moved into ``clock_windows.tcl`` (commit 45f7d24); the code that ran
printed the same lines as the moved code in a scratch session on the same
input, as above.

``make lcor_top-clock`` on the final database passes every window::

    slow  tile clock pins     16   321.0 to  343.3 ps, mean  331.5 ps, spread  22.3 ps
    slow  strip flops       4566   457.0 to  505.7 ps, mean  477.8 ps, spread  48.7 ps
    fast  tile clock pins     16   235.1 to  251.6 ps, mean  241.5 ps, spread  16.4 ps
    PASS slow  tile_insertion           343.3 ps, limit 380 ps
    PASS slow  tile_spread               22.3 ps, limit 30 ps
    PASS slow  strip_early               12.8 ps, limit 55 ps
    PASS slow  strip_late                35.9 ps, limit 40 ps
    PASS slow  capture_late              46.9 ps, limit 52 ps (u_collector.column_data[153]$_DFF_P_ at g_tile[2].u_tile)
    PASS fast  tile_spread               16.4 ps, limit 30 ps
    PASS fast  strip_early               31.4 ps, limit 55 ps
    PASS fast  strip_late                11.9 ps, limit 40 ps
    PASS fast  launch_early_first_row    31.4 ps, limit 34 ps (u_collector.drn_req[0]$_SDFF_PN0_ at g_tile[0].u_tile)
    PASS fast  capture_late               2.2 ps, limit 16 ps (u_collector.column_data[153]$_DFF_P_ at g_tile[14].u_tile)
    PASS top clock tree

=============================  ============  ============  ============  =====
Figure                         top-route-9   top-route-10  top-route-10  Limit
                               final         routed        final
=============================  ============  ============  ============  =====
Latest tile clock pin, SS      393.7         360.9         343.3         380
Tile pin spread, SS            30.7          35.7          22.3          30
Tile pin spread, FF            24.4          28.8          16.4          30
Strip before, SS               88.3          30.8          12.8          55
Strip after, SS                --            24.5          35.9          40
Strip before, FF               80.3          43.0          31.4          55
First row launch, FF           82.3          43.2          31.4          34
Capture late, SS               --            26.8          46.9          52
=============================  ============  ============  ============  =====

7 Sign-off, flat timing and checks
==================================

``signoff run signoff/lcor_top.toml -j 10 --record`` on the final database
(40 min) gives SIGNOFF PASS, 29 passed, with ``signoff/pending`` empty::

    PASS  slack        36 of 36 items passed, 338 s
    PASS  clocks       10 of 10 items passed, 447 s
    PASS  routing      6 of 6 items passed, 543 s
    PASS  ir           2 of 2 items passed, 670 s
    PASS  lvs          7 of 7 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 2417 s
    SIGNOFF PASS lcor_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS | 0.011828 ns (at least 0), g_fifo[0].u_fifo.head_word[27]$_DFF_P_/QN to g_lookup[0].u_lookup.even_address[2]$_DFF_P_/D
    hold/func/FF  | 0.003237 ns (at least 0), g_lookup[0].u_lookup.window_select[17]$_SDFF_PN0_/QN to u_crossbar.g_zone[8].g_port[1].code_q[31]$_DFF_P_/D
    drop/VDD      | 1.5601 % (at most 2.5), 10.9 mV at g_lookup[3].u_lookup.u_even_sram.u_ram (206.972, 12.96)

The clocks check reads 25.0 ps of clock slew at TT and 48.7 ps of skew.
A sign-off run on the ECO stage's result before the hold stage's strip
sizing was stopped once the strip had failed the clock window check, and
gave no verdict.

``make flat-timing-func-SS flat-timing-func-FF`` and the two shift
sessions (3 threads each), then ``scripts/flat_timing_summary.tcl``::

    session          setup WNS    setup TNS     hold WNS     hold TNS setup across  hold across    insertion   block skew    tile skew
    func SS                8.0          0.0         31.1          0.0         18.6         33.1        541.8         59.1         24.2
    func FF              241.9          0.0          3.2          0.0        331.1         13.7        386.6         53.5         27.6
    shift SS             884.0          0.0         31.1          0.0       5332.8         33.1        541.8         59.1         24.2
    shift FF             910.6          0.0          3.2          0.0       5578.1         13.7        386.6         53.5         27.6
    FLAT TIMING PASS

The block skew falls from 115.8 ps at SS and 106.1 ps at FF (run
top-route-9) to 59.1 and 53.5 ps, and the insertion from 583.0 to 541.8
ps at SS. A first attempt of these sessions, started while the sign-off
run was emptying its folder, failed on its missing netlist, constraints
and parasitics, as the summary should.

On the same build: ``make lcor_top-clock`` passes (section 6), ``make
cells`` passes (1.9% SLVT, 8,285 of 429,756 cells in the tiles; 6.1% of
the top's own cells), ``make scan`` (BENCH PASS, SCAN PASS), ``make
fourstate`` and ``make lcor_top-check`` (top floorplan: all checks
passed) pass, and ``make handoff THREADS=4`` (30 min) passes every check:
the tile abstract read back into the top, the hand-off GDS, the SDCs of
both modes at SS and FF, and both levels' timing models within 10 ps of
flat timing at every port with the sign-off derates. The top's worst port
is its scan input's setup need at SS, 9.2 ps early in the model (386.5 ps
flat, 377.3 ps model; run top-route-9: 8.1 ps on the scan output). On
the tile of the same build (run top-route-6), ``make lcor_tile-clock``
passes (latency 167.3 ps, skew 24.1 ps at SS and 27.6 ps at FF) and ``make
lcor_tile-check`` passes 13 of 13.

=============================  ============  ============  =====
Figure                         top-route-9   top-route-10  Limit
=============================  ============  ============  =====
Sign-off setup, SS             +27.4 ps      +11.8 ps      0
Sign-off hold, FF              +5.0 ps       +3.2 ps       0
Clock slew, TT                 27.8 ps       25.0 ps       60
IR drop, VDD                   1.69%         1.56%         2.5%
Cell area                      5,508.7 um2   5,484.7 um2   --
Flat setup, SS                 +8.1 ps       +8.0 ps       0
Flat hold, FF                  +5.1 ps       +3.2 ps       0
Block skew, SS                 115.8 ps      59.1 ps       100
Block skew, FF                 106.1 ps      53.5 ps       100
Clock window check             5 fail        pass          --
=============================  ============  ============  =====

8 Open
======

- A clean ``make signoff`` from an empty build folder on one commit. This
  run's stages through detailed routing ran with the flow files of commit
  d682f7d, its ECO stage with those of 45f7d24 and its hold ECO and final
  stages with those of e11bdde; ``make`` on that commit finds every stamp
  of the top equal.
- Setup and hold margins are thin: sign-off hold is +3.2 ps at FF after
  the hold stage's strip sizing, under the stage's 5 ps repair margin,
  because its repair ran before the strip's two nets were routed again;
  setup is +11.8 ps at SS.
- The search of the ECO stage foresaw the H-tree's figures on loads that
  its own full reroute then changed (tile pins 13 ps earlier at SS than
  foreseen). Keeping the clock nets' wiring through round 1, or routing
  the H-tree's legs apart from the channels' signal wires, would make the
  clock sizing's forecast hold; neither was tried.
- The beat flops still sit at the collector (section 4).
