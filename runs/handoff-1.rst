.. ============================================================================
.. handoff-1.rst : hand-off views of run top-route-3 and their checks
.. ============================================================================

=========================================================
Run handoff-1: hand-off views and their checks
=========================================================

``make handoff`` builds the views of both levels from the sign-off build
and checks each of them (``mk/handoff.mk``). It was tried on the routed
databases of run top-route-3 while the next top run was in progress, so
the ``handoff`` target itself, which first brings ``lcor_tile`` and
``lcor_top`` up to date, was not run. Its two steps were run on 2 threads,
with every input pointed at copies of that run in a scratch folder::

    make handoff-views handoff-check handoff-faults THREADS=2 HANDOFF=<scratch>/final \
      HANDOFF_TOP_RUN=<top-route-3> HANDOFF_TOP_VIEWS=<top views> \
      HANDOFF_TILE_RUN=<tile run> HANDOFF_TILE_VIEWS=<tile views> \
      HANDOFF_FLAT_TOP_NETLIST=... HANDOFF_FLAT_TILE_NETLIST=... (SPEF alike)

The top's views were written first by ``flow/lcor_top/views.tcl`` from the
final database of run top-route-3, as ``make lcor_top`` does, and the
tile's views were those of the tile build of commit d8f3de1, whose GDS and
timing models equal those that run top-route-3 used (only the abstract
changed: it now blocks the whole outline). The scripts were run
uncommitted, on commit d8f3de1. The flat timing that the models are held
to reads the same netlists and sign-off SPEFs as the flat timing of run
top-route-3.

Views
=====

The hand-off folder holds the following files for each level. None of
them is committed.

=======  ==================================  ==========================================
View     Files                               Source
=======  ==================================  ==========================================
GDS      ``LEVEL.gds``                       the flow's GDS, the top's with the tile
                                             merged
LEF      ``LEVEL.lef``                       the views session's abstract
Liberty  ``LEVEL_{slow,typical,fast}.lib``   the views sessions, and for the top's
                                             typical model and both levels' leakage
                                             ``handoff_typical.tcl``
