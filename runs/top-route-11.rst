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
of commit 84dd7a4, started on 2026-12-26 at 02:10 UTC, with the top's stages on 12 threads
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
======================  ==========  ========  ==================================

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
06:47, two minutes into the ECO stage's first routing round, which routes
every net again and took 86 minutes in run top-route-10, because that
round and the stages after it could not end within the working session.
The ECO stage writes no database before its rounds end, so it starts
again from detailed routing's database. The stamps of every stage through detailed routing hold, so
``make signoff THREADS=10 SIGNOFF_ARGS=--record`` on a commit with the
same stage inputs goes on from the ECO stage with this build folder.

Scan chains
===========

The project's scan check ran on a netlist written from the clock tree's
database (``make scan-netlist SCAN_TOP_ODB=build/lcor_top/4_cts.odb`` and
``make scan-top`` on it, 7 minutes on 3 threads). The chains hold 49,414
flops, 6,176 or 6,177 each, 4,566 of them in the strip (4,438 in run
top-route-3), and the load, capture and unload of two patterns passed on
every chain::

    49414 flops on chains of 49414 in the netlist; scan enable traced to 49839 pins, clock to 49847 pins
    SCAN CHAIN 0 length 6176 flush 0/262 capture 0/12352 changed 4372 held 3190
    SCAN CHAIN 1 length 6177 flush 0/259 capture 0/12354 changed 4391 held 2980
    SCAN PASS

Open
====

The ECO stage, the hold ECO and final stages, both sign-off runs, the
project's scripts and the hand-off views of this build are still to run,
and this record gives no sign-off figure of the top. The marker left by
detailed routing at tile 3's west edge is still to be judged by the ECO
stage's routing rounds.
