.. ============================================================================
.. top-route-11.rst : the top laid out again on the repaired allocator
.. ============================================================================

======================================================
Run top-route-11: the top on the repaired allocator
======================================================

The zone allocator's repair (run bench-3) changes the strip's netlist, so
the top is laid out again from synthesis. The tile's netlist and every
stamp of its stages are unchanged, and the run uses the tile build of run
clean-1, made from an empty build folder on commit d822963. The run is
``make signoff THREADS=10 SIGNOFF_ARGS=--record`` with the stage inputs
of commit 84dd7a4 (of commit 7a4b5b0 from the flavour stage on), started
on 2026-12-26 at 02:10 UTC, with the top's stages on 12 threads
(TOP_CORES, the default). It was restarted once in global routing, at
02:47, after the bench's list of runs in ``designs/lcor_top.json`` was cut
back to twelve: synthesis ran again and wrote a database equal to the
first, so every later stamp stayed equal and the run went on from global
routing.

The clock tree settings' comment on the trunk's end was corrected in the
same commit, since every stage of the top is rebuilt anyway.

Stages
======

The top's stages, with the times of their databases:

======================  ==========  ========  ==================================
Stage                   Ended       Took      Against run top-route-10
======================  ==========  ========  ==================================
Synthesis               02:11       1 min     --
Floorplan               02:11       1 min     --
Global placement        02:16       5 min     --
Detailed placement      02:20       4 min     --
Clock tree              02:26       6 min     setup +11.0 ps (+11.3), hold
                                              +11.2 ps (+10.0)
Global routing          05:00       133 min   setup -10.8 ps (-6.8), TNS
                                              -42.1 ps (-54.9), hold +14.4 ps
                                              (+15.1), 0 overflow, 5,423.0 um2
                                              (5,478.0)
Detailed routing        06:23       83 min    1 marker after 60 passes (0
                                              after 30), 44,380 nets
                                              (45,179)
ECO                     08:53       94 min    0 markers after round 2 (2 after
                                              round 1); flow setup -20.7 ps on
                                              ``scan_en`` alone, hold +8.5 ps
Hold ECO                09:00       7 min     hold +2.2 ps (+3.2)
Flavour                 10:10       5 min     every clock window within its
                                              limit
Final                   10:15       5 min     --
======================  ==========  ========  ==================================

The ECO stage's time counts from its restart at 07:19, the flavour
stage's from 10:05 (see below).

The clock tree stage printed::

    Clock tree: trunk ends at (173.36 136.62) for the H-tree's centre at (173.36 180.90)
    Clock tree: root at the pin, 4 trunk buffers, 30 H-tree buffers to 16 tile pins, strip branch at trunk node 2 for 105 clock gates and 781 registers, 8 SRAM clock pins open
    Clock latency after repair at slow: tiles 337.6 to 338.4 ps (mean 338.0), SRAMs 485.2 to 500.8 ps (mean 490.6), strip 475.7 to 508.2 ps (mean 488.4)
    Clock latency after repair at fast: tiles 253.0 to 253.8 ps (mean 253.4), SRAMs 325.6 to 332.8 ps (mean 328.4), strip 315.2 to 357.1 ps (mean 339.4)

Global routing took 133 minutes from its restart at 02:47. The repair
after routing took 6,149 s (5,589 s in run clean-1), fixing 617 slew
misses with 1,059 buffers, and the repair of timing 304 s. A profile of
the repair (``perf record`` on the running session, 60 s at 03:36 and 30 s
at 04:48) put 80% and 71% of the samples in tree walks of the global
router's incremental runs (``FastRouteCore::run``, its overflow counts),
and little in the repair itself. The stage's check printed::

    setup WNS                     -10.8 ps
    setup TNS                     -42.1 ps
    hold WNS                       14.4 ps
    setup failing endpoints           8
    standard cells                42652
    cell area                    5423.0 um2
       -10.8 ps   17 levels  scan_en -> g_tile[15].u_tile/scan_en
        -7.5 ps    9 levels  tile_rst_n[0]$_DFF_P_/QN -> g_tile[12].u_tile/rst_n
        -6.5 ps   18 levels  u_collector.drn_beat[4]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[4]

With ``scan_en`` held at 0 the worst path is the tile reset broadcast into
tile 12 (-7.5 ps, TNS -31.3 ps), followed by the drain's beat index into
the same tile, the fourth row's broadcasts that the ECO stage mended in
run top-route-10. The scan enable's path to tile 15 is timed only in the
flow's own constraints, which leave ``scan_en`` free.

Detailed routing went from 15,647 markers after its first pass to 2 after
its seventh and 1 after its 32nd, and kept that one through pass 60::

    violation type: Short
        srcs: net:net15939 inst:g_tile\[3\].u_tile
        bbox = (267.8400, 77.5040) - (267.8830, 77.5360) on Layer M6

