.. ============================================================================
.. top-route-4.rst : third routed top, abstract, select decode and parasitics
.. ============================================================================

=====================================================================
Run top-route-4: third routed top with the closed tile edges
=====================================================================

The changes of commits d8f3de1, 2216907 and c3ca4a0 answer the misses of
run top-route-3, each at its cause as given below. The tile was not
rebuilt. Its stages' inputs changed only where the abstract procedures
moved out of ``flow/lib/checks.tcl``, which no stage before the views
calls, so its input stamps were written again by hand and only its views
were made again (three sessions, one corner each). The tile's whole
sign-off run on this build, with ``--record`` and the specification's new
outline goal, gave SIGNOFF PASS with 27 passed (setup +1.6 ps, hold +10.8
ps, IR 0.34%, as in run top-route-3).

The top was built from synthesis twice: on d8f3de1 up to global routing,
where the repair stalled (section 5), and on c3ca4a0, whose RTL differs
only in the form of the select decode. The build of c3ca4a0 was routed in
detail (section 6), and its ECO and final stages were run four times as
the ECO stage was brought into the flow (sections 7, 8 and 10), the last
on commit 8f5d159. Its sign-off run, recorded in ``runs/signoff.csv``,
gave SIGNOFF FAIL with 26 checks passed: setup, hold, slew, clock slew
and lvs pass, and 84 router-rule markers and 15 drc errors from the ECO's
rerouting remain, with the project's clock window check failing as given
in section 9.

1 Shorts at the tile edges
==========================

Run top-route-3 ended with 13 router shorts on M6 at x = 91.8 um. The tile
column starts at 90.72 um, and ``write_abstract_lef -bloat_occupied_layers``
blocks only the occupied box of each layer, 1.08 to 75.6 um in x and 0 to
75.623 um in y. The west, east and north strips of every tile were
therefore free on M1 to M6, 1.08 um wide, beside the tile's M6 supply
straps, which start at 1.08 um. Nets from the buffers in the channel used
them to reach M7 over the tile and dropped their M6 vias onto the straps.

The abstract of each level now blocks every routing layer up to its top
layer over the whole die (``obstruct_die`` in ``flow/lib/abstract.tcl``),
so no edge of any tile offers a track below M7. The tile's signal pins
all lie on the south edge on M5 and stay under the obstruction, as they
did before, since the old obstruction also started at y = 0.
``check_abstract`` now requires the die, not the core, to be covered; on
a copy of the new abstract with the old M6 obstruction it reported "no
obstruction over the die on M6" and failed.

2 Setup at the crossbar's bus gates
===================================

The two setup misses of run top-route-3 (-10.8 ps at SS) ran from
``g_lookup[3].u_lookup.window_valid`` through the match decode of zone and
port to the enable of a crossbar bus gate. Each lookup's valid, zone and
port fanned out to the decode of all 32 bus gates along the strip, and a
gate's enable is checked against the early clock at the gate. The lookup
now registers ``window_select``, the zone and port decoded from its read
register, so each bus gate is enabled through a 4-input OR from one flop
of each lane. It adds 104 flops (4,542 against 4,438). The top bench
passed on the change (``make bench-top``, 14 of 14).

3 Global-route parasitics
=========================

The global routes of run top-route-3 (its ``5_1_grt.odb``) were estimated
again with the platform's layer values and written as a SPEF
(``scripts/rc_correlation.tcl``), and ``scripts/rc_correlation.py``
compared them net by net with sign-off's SS extraction of that run's
routed top (``make lcor_top-rc`` repeats it). The ratios of extracted to
estimated totals are given in the following table, with the quartiles of
the ratios of single nets.

=======================  =====  ============  ==================  ============  ==================
Nets, estimated C        Nets   C ext / est   C quartiles         R ext / est   R quartiles
=======================  =====  ============  ==================  ============  ==================
3 fF or more             9,825  1.102         0.93 / 1.09 / 1.23  0.908         0.86 / 0.94 / 0.98
10 fF or more            5,821  1.120         0.97 / 1.15 / 1.27  0.912         0.90 / 0.95 / 0.98
30 fF or more            121    1.093         1.00 / 1.11 / 1.21  0.947         0.93 / 0.96 / 0.99
Clock nets, 10 fF        47     1.009         0.87 / 0.99 / 1.09  0.922         0.90 / 0.92 / 0.95
=======================  =====  ============  ==================  ============  ==================