Netlist  ``LEVEL.v``                         the final netlist (the top's folder
                                             holds the tile's too)
SPEF     ``LEVEL_{slow,typical,fast}.spef``  the views sessions' extraction
SDC      ``LEVEL_{func,shift}.sdc``          ``handoff_sdc.tcl``, with values resolved
=======  ==================================  ==========================================

The kit has one set of extraction rules, so the three SPEF files of a
level hold the same extraction. The kit's flow inserts no metal fill, so
the fill in the GDS is the filler cells (13,764 in the tile, 21,330 in the
top). The resolved SDC is written by ``write_sdc`` after the mode's SDC is
read on the routed database with both corners loaded, so the reference
register of the port budgets is the one nearest the mean clock arrival at
both. Sign-off picks it for each corner on its own, and may pick another
register.

``make handoff-views`` took 2 minutes 48 seconds. Its leakage lines
were::

    Leakage of lcor_tile at TT: 39332090 pW
    Leakage of the tiles at TT: 629313440 pW, by the tile's typical model
    Leakage of the SRAMs at TT: 1031200000 pW, by their typical view
    Leakage of lcor_top at TT: 1763926000 pW

The top's 1.764 mW hold the 16 tiles by their typical model, the eight
SRAMs by their typical view, which makes the figure an estimate, and
0.103 mW of the top's own cells. A first version of the script added the
tiles a second time (2.389 mW). The typical models carry the leakage as
``cell_leakage_power`` and no dynamic power. The top's three models carry
a comment that the SRAM has only a typical view, and the folder's
``README.txt`` says so too, with the size and checksum of every file.

Checks
======

Each check and its result on run top-route-3 are given in the following
table.

===============  ===========================================================  ======
Check            What it does                                                 Result
===============  ===========================================================  ======
readback         computes the top's outline again from the tile's LEF, runs   PASS
                 the top's synthesis database, floorplan, macro placement,
                 taps and grid with it (grid check included), checks the
                 abstract against the tile, and compares each pin with the
                 routed top's
gds              outlines against the LEFs, 16 tiles and 8 SRAM cells in      PASS
                 the top, filler cells, and the tile in the top's GDS
                 against the tile's GDS, cell by cell
sdc              each SDC read alone by OpenSTA on its netlist at SS and FF,  PASS
                 with no warning and no script, variable or installed path
model            the top's slow and fast models against flat timing, port     FAIL
                 by port, within 10 ps
===============  ===========================================================  ======

``make handoff-check`` took 16 minutes 36 seconds on 2 threads, 14 of
them in the two flat sessions. The read-back check printed::

    24 macros legal
    Abstract check
      28 supply pin shapes on M6, die blocked up to M6
    Floorplan: 16 tiles placed, routed top: 16
    Abstract: 152 signal pins compared with those the routed top was wired to
    PASS tile abstract read back into the top

The GDS check found the tile in the top identical to the tile's GDS in all
121 cells. The top's fakeram7_128x64 is an empty cell, where the SoC's
SRAM layout goes. Every standard cell that both levels use holds each of
its shapes twice in the top's GDS, because the merge adds the tile's copy
of the cell to the kit's. The shapes coincide, so the masks are the same,
but the check compares shapes as sets for that reason. The eight SDC reads
gave no warning (475 lines for the tile, 690 for the top).

Timing models against flat timing
=================================

Each port is timed twice at SS and at FF, once flat (the top's netlist and
sign-off SPEF with the tile's netlist and sign-off SPEF in each of the 16
copies) and once as the model alone in a wrapper. Both sessions use the
sign-off drive and load, a propagated clock, every port delay at 0 and no
uncertainty, and leave ``rst_n`` without a hold check as the constraints
do. The setup and hold need of an input is how long before and after the
clock edge at the pin it must be stable, and the outputs are given by
their latest and earliest arrival after that edge. Each figure is the
worst over the interface's ports. "Difference" is model minus flat, "Worst
port" is the largest difference at one port, and "Derated" is the
difference when the sign-off's 5% derates (10% on the SRAM) are applied in
both sessions. No worst path of these interfaces starts or ends at an
SRAM, so no figure here rests on the SRAM's view. The figures at SS are
given in the following table, in ps.

=============  ===============  ======  ======  ==========  ==========  =======
Interface      Figure           Flat    Model   Difference  Worst port  Derated
=============  ===============  ======  ======  ==========  ==========  =======
event lanes    setup need       -122.6  -124.3  -1.7        -1.8        -29.1
event lanes    hold need        352.0   350.3   -1.7        -2.5        -32.8
lane ready     latest output    664.2   656.7   -7.5        -7.5        -7.8
lane ready     earliest output  605.3   629.0   +23.6       +25.6       +22.5
result stream  latest output    644.6   638.9   -5.7        -6.8        -6.0
result stream  earliest output  555.5   575.5   +20.0       +24.2       +19.0
result ready   setup need       -192.9  -194.8  -1.9        -1.9        -27.7
result ready   hold need        365.6   364.5   -1.1        -1.1        -33.1
scan in        setup need       319.1   314.0   -5.1        -5.1        -62.2
scan in        hold need        382.5   383.0   +0.6        -2.6        -29.8
scan out       latest output    1011.6  1004.1  -7.6        -7.7        -7.9
scan out       earliest output  767.8   791.1   +23.3       +26.8       +22.1
reset          setup need       -424.7  -428.0  -3.3        -3.3        -28.3
=============  ===============  ======  ======  ==========  ==========  =======

The figures at FF are given in the following table, in ps.

=============  ===============  ======  ======  ==========  ==========  =======
Interface      Figure           Flat    Model   Difference  Worst port  Derated
=============  ===============  ======  ======  ==========  ==========  =======
event lanes    setup need       -136.8  -137.4  -0.6        -1.1        -19.1
event lanes    hold need        260.5   259.8   -0.8        -0.9        -21.0
lane ready     latest output    424.2   419.5   -4.7        -4.7        -5.0
lane ready     earliest output  394.0   406.6   +12.7       +13.1       +12.0
result stream  latest output    409.6   406.6   -3.0        -3.7        -3.1
result stream  earliest output  365.2   376.8   +11.6       +12.4       +11.0
result ready   setup need       -163.3  -163.9  -0.7        -0.7        -17.6
result ready   hold need        263.6   263.0   -0.6        -0.6        -21.1
scan in        setup need       182.9   181.0   -1.9        -1.9        -39.9
scan in        hold need        264.9   264.6   -0.3        -1.0        -20.5
scan out       latest output    691.4   687.4   -4.0        -4.1        -4.2
scan out       earliest output  524.3   540.3   +16.0       +18.5       +15.2
reset          setup need       -290.3  -291.3  -1.0        -1.0        -17.5
=============  ===============  ======  ======  ==========  ==========  =======

The inputs agree within 5.1 ps and the latest outputs within 7.7 ps,
nearly always on the optimistic side. The earliest outputs are where the
check fails::

    SS: lane ready earliest output differs by +25.6 ps at lane_ready[0], tolerance 10.0 ps
    SS: result stream earliest output differs by +24.2 ps at res_tvalid, tolerance 10.0 ps
    SS: scan out earliest output differs by +26.8 ps at scan_out[7], tolerance 10.0 ps
    FF: lane ready earliest output differs by +13.1 ps at lane_ready[2], tolerance 10.0 ps
    FF: result stream earliest output differs by +12.4 ps at res_tvalid, tolerance 10.0 ps
    FF: scan out earliest output differs by +18.5 ps at scan_out[7], tolerance 10.0 ps
    FAIL timing models against flat timing: 6 problems

``write_timing_model`` gives each output one clock-to-output arc, taken
from its latest path, and the timer uses that arc for the earliest arrival
as well. The model therefore has each output change up to 26.8 ps later at
SS, and 18.5 ps at FF, than the block does, which makes hold at the SoC's
capturing registers look that much better than it is. The flow's views
session is where a fix would go, for example with models written for the
earliest paths as well; until then the integration notes must give the
SoC that margin on every output.

With the sign-off's derates applied on both sides, the inputs' setup and
hold needs of the model read 17.5 to 62.2 ps smaller than flat. The model
holds no derate, and the SoC's derate lengthens the model's clock tree and
output arcs but not its setup and hold arcs, so the 5% of the block's own
data paths and clock tree is missing. The outputs are not affected.

A trial of the same comparison on the tile alone at SS, with its slow
model against its own netlist and no derate (not part of the check), gave
differences of at most 2.4 ps on the inputs, -5.6 ps on the latest outputs
and +13.2 ps on the earliest outputs, the same pattern.

Faulty views
============

``make handoff-faults`` runs each check on a faulty copy of its view, and
each failed (1 minute 27 seconds in all)::

    unmatched-port: ... timer: Warning 366: unmatched-port.sdc line 690, port 'lane_dta[0]' not found. FAIL unmatched-port.sdc
    installed-script: ... lcor_top_func.sdc names an installed path lcor_top_func.sdc calls at_mean_arrival FAIL lcor_top_func.sdc
    moved-pin: ... pin clk moved: {M5 38852 0 38876 84} against {M5 38352 0 38376 84} FAIL tile abstract read back into the top: 1 problems
    removed-shape: ... lcor_tile: shapes on 60/0 differ (292 against 291) FAIL hand-off GDS: 1 problems
    slower-arc:   SS: result ready setup need differs by +18.1 ps at res_tready, tolerance 10.0 ps

The model check fails on the unchanged models too, so the faulty model is
judged by the miss that it adds. A flat session whose tile SPEF lacked
half of its nets stopped with "22227 drivers without parasitics".

Not checked
===========

* The ``handoff`` target itself, because it would rebuild both levels.
* The top's LEF is checked only by the views session that writes it
  (``check_abstract``), and the typical models are held to nothing.
* The tile's models are not held to flat timing by a check.
* The models under the sign-off derates are reported and not judged.
* The GDS of either level is not run through DRC or LVS here. Sign-off does
  that on the flow's GDS, of which these are copies.