The net joins two buffers of the repair after global routing (``wire15940``
to ``wire15939``). Its route climbs to M7 on a track at x = 267.856 um,
16 nm inside tile 3's west edge (x = 267.84 um), and the M6 landing of
that VIA67 runs from x = 267.708 um into the tile's obstruction: the kind
of short that the M6 obstructions for global routing removed in runs
top-route-9 and top-route-10. The ECO stage routes every net again in its
first round with V6 obstructions 1.08 um wide inside every tile's edges
(``tile_edges.tcl``), which keep such a via out of the tile, so the
marker is judged again there.

The ECO stage's repair session (06:23 to 06:45) printed::

    ECO before setup  -20.1 ps on 1 endpoints, TNS -20.1 ps, hold    5.8 ps on 0, 4 slew and 0 capacitance misses
    ECO clock: start, score 1.182: slow,tile_spread 21.7, fast,tile_spread 16.2, slow,strip_early 16.9, slow,strip_late 27.1, fast,strip_early 35.3, fast,strip_late -2.7, fast,launch_early_first_row 38.6, slow,capture_late 32.8, fast,capture_late -6.0
    ECO clock: 11 moves
    ECO clock: result, score 0.842: slow,tile_spread 10.5, fast,tile_spread 13.9, slow,strip_early 11.5, slow,strip_late 32.1, fast,strip_early 31.8, fast,strip_late 0.8, fast,launch_early_first_row 27.2, slow,capture_late 32.5, fast,capture_late -3.6
    ECO changes: 51 cells added, resized or moved, 95 nets on them
    ECO round 1: 95 changed nets, the wires of 44324 nets taken out, every net routed again

Run top-route-10 read setup +18.0 ps and hold -2.4 ps before its ECO, and
its clock search made 10 moves to a score of 0.984. The run was stopped at
06:47, two minutes into the ECO stage's first routing round, because that
round and the stages after it could not end within the working session.
The ECO stage writes no database before its rounds end, so it started
again from detailed routing's database when the same command went on at
07:19, on commit 0d962f4, whose stage inputs equal those of 84dd7a4. Its
repair session printed the same lines as above.

ECO, hold ECO and flavour stages
================================

The ECO stage ended at 08:53 (94 min, round 1 88 min)::

    ECO detailed routing left 1 markers on nets: net15939
    Tile edges: 64 V6 obstructions, 1.08 um wide, inside the edges of 16 tiles
    ECO round 1: 95 changed nets, the wires of 44324 nets taken out, every net routed again
    ECO round 1 took 88 min
    ECO check before round 2: 239 and 19 markers in the two grids, 2 in both
    ECO round 1 left 2 markers on nets: net15939
    ECO held 44418 nets as fixed shapes and freed 1 more
    ECO round 2 took 0 min
    ECO check before round 3: 237 and 17 markers in the two grids, 0 in both
    ECO result: round 2, and the router's check finds no marker
    ECO after  setup  -20.7 ps on 1 endpoints, TNS -20.7 ps, hold    8.5 ps on 0, 0 slew and 0 capacitance misses

The V6 obstructions did not keep the repair buffer's net out of tile 3's
edge in round 1: the same net kept its short there. Round 2 routed that
net alone, with every other net held, and the router's check then found
no marker. The one setup miss is the path from ``scan_en`` to tile 15,
which the flow's constraints time and both sign-off modes hold constant.

The hold ECO stage (08:53 to 09:00) sized the strip's branch buffer again
on its own extraction, from BUFx8 to BUFx12f, as the size that kept the
windows furthest inside their limits::

    ECO hold clock: clk_strip_buffer at BUFx8_ASAP7_75t_SL, score 1.044: ... slow,strip_early 2.8, slow,strip_late 40.1, ...
    ECO hold clock: clk_strip_buffer at BUFx12f_ASAP7_75t_SL, score 0.813: ... slow,strip_early 12.7, slow,strip_late 30.4, ...
    ECO hold clock: clk_strip_buffer BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
    ECO hold changes: 1 cells added, resized or moved, 2 nets on them
    ECO hold result: round 1, and the router's check finds no marker
    ECO hold_after setup  -27.2 ps on 1 endpoints, TNS -27.2 ps, hold    2.2 ps on 0, 0 slew and 0 capacitance misses

