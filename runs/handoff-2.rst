.. ============================================================================
.. handoff-2.rst : early timing models of both levels and their check
.. ============================================================================

=========================================================
Run handoff-2: early timing models
=========================================================

Run handoff-1 found that the timing models give every output its latest
clock-to-output delay, which the timer also takes as the earliest. The
top's earliest outputs came out up to 26.8 ps later at SS, and 18.5 ps at
FF, than flat timing shows, against a tolerance of 10 ps. Each level now
gets an early model at SS and FF beside the late one, and the model check
reads the pair as min and max libraries. Run handoff-2 built the early
models and ran the model checks of both levels on the routed databases of
run top-route-3. Every comparison is within the tolerance.

Cause
=====

``write_timing_model`` has no option for the early side. In OpenSTA's
source (``MakeTimingModel.cc``) the analysis side of the model is fixed
to max, so the clock-to-output arc of each output is built from the
latest arrival at that output. The model's other arcs need no early
version, because the setup and hold arcs serve one side each and the clock
pin has its own minimum and maximum clock tree paths.

Method
======

``scripts/handoff_early.tcl`` writes the early model of one level at one
corner. It runs the level's own views script (``flow/LEVEL/views.tcl``) on
the routed database in a session of its own, so the model is written again
from the same timer state, and it stops unless that model equals the late
model in the hand-off folder (the library comment aside). It then removes
the derates and the output load, as ``write_timing_model`` does, and reads
the latest and earliest arrival of every output, rise and fall, from the
timer on the routed database and the session's extraction. Each of the
model's ``cell_rise`` and ``cell_fall`` tables of a clock-to-output arc is
moved down by the difference between the two arrivals of its edge. The
load axis keeps its shape, because both paths leave through the same
output driver. Every other line of the late model is kept, and the
library is named ``LEVEL_CORNER_early``. The script stops when an output
has more than one clock-to-output arc, or when one of their delay tables is
not found.

Those of the top's outputs that a tile drives leave through the tile's own
clock-to-output arcs. In the first trial the top's early model still had
``scan_out`` 12.1 ps late at SS, because its session read the tile's late
model for both sides. The top's session now reads the tile's early model
as its min library after linking, and stops if the latest arrivals move.
``make handoff-early-views`` builds the tile's models first for that
reason.

Apart from its name, each early model differs from its late model in the
delay tables of the outputs' clock-to-output arcs alone (156 of 5,431
lines in the top's slow model). The sessions printed::

    Early model of lcor_tile at slow: 67 outputs, earliest arrival up to 16.3 ps ahead of the latest
    Early model of lcor_top at slow: 78 outputs, earliest arrival up to 31.1 ps ahead of the latest
    Early model of lcor_tile at fast: 67 outputs, earliest arrival up to 10.6 ps ahead of the latest
    Early model of lcor_top at fast: 78 outputs, earliest arrival up to 22.0 ps ahead of the latest

``handoff_model_check.tcl`` now reads the late model with ``read_liberty
-max`` and the early model with ``read_liberty -min``, as the SoC's timer
will. ``make handoff-tile-model-check`` holds the tile's pair to the
tile's own netlist and sign-off SPEF in the same way, and is now part of
``make handoff-check``. The tolerance stays at 10 ps.

Runs
====

The views of run handoff-1 were copied into a scratch folder, and the new
steps were run on 2 threads with the inputs of that run, on commit 2e12ddd
with the scripts uncommitted::

    make handoff-early-views handoff-model-check handoff-tile-model-check handoff-faults \
      THREADS=2 HANDOFF=<scratch>/final HANDOFF_TOP_RUN=<top-route-3> ... (as in run handoff-1)

The early models that the checks read were written during the trials of
the script. Its final version wrote them again into another folder, the
same byte for byte. ``handoff-early-views`` took 2 minutes 17 seconds,
``handoff-model-check`` 14 minutes 49 seconds,
``handoff-tile-model-check`` 41 seconds and ``handoff-faults`` 1 minute 31
seconds. The flat timing of the top came out the same as in run handoff-1,
file for file, and the model's figures changed at the earliest outputs
alone. Both checks passed::

    PASS lcor_top timing models within 10 ps of flat timing at every port
    PASS lcor_tile timing models within 10 ps of flat timing at every port