The capacitance of the nets of 10 fF or more has a long tail: the 95th
percentile of the ratio is 1.50 and the 99th 1.64, with 1.83 at most.
The net into ``_22664_/A``, a crossbar output, reads 27.6 fF estimated
and 42.9 fF extracted, and its slew went from 206 ps at global routing to
380.5 ps at sign-off. Global routing's layer values are now the
platform's with the capacitance scaled by 1.12 and the resistance by 0.91
(``flow/lcor_top/layer_rc.tcl``, sourced before global routing). With
them the same global routes read a setup WNS of -8.4 ps at SS, against
-10.8 ps at sign-off and +21.4 ps with the platform's values.

4 Clock leaves
==============

The six strip sinks over 60 ps of clock slew at TT in run top-route-3
were flops of lookup 3's window register. Their leaf buffer (a BUFx16f
below the window's clock gate) stood at x = 179 um, 60 to 95 um east of
its seven flops, because leaves were cut only by the span of their loads
(35 um here, under the limit of 40 um). ``clock_repair.tcl`` now also
moves each leaf buffer to the centre of its flops when it stands more
than 10 um from it, and cuts leaves wider than 30 um. In the build of
d8f3de1, 41 leaves were cut (51 copies) and 66 leaf buffers were moved,
and in that of c3ca4a0, 44 leaves (52 copies) and 66 buffers.

5 Global routing
================

Global routing was started four times, each from the clock tree database
of this run. The tries are given in the following table.

===  ===========================================  ========  ===========================================
Try  Settings                                     Overflow  Outcome
===  ===========================================  ========  ===========================================
1    slew and capacitance margins 35%             0         repair stopped after 30 min at 10,000 of
                                                            34,600 nets (90 nets buffered)
2    margins 25% and 20%                          0         repair stopped after 52 min in the same
                                                            block of 1,000 nets
3    drain buses buffered first, M7 held at 25%   9 (M6)    GRT-0116 after 30 extra iterations
4    as 3, M7 held at 10%                         0         repair stopped after 20 min in the same
                                                            block of 1,000 nets
5    as 4, repair without wire-length cuts, on    0         finished after 1 h 28 min: setup +20.5
     the RTL of c3ca4a0                                     ps, hold +13.5 ps, no slew miss
===  ===========================================  ========  ===========================================

Tries 1 and 2 stalled on the tiles' drain outputs. A side session on this
run's clock tree database, with the scaled values, read 136 ps of slew at
the pin of ``g_tile[6].u_tile/drn_data[17]`` into 20 fF and 159 ps at its
sink with the placement estimate, and 226 ps and 364 ps with the global
routes (32.9 fF of wire). The repair at global routing buffers such a net
and routes it again at once, and a stack of the running repair showed the
global router rebuilding its whole grid for every buffer. In top-route-3,
with the platform's values, the same repair took 877 s for 1,450 buffers.

Try 3 first buffered, with the placement estimate and no routing, every
net whose slew exceeded 120 ps less 10% or whose wire exceeded 60 um
(3,329 slew and 4,289 length misses, 9,014 buffers in 5,027 nets, 1,227
cells resized, 34 s). Global routing then left 9 overflows on M6 at the
east edge of tile 0: with the tile closed on M1 to M6, two nets that
crossed the tile on M7 had no horizontal layer until the channel. Try 4
holds back a tenth of M7 instead of a quarter. It routed with 0 overflow
after the router took the double-width rule off one H-tree net
(``clk_tile_1_0_1``, GRT-0273), with 873,735 um of wire against 835,900 um
in try 1, but its repair again stalled in the same block of nets.

