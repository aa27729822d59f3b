.. ============================================================================
.. flat-1.rst : first flat timing of the top and its tiles
.. ============================================================================

==================================================
Run flat-1: flat timing on the top's clock tree
==================================================

The flat timing script (``make flat-timing``) reads the top's netlist, the
tile's netlist for each of the 16 copies, the top's SPEF and the tile's SPEF
with ``read_spef -path`` for every copy, and times both modes at SS and at
FF in OpenSTA, one session for each mode and corner, on 3 threads. The top
is not routed yet, so this run is a development run: ``make
flat-timing-dev FLAT_DEV_ODB=build/snap/4_cts.odb`` wrote the top's netlist
from the database after its clock tree and estimated the top's parasitics
from placement (clock wires on M5). The tile is the signed-off one, with the
netlist and SPEF of its sign-off run. Every figure below rests on the
estimated top parasitics and on the SRAM's typical-only view, and is an
estimate. No verdict of the run can print PASS.

Results
=======

The figures of the four sessions are given in the following table, in ps.
"Across" is the worst path through a tile pin. Insertion is the latest late
arrival at a flop's clock pin, counted from the cell behind the ``clk``
port, and skew is the spread of each flop's latency taken midway between
its early and late arrival.

========  =========  ======  ========  ======  =========  =====  =====  ====
Session   Setup WNS  Across  Hold WNS  Across  Insertion  Block  Tile   Time
                                                          skew   skew   (s)
========  =========  ======  ========  ======  =========  =====  =====  ====
func SS   -81.7      -81.7   +9.3      +9.4    518.1      121.0  26.1   314
func FF   +71.9      +71.9   -32.3     -32.3   377.4      106.2  19.2   336
shift SS  +874.6     +5353   +9.3      +9.4    518.1      121.0  26.1   320
shift FF  +906.7     +5507   -32.3     -32.3   377.4      106.2  19.2   348
========  =========  ======  ========  ======  =========  =====  =====  ====

Every driver was annotated in all four sessions (0 unannotated, 0 partly),
and every one of the 49,286 flops received the clock. The limits are the
specification's: slack of at least 0, insertion of at most 595 ps at SS,
and skew of at most 100 ps across the block and 80 ps within a tile. The
summary ended::

    FAIL func SS: setup WNS -81.7 ps at SS in func, limit 0 ps
    FAIL func SS: block skew 121.0 ps at SS in func, limit 100 ps
    FAIL func FF: hold WNS -32.3 ps at FF in func, limit 0 ps
    FAIL func FF: block skew 106.2 ps at FF in func, limit 100 ps
    FAIL shift SS: block skew 121.0 ps at SS in shift, limit 100 ps
    FAIL shift FF: hold WNS -32.3 ps at FF in shift, limit 0 ps
    FAIL shift FF: block skew 106.2 ps at FF in shift, limit 100 ps
    DEVELOPMENT RUN: the top SPEF is estimated from placement, not extracted
    FLAT TIMING FAIL: 7 faults

The worst path inside a tile had +7.6 ps of setup at SS, against +7.5 ps in
the tile's own sign-off run.

Findings
========

The strip's flops are clocked well ahead of the tiles' flops. The clock
latencies at SS in func mode are given in the following table, in ps. The
16 tiles agree to within 1 ps.

=============  ======  =====  =====  =====  =====  =========
Group          Flops   Min    Mean   Max    Skew   Late max
=============  ======  =====  =====  =====  =====  =========
block          49,286  362.0  466.3  483.0  121.0  518.1
strip          4,438   362.0  392.0  430.9  68.9   460.8
each tile      2,803   456.9  474.1  483.0  26.1   518.1
=============  ======  =====  =====  =====  =====  =========

The earliest flops are the code lookup's address and offset registers.
The strip's range is the one that ``make lcor_top-clock`` gave in
top-place-2 (362.0 to 430.9 ps), where the 16 tile clock pins were reached
at 371.8 to 372.6 ps. Behind its pin, a tile's flops lie another 84 to 111
ps out, so the strip's flops are about 80 ps early on average, the balance
that top-place-2 left open. That gap fails the block skew, and at FF it
gives 344 hold misses (TNS -5,591 ps), all from the crossbar's output
registers to the tile input registers. The cure belongs in the top's clock
tree, and the figures must be read again on the routed top.

