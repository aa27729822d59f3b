.. ============================================================================
.. clock-window-2.rst : why the strip lies early against the routed tiles
.. ============================================================================

===================================================================
Run clock-window-2: why the strip lies early against the routed tiles
===================================================================

``make lcor_top-clock`` passes every window of the specification's
section 7 on the top's database after the clock tree and fails three of
them after routing: the strip's flops lie up to 69.2 ps before the tiles'
registers at SS against 55 ps, and the flops that launch into the first
row lie up to 75.2 ps before at FF against 34 ps (run top-route-7). This
run finds the cause on the databases of runs top-route-7 and top-route-9,
tries how far a later strip would go, and tries the H-tree's first split
in a channel up to global routing. The analysis sessions were scratch
scripts on one thread each; they are not part of the flow and were not
committed.

1 The check before and after routing
====================================

``scripts/report_top_clock.tcl`` as ``make lcor_top-clock`` runs it, on
``4_cts.odb`` of run top-route-9 (placement estimates) and on the final
database of run top-route-7 (extracted), in ps:

===========================  ==============  ==============  =====
Figure                       top-route-9     top-route-7     Limit
                             clock tree      final
===========================  ==============  ==============  =====
Latest tile clock pin, SS    334.6           377.5           380
Tile pin spread, SS          0.9             23.0            30
Tile pin spread, FF          0.8             17.9            30
Strip before, SS             -2.4            69.2            55
Strip after, SS              24.1            -13.5           40
Strip before, FF             21.9            67.4            55
Strip after, FF              31.1            -30.7           40
First row launch, FF         19.3            75.2            34
Capture after, SS            21.2            -6.5            52
Capture after, FF            -2.1            -30.1           16
===========================  ==============  ==============  =====

Routing made the tiles' clock pins about 43 ps later at SS and left the
strip where it was, so the strip's window moved early by the same amount.
On the final database of run top-route-9 (same tree, routed again, with
the ECO's hold buffers) the check fails five limits::

    FAIL slow  tile_insertion           393.7 ps, limit 380 ps
    FAIL slow  tile_spread               30.7 ps, limit 30 ps
    FAIL slow  strip_early               88.3 ps, limit 55 ps
    FAIL fast  strip_early               80.3 ps, limit 55 ps
    FAIL fast  launch_early_first_row    82.3 ps, limit 34 ps (u_collector.drn_beat[0]$_SDFF_PN0_ at g_tile[3].u_tile)

The strip's flops lie from 88.3 ps to 34.0 ps before the reference at SS
and from 80.3 ps to 41.3 ps before it at FF; every capture window passes.

2 Cause
=======

On the final database of run top-route-7 each net of the trunk and the
H-tree was timed at SS, with the tree's placement estimate (the flow's
``set_wire_rc -clock -layer M5``) and with sign-off's extracted SPEF.
Arrivals are late arrivals with the derates of the top's constraints:

==========================  ==========  ==========  ==========  ==========
Net                         Driver est  Driver ext  Wire est    Wire ext
==========================  ==========  ==========  ==========  ==========
``clk_trunk_3``             173.3       166.1       9.8         8.2
``clk_trunk_4``             211.7       198.2       16.9        56.4
``clk_tile_0``              260.3       291.9       17.2        17.4
``clk_tile_1``              259.8       293.0       17.2        21.6
``clk_strip``               161.7       150.4       18.8        13.4
==========================  ==========  ==========  ==========  ==========

The trunk and the strip's branch read faster extracted than estimated; the
one net that reads far slower is ``clk_trunk_4``, the last trunk node,
which drives the H-tree's first split (by columns). Its buffer stands at
(173.34, 180.90) um, the H-tree's centre, which is midway up the second
tile row (142.56 to 219.24 um) in the column channel, and its two loads
stand level with it in the next column channels at x = 84.78 and 261.90
um. The tiles block every layer up to M6 and M7 runs north, so there is
no track between them at that height. The router took the net down M7 to
the channel below the row, along M6 at y = 141.90 um, and up M7 on each
side: 294 um (178 um of M6, 116 um of M7) where the estimate sees a
straight 177 um. That stage alone reads 40 ps later at SS, and the
stages below it a further 2 to 14 ps each by their routing, which also
makes the tile pins' spread. The strip was balanced at the clock tree
against tile pins that were 40 ps too early.