A side session on the same tree, with the buffering of try 3 and a short
global route, found only 6 nets over the repair's target of 240 ps, and
``repair_design -max_wire_length 1000`` buffered them in 11 s. The flow's
repair passes no wire length, so the resizer applies its own default, and
the stacks of tries 1, 2 and 4 showed it adding buffers along wires
(``repairNetWire``) and routing again for each. Its warning RSZ-0065 names
172 um as the length below which a cut adds delay with the scaled values;
the default itself was not read. Try 5 replaces the flow's repair
procedure with one that passes 1,000 um (``grt_setup.tcl``), and was run
on the RTL of c3ca4a0 from synthesis. Its clock tree read setup +12.3 ps
and hold +9.9 ps, global routing again reached 0 overflow after taking the
rule off the same H-tree net (896 s), and the repair went through 39,000
of the 43,700 nets in 8 minutes with 259 buffers. It then spent more than
15 minutes on the next 1,000 nets, where a stack showed the global router
collecting the nets near congestion (``getCongestionNets``) for every
buffer it added. The channels lost the tiles' edge strips, and the
congestion that the router had to clear at their crossings (143 gcells
over capacity after 15 extra iterations in try 4, near x = 78 and 267 um)
leaves many nets near every buffer there. The repair ended after 3,841 s
with 1,037 buffers in 606 nets and 33 cells resized. Timing repair then
fixed 219 setup endpoints (119 cells resized, 71 of them by threshold
voltage) and 305 hold endpoints. The stage's figures are given in the
following table against those of run top-route-3.

==============================  ==================  ==================
Figure                          top-route-3         top-route-4, try 5
==============================  ==================  ==================
Setup WNS after the tree        +8.1 ps             +12.3 ps
Hold WNS after the tree         +10.0 ps            +9.9 ps
Global route overflow           0                   0
Setup WNS, global route         +21.4 ps            +20.5 ps
Hold WNS, global route          +9.4 ps             +13.5 ps
Slew and capacitance misses     --                  0 and 0 (SS)
Cells, global route             33,120              43,218
Cell area, global route         4,621 um2           5,456 um2
Global route stage              27 min              88 min
==============================  ==================  ==================

The slew and capacitance counts were read in a session of their own on
the stage's database with the scaled values at SS. The worst setup path is
now ``strip_rst_n`` to the enable of a collector entry gate; no crossbar
bus gate is among the ten worst. The cell area is 835 um2 and 10,098
cells above that of run top-route-3, most of it in the 9,101 buffers added
before global routing.

6 Detailed routing
==================

Detailed routing of try 5 ran from the global route database of commit
c3ca4a0 on 12 threads and ended with no router marker after 36 passes in
56 min 29 s (peak 23.3 GB), with 791,133 um of wire and 493,188 vias. Its
first pass left 16,438 markers, against 20,156 in run top-route-3, and the
passes went 16,438, 3,064, 2,240, 154, 56 and 2. The last marker, a short
on M3, stood through 29 passes and was cleared in the last. No marker lay
on M6 at any tile edge in any pass, where run top-route-3 kept its 13
shorts to the end. The first pass is given by layer as follows::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1307     43    337      5    362     40    185     59    591     16    203
    eolKeepOut           0   3969      0    571      0    692      0    132      0    106      0     15
    Detailed routing: 0 router markers, 44946 routed nets

7 ECO stage
===========

The ECO stage now runs in the flow between routing and the final report
(``make lcor_top-eco``, which ``make signoff`` reaches through the final
stage). With its own extraction it read the routed top as follows::

    ECO before setup   15.4 ps on 0 endpoints, TNS 0.0 ps, hold  -17.8 ps on 75, 10 slew and 0 capacitance misses

The hold misses run from the crossbar's ``valid_q`` flops, and from the
tiles' reset flops, into the tiles' update pins at FF, where the tile's
clock pin is reached 12.5 ps after the launching flop. Global routing had
read hold +13.5 ps, so routing moved the clock arrivals of the tile pins
against those of the strip. The repair inserted 23 buffers on 65 nets for
slew and 196 hold buffers, and touched 219 cells and 434 nets.

The stage was run three times before it finished, each time stopping after
the router's round without writing a database:

===  ===============================================  ====================================
Try  Stage as run                                     Outcome
===  ===============================================  ====================================
1    one session, held nets given back after the      signal 11 after the router's last
     router                                           pass, session hung
2    router and give-back in separate sessions        the same, before the database was
                                                      written
3    pin access of every instance cleared before      round 1: 0 markers in 6 passes;
     the router                                       the next session found the held
                                                      nets without wires (43,952 of them)
===  ===============================================  ====================================

