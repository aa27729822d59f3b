.. ============================================================================
.. index.rst : table of layout and verification runs
.. ============================================================================

====================
Cochranix-LCOR Runs
====================

Each run that decided something is listed in the following table, with
the commit that it ran on. WNS and TNS are setup figures at the SS corner
with 5% OCV and 28 ps of uncertainty, from the flow's own timer with ideal
clocks before the clock tree. "Flow" timing leaves ``scan_en`` free, as the
flow SDC does, and "func" holds it at 0. Hold is given before any hold
repair. The overflow of top-place-1 is from a global route made on the
side. A figure that was not measured is written as "--".

===================  =======  ============  ==========  ====  ======  ========  =====  ==========
Run                  Commit   Stage         WNS (ps)    TNS   Hold    Overflow  DRC    Area (um2)
===================  =======  ============  ==========  ====  ======  ========  =====  ==========
tile-synth-1         df231d6  synthesis     --          --    --      --        --     2,907
tile-place-1         df231d6  global place  +10.2 flow  0     --      --        --     2,917
                                            +59.9 func
tile-place-1         df231d6  repair        +8.9 flow   0     --      --        --     2,917
                                            +57.8 func
top-place-1          a955f11  global place  +42.3       0     -16.9   --        --     3,423
top-place-1          a955f11  detail place  +40.0       0     -18.1   6 (grt)   --     3,423
top-place-2          c8da663  detail place  +36.7       0     -14.1   0 (grt)   --     3,557
top-place-2          c8da663  clock tree    +17.9       0     +7.1    --        --     4,210
tile-route-1         e90c2d4  sign-off      +19.8       0     +10.3   --        0      3,213
tile-route-1         0a900d1  sign-off      +7.5        0     +12.5   0 (grt)   0      3,257
top-route-1          b885026  clock tree    +15.9       0     +9.8    --        --     --
top-route-1          b885026  global route  +10.8       0     +4.3    0 (grt)   --     4,396
tile-route-1         71699bd  sign-off      +7.5        0     +12.5   --        0      3,257
top-route-2          71699bd  clock tree    +21.4       0     +9.8    --        --     4,243
top-route-2          71699bd  global route  +10.1       0     +3.3    0 (grt)   --     4,396
top-route-2          71699bd  sign-off      -32.4       -103  -18.2   --        0      4,396
top-route-2          trial    ECO sign-off  -56.3       -193  -4.5    --        4,843   --
tile-route-1         5327b45  sign-off      +1.6        0     +10.8   --        0      3,242
top-route-3          e93ed50  clock tree    +8.1        0     +10.0   --        --     4,299
top-route-3          e93ed50  global route  +21.4       0     +9.4    0 (grt)   --     4,621
top-route-3          e93ed50  sign-off      -10.8       -17   +8.7    --        0      4,621
tile-route-1         d8f3de1  sign-off      +1.6        0     +10.8   --        0      3,242
top-route-4          d8f3de1  clock tree    +11.4       0     +13.7   --        --     4,512
top-route-4          c3ca4a0  clock tree    +12.3       0     +9.9    --        --     4,502
top-route-4          c3ca4a0  global route  +20.5       0     +13.5   0 (grt)   --     5,456
bench-2              d8f3de1  RTL benches   --          --    --      --        --     --
clock-window-1       e93ed50  clock check   --          --    --      --        --     --
handoff-1            e93ed50  hand-off      --          --    --      --        --     --
top-eco-1            e93ed50  ECO trial     --          --    --      --        19     --
handoff-2            e93ed50  hand-off      --          --    --      --        --     --
top-route-4          c3ca4a0  detail route  --          --    --      --        0      5,456
top-route-4          8f5d159  ECO           +13.0       0     +4.5    --        0      5,476
top-route-4          8f5d159  sign-off      +14.6       0     +3.7    --        84+15  5,476
top-eco-2            c74fa03  ECO           +0.9        0     +3.5    --        90     5,476
top-eco-2            c74fa03  sign-off      +15.4       0     +3.5    --        90+17  5,476
tile-route-1         80fb1cc  sign-off      +1.6        0     +10.8   --        0      3,242
top-route-5          80fb1cc  clock tree    +12.3       0     +9.9    --        --     4,502
top-route-5          80fb1cc  global route  -8.0        -26   +12.3   0 (grt)   --     5,457
top-route-5          80fb1cc  detail route  --          --    --      --        2      5,457
top-route-5          80fb1cc  ECO           -3.2 (1)    -3    +3.2    --        72     5,471
top-route-5          80fb1cc  sign-off      +6.4        0     +3.2    --        72+17  5,471
tile-route-1         0ee68ae  sign-off      +1.6        0     +10.8   --        0      3,242
top-route-6          0ee68ae  clock tree    +12.3       0     +9.9    --        --     4,502
top-route-6          0ee68ae  global route  -8.0        -26   +12.5   0 (grt)   --     5,457
top-route-6          0ee68ae  detail route  --          --    --      --        2      5,457
top-route-7          5be68a7  ECO           -28.0 (1)   -28   +7.1    --        9      5,483
top-route-7          5be68a7  sign-off      +6.1        0     +7.1    --        4+0    5,483
flat-2               5be68a7  flat timing   -15.9       -56   -3.7    --        --     --
top-route-8          bfa2e5d  global route  -4.9        -10   +14.4   0 (grt)   --     --
top-route-8          bfa2e5d  detail route  --          --    --      --        107    --
top-route-9          d234a18  clock tree    +11.8       0     +13.4   --        --     4,479
top-route-9          d234a18  global route  -3.0        -8    +10.7   0 (grt)   --     5,455
top-route-9          52cc7f7  detail route  --          --    --      --        0      5,455
top-route-9          52cc7f7  ECO           -12.9 (1)   -13   -0.9    --        0      --
top-route-9          52cc7f7  sign-off      +27.4       0     -0.9    --        0+0    5,508
top-route-9          715599e  hold ECO      -12.9 (1)   -13   +5.0    --        1      --
top-route-9          715599e  sign-off      +27.4       0     +5.0    --        1+0    5,509
top-route-9          715599e  flat timing   +8.1        0     +5.1    --        --     --
top-route-9          229b961  hold ECO      -12.9 (1)   -13   +5.0    --        0      --
top-route-9          229b961  sign-off      +27.4       0     +5.0    --        0+0    5,509
top-route-10         d682f7d  clock tree    +11.3       0     +10.0   --        --     --
top-route-10         d682f7d  global route  -6.8        -55   +15.1   0 (grt)   --     5,478
top-route-10         d682f7d  detail route  +18.0       0     -2.4    --        0      --
top-route-10         45f7d24  ECO           +2.7        0     +6.0    --        0      --
top-route-10         e11bdde  hold ECO      +6.8        0     +3.2    --        0      --
top-route-10         e11bdde  sign-off      +11.8       0     +3.2    --        0+0    5,485
top-route-10         e11bdde  flat timing   +8.0        0     +3.2    --        --     --
clean-1 (tile)       d822963  sign-off      +1.6        0     +10.8   --        0      3,242
clean-1              d822963  clock tree    +11.3       0     +10.0   --        --     --
clean-1              d822963  global route  -6.8        -55   +15.1   0 (grt)   --     5,478
clean-1              d822963  detail route  +18.0       0     -2.4    --        0      --
bench-3              84dd7a4  RTL benches   --          --    --      --        --     --
top-route-11         84dd7a4  clock tree    +11.0       0     +11.2   --        --     4,463
top-route-11         84dd7a4  global route  -10.8 flow  -42   +14.4   0 (grt)   --     5,423
                                            -7.5 func