3 A later strip
===============

On the same database, the strip's branch buffer was derated in a scratch
session so that the whole strip came 30.3 ps later at SS (timing alone,
with the flow's constraints, which leave ``scan_en`` free):

================================  ============  ============
Figure                            as routed     strip +30 ps
================================  ============  ============
Strip before, SS / FF             69.2 / 67.4   38.0 / 49.2
Strip after, SS / FF              -13.5 / -30.7  17.7 / -12.5
First row launch, FF              75.2          57.0
Capture after, SS / FF            -6.5 / -30.1  24.7 / -11.9
Setup WNS (``rst_n`` of tile 15)  -13.6         -43.9
Hold WNS                          +0.6          +8.5
================================  ============  ============

A later strip meets the strip's windows but not the first row's, and it
costs its full shift in setup on the reset fan-out into the far tiles,
which the top's own tree cannot give. The strip is therefore left where
the tree puts it, and the fix goes to the H-tree.

4 Trial: the first split along a channel
========================================

In a build folder of its own, from ``3_place.odb`` of run top-route-9,
``flow/lcor_top/clock_tree.tcl`` was changed to end the trunk in the
channel nearest the H-tree's centre (y = 136.62 um, the lower of two at
equal distance), so that the first split runs along the channel and then
north in each column channel to its node, which stays level with the
centre. Both sides keep equal wire (88.6 um along and 44.3 um north,
against 39 + 88.6 + 39 um as routed before), and the trunk is one buffer
shorter. The clock tree and global routing stages were run on 3 threads
(``make lcor_top-grt THREADS=3 TOP_CORES=3``, 127 min for global routing)::

    Clock tree: trunk ends at (173.36 136.62) for the H-tree's centre at (173.36 180.90)
    Clock tree: root at the pin, 4 trunk buffers, 30 H-tree buffers to 16 tile pins, ...

Global routing's guides of the first split's net lie from y = 136.5 to
181.0 um (the L of each leg), where those of run top-route-9 lie from
141.6 to 181.0 um on a net whose driver stands at 180.9 um (the detour
down and back). The stages' own figures, against run top-route-9:

================================  ============  ============
Figure                            top-route-9   trial
================================  ============  ============
Tile clock pins at CTS, SS        334.2 ps      338.0 ps
Tile clock pins at CTS, FF        243.7 ps      253.3 ps
Strip mean at CTS, SS             484.2 ps      485.3 ps
Setup after the clock tree        +11.8 ps      +12.8 ps
Hold after the clock tree         +13.4 ps      +13.4 ps
Global route overflow             0             0
Setup WNS / TNS at global route   -3.0 / -7.5   -29.3 / -49.0
Setup failing endpoints           3             8
Hold WNS at global route          +10.7 ps      +11.1 ps
Cell area                         5,455.0 um2   5,446.6 um2
================================  ============  ============

Global routing times the clock nets on their routes, so there the old
tree's detour already gave the tiles' registers about 40 ps of late
clock, and the strip's paths into the far tiles had that much more room.
With the detour gone, those paths miss at global routing::

    -29.3 ps  15 levels  tile_clear_column[0]$_SDFF_PN0_/QN -> g_tile[15].u_tile/ctl_clear
     -6.3 ps  16 levels  u_collector.drn_beat[1]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[1]
     -3.7 ps  12 levels  tile_rst_n[0]$_DFF_P_/QN -> g_tile[12].u_tile/rst_n

The detour was working as useful skew for the broadcasts from the strip
to the fourth row, at the cost of the windows. The trial's tree is the
one that the windows of section 7 assume, but at this clock the strip's
single launch register for each broadcast cannot reach the fourth row
without that skew. The change was therefore not taken into the flow.

5 Open
======

- The three windows stay open. Meeting them needs the broadcasts to the
  upper rows (``tile_rst_n``, ``tile_clear_column``, the drain beats) to
  reach the fourth row without late tile clocks: a register stage or a
  copy of the launch register at the upper rows (an RTL change with its
  benches, mutants and equivalence), and then the trial's tree. The
  other course that the specification allows, windows derived again from
  the flat timing of a routed build, was not taken.
- The trial was not routed; its clock latencies after routing were not
  measured.