A session on a copy of the routed database, with every net held except
one and the router limited to two passes, repeated the crash in 25 s. Its
stack ended in ``dbITerm::setAccessPoint`` under
``io::Writer::updateDbAccessPoints``: the router writes back the access
points of every pin, and those of the first route were still in the
database. ``pin_access_reset`` (``flow/lcor_top/eco_lib.tcl``) now clears
every instance's pin access before the router runs, so that it works all
of it out again, and the same session then ended cleanly. The router also
writes back the wires of every net, and it dropped the wires of the held
nets (special nets keep only their special wiring). A held net's wire is
now detached from it while the router runs and attached again, by its id,
in the next session, which stops if a wire is lost, if the router gave a
held net wires of its own, or if the wire count changed. Try 3's database
was the bad input that showed the last check fail (43,952 nets).

Each routing round is a session of its own: ``eco.tcl`` repairs, legalises
and routes round 1, and ``eco_round.tcl`` gives the held nets back and
either finishes (fill, extraction and the figures after the repair) or, on
markers left, frees the nets at them and routes again, for at most two
more rounds.

8 First sign-off run
====================

The sign-off run on the database of try 3 of the ECO stage (``signoff run
signoff/lcor_top.toml -j 11``, 27 min, not recorded) closed every miss of
run top-route-3 but one, and found a new class::

    PASS  slack        setup +13.3 ps at SS, hold met at SS, TT and FF
    PASS  clocks       clock slew met (the pending row had nothing left to match)
    FAIL  electrical   slew/func/SS: 3 pins over; worst wire26323/A 0.3227 ns (at most 0.32)
    FAIL  routing      rules/Corner_Spacing/M3: 3160 ...
    FAIL  drc          rule/V1.M2.EN.2: 30581 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  lvs          gds/wires: 7 wires, vias or pins of the database are missing from the GDS
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The M6 shorts at the tile edges are gone from the router's markers, the
routing check and lvs, and setup, hold and clock slew pass, so the rows of
``signoff/pending`` for them were removed. The new markers spread over
the whole strip. Their cause is in the ECO stage: it extracted the routed
database in its own session before the repair, and ``extract_parasitics``
drops the router's patches from every wire it reads, so the ECO wrote the
held wiring without them. Detailed routing's own database still has them.
The stage now extracts in a session of its own that writes no database
(``eco_extract.tcl``), and its last session writes 5_eco.odb ahead of its
own extraction.

The three slew misses lie on long strip nets that the ECO left unchanged
(a BUFx3 driving 38.2 fF, 127.8 ps at its output and 322.7 ps at the far
end). ``repair_design`` judges a net by its own estimate and passed over
them. The stage now makes the driver of each net that still misses, where
it is a buffer, two sizes stronger before the nets are routed again.

9 Clock windows after routing
=============================

``make lcor_top-clock`` on the final database fails six of its limits,
where it passed every one on the clock tree database (estimated wires).
The tiles' clock pins spread over 37.5 ps at SS (limit 30), against 0.9 ps
after the tree, and the latest tile pin is reached at 389.5 ps (limit 380).
The tree's wires are laid out as planned, every trunk and branch on M6 and
M7 without detour (88 um a branch), but their extracted capacitance is
not. Branches of the same length read 10.2 fF (``clk_tile_1_1``) and
21.4 fF (``clk_tile_1_0``), and the four tiles below ``clk_tile_1_0`` come
35 ps after those below ``clk_tile_0_1``. The south branches run over the
channels to the strip, which global routing filled more densely once M7
was held back by 10% instead of 25% (section 5), so the difference is
coupling to signal wires beside and below the trunk. The trunk's root net
(``clk_trunk_4``, 294 um, one BUFx16f) also reaches the two halves' buffers
at 157 and 178 ps of slew. The strip flops lie up to 72.4 ps before their
window at SS (limit 55), and at FF 283 of the 304 flops that launch into
the first tile row lie up to 78.7 ps before their tile (limit 34). Sign-off's
own clock checks pass. A fix belongs in the tree: tracks kept free beside
the trunk and branches on M6 and M7 (or a wider spacing rule), and a
buffer halfway along the root net. It needs the top built again from the
clock tree, which did not fit in this run.

10 Second sign-off run
=====================