top-route-11         84dd7a4  detail route  -20.1       -20   +5.8    --        1      --
top-route-11         84dd7a4  ECO           -20.7 flow  -21   +8.5    --        0      --
top-route-11         84dd7a4  hold ECO      -27.2 flow  -27   +2.2    --        0      --
top-route-11         7a4b5b0  flavour       -10.1 flow  -10   +2.2    --        0      --
top-route-11 (tile)  7a4b5b0  sign-off      +1.6        0     +10.8   --        0      3,242
top-route-11         7a4b5b0  sign-off      +15.1       0     +2.2    --        0+0    5,428
top-route-11         7a4b5b0  flat timing   +8.0        0     +2.2    --        --     --
clock-window-2       52cc7f7  clock check   --          --    --      --        --     --
clock-window-2       trial    global route  -29.3       -49   +11.1   0 (grt)   --     5,447
===================  =======  ============  ==========  ====  ======  ========  =====  ==========

The records of the runs are:

* ``tile-synth-1.rst``: first synthesis of the tile and the choice of PIXELS.
* ``tile-place-1.rst``: the tile's floorplan and placement at 941 ps.
* ``top-place-1.rst``: the top's floorplan and placement at 941 ps.
* ``top-place-2.rst``: strip fences, the top's scan chains and first clock tree.
* ``tile-route-1.rst``: the tile's clock tree, routing and first sign-off run.
* ``bench-1.rst``: the tile and top benches and their mutants.
* ``bench-2.rst``: resets of 8 edges or more, tests of the row protocol
  review and the guard time, and the mutant survivors of both levels.