A first pass of the final stage, both sign-off runs and the project's
scripts followed on that database. The tile's sign-off run gave SIGNOFF
PASS, 27 passed, and the top's SIGNOFF PASS, 29 passed (setup +13.5 ps at
SS, hold +2.2 ps at FF). ``make lcor_top-clock`` failed one window::

    slow  tile clock pins     16   297.4 to  313.1 ps, mean  303.2 ps, spread  15.7 ps
    slow  strip flops       4566   439.9 to  489.1 ps, mean  464.1 ps, spread  49.3 ps
    PASS slow  strip_early                3.1 ps, limit 55 ps
    FAIL slow  strip_late                46.2 ps, limit 40 ps

The sizing had foreseen 30.4 ps. The branch buffer's input net,
``clk_trunk_2``, is also the trunk's net to the H-tree's centre
(``clk_trunk_3_buffer``), and its new route, laid with every other net
held, read 7.6 fF of wire against 19.7 fF after the ECO's round 1
(``report_net`` on both databases' extractions), so the tile pins came
earlier and the strip lay late against them. A larger branch buffer could
not help, since BUFx12f was already the fastest size. The remaining
scripts and the hand-off were stopped there (09:58).

A new stage, ``eco_flavour.tcl`` (commit 7a4b5b0), moves the H-tree's
30 buffers between the SLVT and LVT flavours of their size on the hold
ECO's extraction. The two flavours differ only in their implant layers,
so no net is routed again and the extraction that the search reads is that
of the database it writes. It took 5 minutes::

    ECO flavour_before setup  -27.2 ps on 1 endpoints, TNS -27.2 ps, hold    2.2 ps on 0, 0 slew and 0 capacitance misses
    ECO flavour: start, score 1.199, latest tile pin 313.1 ps at SS: slow,tile_spread 15.7, fast,tile_spread 10.9, slow,strip_early 3.1, slow,strip_late 46.2, fast,strip_early 20.6, fast,strip_late 16.7, fast,launch_early_first_row 18.1, slow,capture_late 43.8, fast,capture_late 3.8
    ECO flavour: 12 moves
    ECO flavour: result, score 0.722, latest tile pin 334.8 ps at SS: slow,tile_spread 20.4, fast,tile_spread 11.2, slow,strip_early 22.4, slow,strip_late 26.9, fast,strip_early 28.2, fast,strip_late 9.1, fast,launch_early_first_row 23.2, slow,capture_late 24.1, fast,capture_late -2.8
    ECO flavour: 0 windows over their limits
    ECO flavour_after setup  -10.1 ps on 1 endpoints, TNS -10.1 ps, hold    2.2 ps on 0, 0 slew and 0 capacitance misses

Its first line reproduces the failing figures of the clock check exactly.
Eleven moves took a buffer to LVT and one took one of them back to SLVT,
so 10 of the 30 buffers are LVT: both of the first level, four of the
second, three of the third and one of the fourth.

Sign-off, flat timing and checks
================================

The flavour stage ran alone at 10:05 (``make lcor_top-eco``), with the
files that commit 7a4b5b0 then added unchanged, and the same ``make
signoff`` command went on from the final stage at 10:10 on that commit.
The final stage, views and picture took 6 minutes. The tile's
sign-off run (``signoff run signoff/lcor_tile.toml -j 10 --record``) gave
SIGNOFF PASS, 27 passed, with the figures of its earlier records (setup
+1.6 ps at SS, hold +10.8 ps at FF, IR drop 0.34%). The top's run (31
min) gave SIGNOFF PASS, 29 passed, with ``signoff/pending`` empty::

    PASS  slack        36 of 36 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 1916 s
    SIGNOFF PASS lcor_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS | 0.015126 ns (at least 0), strip_rst_n$_DFF_P_/QN to u_collector.drn_req[0]$_SDFF_PN0_/D
    hold/func/FF  | 0.0022 ns (at least 0), g_fifo[0].u_fifo.store_count[2]$_SDFFE_PN0P_/QN to g_fifo[0].u_fifo.head_word[27]$_DFF_P_/D
    drop/VDD      | 1.5524 % (at most 2.5), 10.9 mV at g_lookup[3].u_lookup.u_even_sram.u_ram (206.972, 12.96)
    slew/func/TT  | 26.212 ps (at most 60), g_lookup[2].u_lookup.window_select[19]$_SDFF_PN0_/CLK; 0 of 4566 pins over

The first pass on the hold ECO's database had read setup +13.5 ps at SS,
on the drain's beat index into tile 12, a path into a tile whose clock the
flavour stage made later, and the same hold. The hold figure is a path
inside lane FIFO 0, whose clock the flavour stage does not touch.