With both changes the ECO stage (its fourth try, build of this commit)
sized the three drivers (two BUFx2 to BUFx4f, one BUFx3 to BUFx6f),
touched 222 cells and 440 nets, freed 793 held nets over their pins, and
routed them in one round of 9 minutes to no marker::

    ECO before setup   15.4 ps on 0 endpoints, TNS 0.0 ps, hold  -17.8 ps on 75, 10 slew and 0 capacitance misses
    ECO after  setup   13.0 ps on 0 endpoints, TNS 0.0 ps, hold    4.5 ps on 0, 0 slew and 0 capacitance misses

The sign-off run on that database, with ``--record``, is given by check in
the following table against the first run and run top-route-3.

===========  ===============================  ==========================  ==========================
Check        top-route-3                      top-route-4, first run      top-route-4, second run
===========  ===============================  ==========================  ==========================
slack        setup -10.8 ps, 2 endpoints      pass (setup +13.3 ps)       pass
electrical   53 slew misses, worst 380.5 ps   3 slew misses, 322.7 ps     pass
clocks       clock slew 61.4 ps at TT         pass                        pass
lvs          1 short at a tile edge           7 wires missing from GDS    pass
routing      13 M6 shorts at a tile edge      about 5,600 markers         84 markers
drc          pass                             about 33,600 errors         15 errors
===========  ===============================  ==========================  ==========================

The 84 markers of the routing check are corner spacing (31), end-of-line
keep-out (42) and end-of-line spacing (10) on M2 to M5, and one metal
spacing, all in the strip. Only 5 of them touch a net that the repair
changed. The rest lie between nets that the stage freed and routed again
and the held wiring beside them. The router takes the held wiring as
fixed special shapes, and it does not hold routed nets to the corner and
end-of-line rules against those shapes, so its round ended with no marker
of its own. The fix belongs in the stage: after each round the router's
checker is run on the nets that were routed, with the held nets given
back as ordinary nets, and the nets at its markers go into the next round.
That was not done in this run.

11 Flat timing and the project's checks
=======================================

The project's checks were run on the final database of the second
sign-off run. Their results are given in the following table.

=======================  ======  ==============================================================
Check                    Result  Figures
=======================  ======  ==============================================================
``make cells``           PASS    429,693 cells in the block, 2.0% SLVT (limit 25%)
``make fourstate``       PASS    RTL, four-state reset run
``make scan``            PASS    49,390 flops on 8 chains, load, capture and unload
``make lcor_top-clock``  FAIL    six limits, section 9
``make flat-timing``     FAIL    func SS: setup -7.2 ps (1 endpoint), block skew 103.3 ps;
                                 func FF: hold -2.1 ps (18 endpoints, TNS -11.8 ps)
=======================  ======  ==============================================================

Flat timing reads the tiles' netlists and sign-off SPEF in place of their
timing models. Its setup miss and all 18 hold misses lie on paths between
the top and a tile, where sign-off at the top reads the tile's models and
passed (setup +14.6 ps, hold +3.7 ps). Two causes add up there. The tiles
below ``clk_tile_1_0`` are clocked up to 35 ps late (section 9), which
also takes the block skew at SS to 103.3 ps against 100. The top's flow
and sign-off read the tile's late model at FF alone, whose outputs change
up to about 10 ps later than the tile's earliest paths (run handoff-2),
so the flow's hold repair at the top stops short of what flat timing
needs. The shift-mode sessions of flat timing were still running when
this record was written. ``make lcor_tile-check``, ``make lcor_tile-clock``
and ``make handoff`` were not run on this build, as the tile is unchanged
since run top-route-3.

12 Open items
============

The slow drain outputs have a cause in the tile: each of its 64
``drn_data`` outputs is driven by the flow's port buffer, a BUFx2
(``output100`` and the like in the tile's final netlist), and the top has
1,024 such nets running to the collector. The tile's constraints load
every output with 5 fF (``set_load 5 [all_outputs]``), while each drain
output drives 20 to 33 fF of wire at the top, so the tile's repair has no
reason to size the port buffer up. A load taken from the top's wire on the
drain outputs would give them a stronger buffer and take most of these
nets out of the top's repair, at the cost of a tile build and a top build
from synthesis. Beyond that, either the congestion at the channel crossings
is relieved (a smaller adjustment on M2 to M6 in the channels, or the
strip's buses kept off the crossings), or the slew repair moves to the ECO
stage on the routed database, where it needs no global routes.