In func mode the end of each tile scan chain reaches ``scan_out`` through
the top's buffers with 376 ps of output budget, the project's own budget
for scan ports in that mode. The path from tile 15's last drain register
to ``scan_out[7]`` misses by 81.7 ps at SS, and the one to ``scan_out[5]``
by 13.3 ps. The tile's timing view has no arc to its ``scan_out``, so these
paths are timed only here.

Port budgets in the SDCs count from the register nearest the mean clock
arrival. Flat, that mean takes in the tiles' flops and lies 74 ps later at
SS (466.3 against 392.0 ps) and 55 ps later at FF than the strip's own
mean, which the top-level sign-off uses. Port paths in this script
therefore read about that much worse on inputs and better on outputs than
in sign-off.

Failure on bad inputs
=====================

The script was made to fail on purpose in each of the following ways, and
failed each time with a non-zero exit status.

* A tile SPEF that does not exist (``FLAT_TILE_SPEF_SS`` pointing at
  ``XX.spef``): the session stopped at once with ``FAIL missing input
  build/check/tile-final/parasitics/XX.spef (FLAT_TILE_SPEF)`` and the
  summary added ``FAIL session func FF did not run`` for the three sessions
  left out.
* ``make flat-timing`` on its defaults, before the top is signed off: all
  four sessions failed on the missing ``build/check/top-final`` netlist and
  SPEFs (``FLAT TIMING FAIL: 8 faults``).
* A limit loosened with ``FLAT_LIMITS='block_skew 150'``: the session
  stopped with ``FLAT_LIMITS may only tighten block_skew from 100 ps``.
* A limit tightened with ``FLAT_LIMITS='tile_skew 20'``, in a session
  without a top SPEF: it printed ``DEVELOPMENT RUN: no top SPEF was given``,
  ``FAIL parasitics: 31093 drivers unannotated, 2336 partially`` and ``FAIL
  tile skew at most 26.1 ps ... limit 20 ps, over in`` all 16 tiles, and no
  PASS (4.2 minutes).
* The summary run on the results of three sessions only gave ``FAIL
  session shift FF did not run``, and on a result file cut before its end
  line, ``FAIL session func SS stopped before its end``.

Time and memory
===============

The whole development run took 22.2 minutes (38 minutes of user CPU time), with the
four sessions one after the other. A session took 314 to 348 s, with a
peak of 6.1 GB at SS and 6.8 GB at FF for 425,341 instances. In the func SS
session the netlists took 5 s, the 17 SPEFs 64 s, the SDC 78 s (its first
full timing update and the mean arrival), setup and hold queries 123 s (of
which 59 s went to the searches through the tile pins) and the clock
latencies 45 s. That is about 11 minutes a corner, against the two minutes
expected, because each mode has a session of its own and each session
reads all parasitics again.

Decisions and weaknesses
========================

Each mode runs in a session of its own. OpenSTA 3.1 has modes, but its
``set_scene`` fails (``invalid command name "set_scene_cmd"``), and the
SDC helper of sign-off keeps its record of reference pins across modes, so
the shift SDC's input delays were refused after the func SDC.

The top's SPEF is read before the tiles' SPEFs and only once. Read again
after the tiles' SPEFs, it left 2,336 nets that cross a tile's edge partly
annotated. Reading it again after the SDC changed no port driver's load
(checked on ``res_tdata[0]``), because the SDCs set every load ahead of
their first arrival query. An SDC that sets a load later would be timed on
stale loads here.

The sequential libraries are read from run-time copies in the session's
folder, without the condition on the clock gates' falling CLK to GCLK arc.
With the kit's libraries, 2,709 of a tile's 2,803 flops had no clock in
shift mode. Any other script of the project that times shift mode in
OpenSTA on the kit's libraries leaves most flops untimed.

Not run: the signed-off top, which does not exist yet, so no run has
printed PASS. The figures of this run were not compared with the top's own
sign-off, and hold within a tile was not compared with the tile's own
figure at FF, because the worst hold paths all cross the tile's edge.