* ``fourstate-1.rst``: the four-state reset run and the unknown grant.
* ``scan-1.rst``: scan shift through every chain of the tile and the top.
* ``flat-1.rst``: first flat timing of the top with its tiles (estimated).
* ``top-route-1.rst``: the top's reworked clock tree and first global route.
* ``top-route-2.rst``: the routed top, its sign-off runs, a trial ECO and
  the project's checks on the final netlists.
* ``top-route-4.rst``: the tile abstract closed at its edges, the select
  decode a stage early, global routing's parasitics from the extraction,
  clock leaf buffers at their flops, the stalls of the repair after
  global routing, the detailed route, the ECO stage in the flow and two
  sign-off runs.
* ``top-route-3.rst``: both levels rebuilt with the tile's assertion start,
  the top's new grid, clock leaves and layer assignment, and a routing ECO
  trial.
* ``clock-window-1.rst``: the tile boundary windows of the clock tree,
  derived again from the flat timing of top-route-3.
* ``handoff-1.rst``: the hand-off views of top-route-3, their checks, and
  the timing models against flat timing.
* ``top-eco-1.rst``: the ECO stage on top-route-3's routed top, the cause
  of the routing trial's 1,101 markers, and the stage's trials.
* ``handoff-2.rst``: early timing models of both levels, read with the late
  models as min and max libraries, against flat timing.
* ``top-eco-2.rst``: the router's check in the ECO stage, routing the
  marked nets again, a clock trunk trial, and the sign-off run of the
  stage on top-route-4's routed top.
* ``top-route-5.rst``: both levels built from one commit, hold asked at
  the tiles' clock pins during the repair at global routing, and the
  sign-off run and project checks of that build.
* ``top-route-6.rst``: both levels built again, the cause of the M6
  shorts at the tile edges, hold at the tiles' inputs after routing, the
  ECO's first round routed with no net held, and the landing checks' time.
* ``top-route-7.rst``: the ECO routing the whole top again, the tiles'
  clock pins at global routing and routed, the cause of the shorts left
  at the tiles' edges in global routing, sign-off, flat timing and the
  project's checks of that build.
* ``top-route-8.rst``: detailed routing with M6 obstructions at the
  tiles' edges, which did not converge, and their removal from the flow.
* ``release-1.0.rst``: release 1.0, not signed off: its commit and build,
  verdicts, targets, open items and what was not run.
* ``flat-2.rst``: the causes of the two flat timing misses of run
  top-route-7, the derates folded into the views' constraints, the model
  check judged with derates, and flat timing on sign-off's resolved
  constraints.
* ``top-route-9.rst``: the top built again with the folded tile views and
  the edge obstructions for global routing alone, routed with no marker,
  the hold ECO stage and its second round by the router's own rules,
  sign-off (SIGNOFF PASS) and the project's checks of that build.
* ``top-route-10.rst``: the tile broadcasts' registers kept one for each
  column in synthesis, the trunk ended in a channel, the clock buffers
  sized again on the routed loads in the ECO and hold ECO stages, and
  that build to SIGNOFF PASS, flat timing, the clock windows and the
  hand-off checks, all passing.
* ``clean-1.rst``: ``make signoff`` from an empty build folder on commit
  d822963: the tile to sign-off with its recorded figures, and the top
  through detailed routing with the figures of run top-route-10; the ECO
  stage and everything after it still to run.
* ``bench-3.rst``: the zone allocator's rotating priority, which never
  rotated, the lane-share test, the worst drain and the top's mutant
  survivor 107.
* ``top-route-11.rst``: the top laid out again from synthesis on the
  repaired allocator, with the tile build of run clean-1; the clock
  windows mended by the new flavour stage after the hold ECO's reroute
  moved the trunk; both levels to SIGNOFF PASS in one run with the
  project's checks and the hand-off.
* ``clock-window-2.rst``: why the strip lies early against the routed
  tiles (the H-tree's first split routed down to a channel and back), a
  later strip tried in timing alone, and a trial tree to global routing.