``make lcor_top-clock`` on the final database passes every window, with
the figures that the flavour stage foresaw::

    slow  tile clock pins     16   314.3 to  334.8 ps, mean  321.8 ps, spread  20.4 ps
    slow  strip flops       4566   439.9 to  489.1 ps, mean  464.1 ps, spread  49.3 ps
    fast  tile clock pins     16   224.4 to  235.6 ps, mean  228.8 ps, spread  11.2 ps
    fast  strip flops       4566   297.2 to  334.6 ps, mean  320.1 ps, spread  37.3 ps
    PASS slow  tile_insertion           334.8 ps, limit 380 ps
    PASS slow  tile_spread               20.4 ps, limit 30 ps
    PASS slow  strip_early               22.4 ps, limit 55 ps
    PASS slow  strip_late                26.9 ps, limit 40 ps
    PASS slow  capture_late              24.1 ps, limit 52 ps (u_collector.column_data[172]$_DFF_P_ at g_tile[2].u_tile)
    PASS fast  tile_spread               11.2 ps, limit 30 ps
    PASS fast  strip_early               28.2 ps, limit 55 ps
    PASS fast  strip_late                 9.1 ps, limit 40 ps
    PASS fast  launch_early_first_row    23.2 ps, limit 34 ps (u_collector.drn_req[1]$_SDFF_PN0_ at g_tile[1].u_tile)
    PASS fast  capture_late              -2.8 ps, limit 16 ps (u_collector.column_data[172]$_DFF_P_ at g_tile[2].u_tile)
    PASS top clock tree

The project's scripts, run by the same command one after the other, all
pass: ``make lcor_tile-check`` (13 passed), ``make lcor_tile-clock``
(latency 167.3 ps, skew 24.1 ps at SS and 27.6 ps at FF), ``make
lcor_top-check`` (top floorplan: all checks passed), ``make
lcor_top-clock`` (above), ``make fourstate`` (FOURSTATE PASS), ``make
scan`` on the final netlists of both levels (BENCH PASS, SCAN PASS, the
same eight chains as on the clock tree's netlist), ``make flat-timing``
and ``make cells``::

    session          setup WNS    setup TNS     hold WNS     hold TNS setup across  hold across    insertion   block skew    tile skew
    func SS                8.0          0.0         27.7          0.0         31.1         51.3        525.6         49.3         24.2
    func FF              241.1          0.0          2.2          0.0        316.9         24.4        370.3         47.2         27.6
    shift SS             874.5          0.0         27.7          0.0       5312.6         51.3        525.6         49.3         24.2
    shift FF             906.0          0.0          2.2          0.0       5563.9         24.4        370.3         47.2         27.6
    FLAT TIMING PASS

    block     16 tiles, 428947 cells, 8376 SLVT, 2.0%, limit 25.0%
    lcor_top    flavour SL     2744 cells    6.4%
    PASS cells

``make handoff THREADS=4`` (10:54 to 11:25, beside the scripts) passes
every check: the tile abstract read back into the top, the hand-off GDS,
the SDCs of both modes at SS and FF, and both levels' timing models within
10 ps of flat timing at every port with the sign-off derates. The top's
worst port is its scan output's latest arrival at SS, 8.1 ps early in the
model (scan input setup need 8.0 ps); run top-route-10 read 9.2 ps.

The layout pictures ``doc/images/lcor_top_floorplan.png`` and
``doc/images/lcor_top_route.png`` were drawn from this build's final
database.

=============================  ============  ============  =====
Figure                         top-route-10  top-route-11  Limit
=============================  ============  ============  =====
Sign-off setup, SS             +11.8 ps      +15.1 ps      0
Sign-off hold, FF              +3.2 ps       +2.2 ps       0
Clock slew, TT                 25.0 ps       26.2 ps       60
IR drop, VDD                   1.56%         1.55%         2.5%
Cell area                      5,484.7 um2   5,427.5 um2   --
Flat setup, SS                 +8.0 ps       +8.0 ps       0
Flat hold, FF                  +3.2 ps       +2.2 ps       0
Block skew, SS                 59.1 ps       49.3 ps       100
Block skew, FF                 53.5 ps       47.2 ps       100
Latest tile clock pin, SS      343.3 ps      334.8 ps      380
Strip after, SS                35.9 ps       26.9 ps       40
First row launch, FF           31.4 ps       23.2 ps       34
Worst model port               9.2 ps        8.1 ps        10
=============================  ============  ============  =====

Open
====

- Hold is +2.2 ps at FF in sign-off and in flat timing, on a path inside
  lane FIFO 0, under the hold ECO stage's 5 ps repair margin. That stage
  read +8.5 ps before its strip sizing and +2.2 ps after routing its two
  nets; which change took the 6 ps from that path was not traced.
- The forecasts of the ECO and hold ECO stages' clock sizing do not
  survive their own routing; the flavour stage mends the windows after
  them with no routing, and has room as long as the latest tile pin stays
  under 380 ps at SS.
- The V6 obstructions inside the tiles' edges did not keep the repair
  buffer's net out of tile 3 in the ECO's round 1; its round 2 mended it.
