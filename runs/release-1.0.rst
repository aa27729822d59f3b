.. ============================================================================
.. release-1.0.rst : release 1.0 of Cochranix-LCOR, not signed off
.. ============================================================================

=============================================
Release 1.0 of Cochranix-LCOR: not signed off
=============================================

Release 1.0 is the commit tagged ``v1.0``, the commit that adds this
record. **The block is not signed off.** The tile gives SIGNOFF PASS; the
top gives SIGNOFF FAIL on one item, routing, with 4 router markers at
tile 2's west edge, after four recorded attempts at their cause (runs
top-eco-2, top-route-5, top-route-7 and top-route-8). The release is made
under the rule of the hand-off for a miss left after three recorded
attempts: it hands over the best measured design and says what is open.

Commit and build
================

The flow files of the released commit (``flow/``, ``mk/``,
``constraints/``, ``rtl/``, ``designs/``, ``Makefile``) equal those of
commit a9119a6; the commits since then changed records, documents and
``scripts/tile_edge_guides.tcl``, and the M6 obstructions of commit
bfa2e5d were taken out again (run top-route-8). The figures below come
from the build of run top-route-7: the tile and the top up to detailed
routing from the flow files of commit 0ee68ae (run top-route-6), the
top's ECO and final stages from those of commit 5be68a7. The flow's
stamps are sums of each stage's input files, so each stage of that build
is the one that ``make signoff`` builds from this commit. A ``make
signoff`` from an empty build folder on the released commit was not run:
it takes about ten hours, longer than one working session here.

Verdicts
========

=========  ==========================================================  ===========
Level      ``signoff run``                                             Run
=========  ==========================================================  ===========
lcor_tile  SIGNOFF PASS, 27 passed, recorded                           top-route-6
lcor_tile  ``--release``: SIGNOFF PASS, 28 passed                      top-route-6
lcor_top   SIGNOFF FAIL, 27 passed; drc failed on a stale pending      top-route-7
           row (since removed); routing open
lcor_top   ``--release``: SIGNOFF FAIL, 29 passed; routing failed      top-route-7
=========  ==========================================================  ===========

The top's release run ended::

    FAIL  routing      5 of 7 items passed, 781 s
    PASS  drc          3 of 3 items passed, 2741 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL lcor_top (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults

Targets
=======

The targets against their figures are given in the following table.

======================================  ==========================  ==========================================  ===========
Target                                  Limit                       Figure                                      Run
======================================  ==========================  ==========================================  ===========
Sustained burst, lanes accepting        100%                        100%                                        bench-2
Tile retire rate, two events a cycle    100%                        100%                                        bench-1
Event path, acceptance to counter       at most 10 cycles           9 cycles                                    bench-1
Drain of one frame (PIXELS = 6)         the SoC's guard time        640 cycles (review row R3-1, open)          bench-2
Tile setup at SS, hold at FF            no negative slack           +1.6 ps, +10.8 ps                           top-route-6
Tile sign-off                           SIGNOFF PASS                SIGNOFF PASS                                top-route-6
Tile die area                           at most 5,880 um2           5,879.8 um2                                 top-route-4
Top die area                            at most 138,160 um2         138,159 um2                                 top-route-3
Top setup at SS, sign-off               no negative slack           +6.1 ps                                     top-route-7
Top hold, worst corner, sign-off        no negative slack           +7.1 ps at FF                               top-route-7
Top clock slew at TT                    at most 60 ps               27.1 ps                                     top-route-7
Top IR drop                             at most 2.5% (top share)    VDD 1.56%, VSS 1.34%                        top-route-7
Block clock skew, flat                  at most 100 ps              92.9 ps at SS, 89.9 ps at FF                top-route-7
Clock insertion, flat                   at most 595 ps              566.0 ps                                    top-route-7
SLVT share                              at most 25% of cells        2.0% of 429,790                             top-route-7
Top routing and sign-off                SIGNOFF PASS                SIGNOFF FAIL: 4 router markers, open        top-route-7
Flat timing of both netlists            no negative slack           setup -15.9 ps at SS, hold -3.7 ps at FF    top-route-7
Strip clock windows (specification)     55 ps before, 34 ps first   69.2 ps, 75.2 ps, open                      top-route-7
Hand-off views and their checks         every check passes          pass (top models within 7.5 ps)             top-route-7
Full scan                               every flop on a chain       8 chains hold all 49,390 flops; pass        top-route-7
======================================  ==========================  ==========================================  ===========

Open items
==========

- Routing of the top: 4 router markers, M6 and V6 shorts of two nets at
  tile 2's west edge (signoff/pending). Attempts: the ECO's held round
  (top-route-5, 72 markers), the ECO's full routing (top-route-7, 4),
  V6 bands inside the tiles' edges (top-route-7, no effect on these),
  and M6 obstructions at the tiles' edges (top-route-8, 107 markers in
  the route stage, taken out). The next attempt lets only the global
  router see those obstructions.
- Flat timing: setup -15.9 ps at SS on reset paths into tile 15, and hold
  -3.7 ps at FF on the result stream's outputs. Both causes were found
  after the release's build (run flat-2): the timing views leave the
  derates out of their setup and hold constraints, and flat timing took
  its port reference over the tiles' registers as well. The fixes come
  after this release and need the top built again.
- The strip's clock windows of the specification (``make
  lcor_top-clock``, 3 limits).
- Review row R3-1: the drain of 640 cycles at PIXELS = 6 against the
  requirements' figure of about 400 cycles for 4 macro-pixels; the SoC
  must leave a guard time of at least 640 cycles.

Not run
=======

- ``make signoff`` from an empty build folder on the released commit.
- The hand-off views of this commit: ``make handoff`` ran on the same
  build for run top-route-7 and every check passed; its timing models
  leave the derates out of their setup and hold constraints (run flat-2),
  which the check of that build did not judge.
