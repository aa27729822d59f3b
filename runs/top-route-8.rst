.. ============================================================================
.. top-route-8.rst : detailed routing with M6 obstructions at the tiles' edges
.. ============================================================================

==========================================================================
Run top-route-8: detailed routing with M6 obstructions at the tiles' edges
==========================================================================

Run top-route-7 left 4 router markers at tile 2's west edge, and traced
them to global routing, which offers M6 in the gcells that straddle a
tile's west or east edge. Commit bfa2e5d put M6 obstructions over the
channel side of those gcells (``grt_setup.tcl``), and its trial global
route (run top-route-7, section 6) had 0 overflow, setup -4.9 ps and 151
M6 guides at the tiles' edges instead of 288. This run routed that global
route in detail. It did not converge and was stopped, and the change is
taken out of the flow again.

Run
===

``make lcor_top-final THREADS=12`` on the build folder of run top-route-7,
whose stamps matched bfa2e5d up to global routing, started the route
stage from the trial's ``5_1_grt.odb`` at 14:19. The router's violations
after each pass (``5_2_route.log``)::

    16829 3324 2304 314 218 212 211 205 203 203 201 195 192 185 184 179 170
    175 173 171 162 148 119 118 116 117 117 112 112 110 110 110 110 111 109
    109 107

From the 22nd pass on the count stayed between 107 and 119, where the
route stage of run top-route-6, without the obstructions, ended with 2.
The run was stopped in the 37th pass, after 135 minutes, as not
converging. No ECO, final stage or sign-off was run on it.

Markers
=======

The router's report after the 35th pass (``5_route_drc.rpt-35.rpt``, 109
markers) gives the following classes.

==========================  ==========================  =====
Violation                   Against                     Count
==========================  ==========================  =====
Short, M6                   an obstruction              45
Metal spacing, M6           an obstruction              12
End-of-line spacing, M6     an obstruction              5
Short, M4, M5 and M6        a tile (its abstract)       34
Spacing, M4 and M5          a tile                      13
==========================  ==========================  =====

All lie within 0.5 um of a tile's west or east edge, at x = 79, 168, 179,
256 and 267 um (39, 4, 19, 23 and 24 markers). Two examples::

    violation type: Short
        srcs: obstruction:  net:net30350
        bbox = (267.3300, 80.5760) - (267.3710, 80.6080) on Layer M6
    violation type: Short
        srcs: inst:g_tile\[2\].u_tile net:net29911
        bbox = (179.2800, 84.6720) - (179.4590, 84.6960) on Layer M4

Cause
=====

The obstructions are objects of the database, so the detailed router
keeps to them as well as the global router: 62 of the markers name one.
The rest are nets pressed onto the tile's edge, where its abstract blocks
M1 to M6. The likely reading, from the markers' places and layers and not
traced net by net, is that the router still needs M6 in that band, for
horizontal M6 ends and for the vias down to the channel's last M4 and M5
tracks, and with M6 gone there it cannot resolve those nets. The
obstructions served the global router as intended (fewer M6 guides at the
edges), but the detailed router must not see them.

Change
======

``grt_setup.tcl`` and ``grt_check.tcl`` go back to their text of a9119a6,
the flow of run top-route-7, whose build gave the best routed result (4
markers, sign-off setup +6.1 ps and hold +7.1 ps). The release is made on
that flow (``runs/release-1.0.rst``). The next attempt, committed after
the release, lets the obstructions steer only the global router:
``grt_check.tcl`` takes exactly the 32 that ``grt_setup.tcl`` made off
the database before the stage writes it. On this run's ``5_1_grt.odb``
the procedure took all 32 off and left no M6 obstruction, and given one
box that the database does not hold it stopped::

    grt_check.tcl: 1 edge obstructions of grt_setup.tcl not found

That form has not been built.

Commands: ``make lcor_top-final THREADS=12`` (stopped), and a reading of
the router's report of the 35th pass.