Top against flat timing
=======================

The columns are those of run handoff-1. The figures of the top at SS are
given in the following table, in ps.

=============  ===============  ======  ======  ==========  ==========  =======
Interface      Figure           Flat    Model   Difference  Worst port  Derated
=============  ===============  ======  ======  ==========  ==========  =======
event lanes    setup need       -122.6  -124.3  -1.7        -1.8        -29.1
event lanes    hold need        352.0   350.3   -1.7        -2.5        -32.8
lane ready     latest output    664.2   656.7   -7.5        -7.5        -7.8
lane ready     earliest output  605.3   602.3   -3.0        -4.4        -2.9
result stream  latest output    644.6   638.9   -5.7        -6.8        -6.0
result stream  earliest output  555.5   552.9   -2.6        -4.0        -2.4
result ready   setup need       -192.9  -194.8  -1.9        -1.9        -27.7
result ready   hold need        365.6   364.5   -1.1        -1.1        -33.1
scan in        setup need       319.1   314.0   -5.1        -5.1        -62.2
scan in        hold need        382.5   383.0   +0.6        -2.6        -29.8
scan out       latest output    1011.6  1004.1  -7.6        -7.7        -7.9
scan out       earliest output  767.8   763.5   -4.3        -4.4        -4.1
reset          setup need       -424.7  -428.0  -3.3        -3.3        -28.3
=============  ===============  ======  ======  ==========  ==========  =======

The figures of the top at FF are given in the following table, in ps.

=============  ===============  ======  ======  ==========  ==========  =======
Interface      Figure           Flat    Model   Difference  Worst port  Derated
=============  ===============  ======  ======  ==========  ==========  =======
event lanes    setup need       -136.8  -137.4  -0.6        -1.1        -19.1
event lanes    hold need        260.5   259.8   -0.8        -0.9        -21.0
lane ready     latest output    424.2   419.5   -4.7        -4.7        -5.0
lane ready     earliest output  394.0   392.1   -1.9        -3.8        -1.8
result stream  latest output    409.6   406.6   -3.0        -3.7        -3.1
result stream  earliest output  365.2   363.8   -1.4        -2.6        -1.3
result ready   setup need       -163.3  -163.9  -0.7        -0.7        -17.6
result ready   hold need        263.6   263.0   -0.6        -0.6        -21.1
scan in        setup need       182.9   181.0   -1.9        -1.9        -39.9
scan in        hold need        264.9   264.6   -0.3        -1.0        -20.5
scan out       latest output    691.4   687.4   -4.0        -4.1        -4.2
scan out       earliest output  524.3   521.8   -2.5        -2.6        -2.4
reset          setup need       -290.3  -291.3  -1.0        -1.0        -17.5
=============  ===============  ======  ======  ==========  ==========  =======

Every earliest output of the model now comes up to 4.4 ps before flat
timing, which is the safe side for hold at the SoC's registers.

Tile against its own timing
===========================

The tile is timed alone, with the same drive, load and clock as the top.
The figures of the tile at SS are given in the following table, in ps.

=============  ===============  =====  =====  ==========  ==========  =======
Interface      Figure           Flat   Model  Difference  Worst port  Derated
=============  ===============  =====  =====  ==========  ==========  =======
update         setup need       36.7   35.6   -1.0        -1.9        -7.9
update         hold need        80.1   77.8   -2.3        -2.5        -12.0
clear          setup need       -6.2   -7.2   -0.9        -0.9        -12.9
clear          hold need        47.2   45.1   -2.1        -2.1        -14.5
drain request  setup need       -1.1   -1.7   -0.6        -0.7        -12.4
drain request  hold need        58.7   56.3   -2.3        -2.5        -13.6
drain data     latest output    280.7  275.9  -4.8        -5.6        -5.1
drain data     earliest output  234.6  232.4  -2.2        -3.1        -2.0
scan in        setup need       158.2  151.8  -6.4        -6.4        -18.9
scan in        hold need        72.0   73.1   +1.1        -2.2        -8.9
scan out       latest output    289.0  284.3  -4.7        -4.7        -4.9
scan out       earliest output  239.4  237.2  -2.2        -2.2        -2.1
reset          setup need       164.9  163.9  -1.0        -1.0        -20.9
=============  ===============  =====  =====  ==========  ==========  =======

