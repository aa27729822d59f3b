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
flow SDC does, and "func" holds it at 0. Hold, overflow and DRC are
not measured before the clock tree and routing, which is written as "--".

===================  =======  ============  ==========  ======  ====  ========  ===  ===========
Run                  Commit   Stage         WNS (ps)    TNS     Hold  Overflow  DRC  Area (um2)
===================  =======  ============  ==========  ======  ====  ========  ===  ===========
tile-synth-1         df231d6  synthesis     --          --      --    --        --   2,907
tile-place-1         df231d6  global place  +10.2 flow  0       --    --        --   2,917
                                            +59.9 func
tile-place-1         df231d6  repair        +8.9 flow   0       --    --        --   2,917
                                            +57.8 func
===================  =======  ============  ==========  ======  ====  ========  ===  ===========

The records of the runs are:

* :doc:`tile-synth-1`: first synthesis of the tile and the choice of PIXELS.
* :doc:`tile-place-1`: the tile's floorplan and placement at 941 ps.
* :doc:`bench-1`: the tile and top benches and their mutants.