The figures of the tile at FF are given in the following table, in ps.

=============  ===============  =====  =====  ==========  ==========  =======
Interface      Figure           Flat   Model  Difference  Worst port  Derated
=============  ===============  =====  =====  ==========  ==========  =======
update         setup need       14.9   14.3   -0.7        -0.7        -4.6
update         hold need        60.8   59.9   -0.8        -1.0        -6.9
clear          setup need       -29.0  -29.6  -0.6        -0.6        -8.1
clear          hold need        57.9   57.3   -0.6        -0.6        -8.5
drain request  setup need       -24.7  -25.2  -0.4        -0.4        -7.7
drain request  hold need        60.7   59.9   -0.8        -0.8        -8.0
drain data     latest output    172.2  169.9  -2.3        -2.9        -2.4
drain data     earliest output  149.0  147.9  -1.1        -1.9        -1.0
scan in        setup need       116.4  113.5  -2.9        -2.9        -15.5
scan in        hold need        61.2   60.7   -0.5        +0.8        -8.2
scan out       latest output    176.3  174.2  -2.1        -2.2        -2.2
scan out       earliest output  151.3  150.2  -1.1        -1.1        -1.0
reset          setup need       79.4   78.7   -0.7        -0.7        -13.4
=============  ===============  =====  =====  ==========  ==========  =======

Before and after
================

The worst port of each earliest output, with the late model alone (run
handoff-1, and for the tile the late model read on both sides here) and
with the pair, is given in the following table, in ps.

=========  =============  ========  ===========  ========  ===========
Level      Interface      SS alone  SS with the  FF alone  FF with the
                                    pair                   pair
=========  =============  ========  ===========  ========  ===========
lcor_top   lane ready     +25.6     -4.4         +13.1     -3.8
lcor_top   result stream  +24.2     -4.0         +12.4     -2.6
lcor_top   scan out       +26.8     -4.4         +18.5     -2.6
lcor_tile  drain data     +13.8     -3.1         +9.5      -1.9
lcor_tile  scan out       +13.8     -2.2         +9.1      -1.1
=========  =============  ========  ===========  ========  ===========

Faulty inputs
=============

``make handoff-faults`` now also reads the top's late slow model as the
early one, under the early library's name. The check failed as in run
handoff-1::

      SS: lane ready earliest output differs by +25.6 ps at lane_ready[0], tolerance 10.0 ps
      SS: result stream earliest output differs by +24.2 ps at res_tvalid, tolerance 10.0 ps
      SS: scan out earliest output differs by +26.8 ps at scan_out[7], tolerance 10.0 ps
    FAIL lcor_top timing models against flat timing: 3 problems

The tile's late models read on both sides failed the tile's check at SS
(+13.8 ps at ``drn_data[14]`` and ``scan_out[1]``). The slower-arc fault
still adds its miss (+18.1 ps at ``res_tready``), now against models that
pass. A tile slow model with one setup value raised by 1 ps stopped the
early session::

    handoff_early.tcl: lcor_tile_slow.lib differs from the model written here, so it is not from this database

Not checked
===========

* ``make handoff-views`` was not run again, so its notes step did not see
  the early models. The notes script counts three models in the top's
  folder, and stops on the five that the folder now holds.
* The early models keep the late models' output transition tables. The
  earliest path's own output slew is not used, and is held to nothing
  beyond the arrival comparison above.
* The typical corner has no early model, as it serves power alone.
* The top's flow and sign-off read the tile's late model alone, so hold at
  the top's registers that capture tile outputs is timed with tile outputs
  up to about 10.6 ps late at FF (the tile's spread above). The flat timing
  of both netlists, which reads no model, is not affected.
* The models under the sign-off derates are reported and not judged, as
  in run handoff-1.
