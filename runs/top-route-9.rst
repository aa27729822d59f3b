.. ============================================================================
.. top-route-9.rst : the top rebuilt with folded tile views, to global routing
.. ============================================================================

==========================================================================
Run top-route-9: the top rebuilt with folded tile views, to global routing
==========================================================================

The tile's timing views now fold the tile's derates into their setup and
hold constraints (run flat-2), and the M6 obstructions at the tiles'
edges steer global routing alone, taken off before the stage writes its
database (run top-route-8). The first change alters the tile's views,
which every stage of the top reads, so the top was built again from
synthesis. This run took it to global routing, where ideas are judged;
detailed routing, the ECO, sign-off and the project's checks were not
run. Flow files of commit d234a18, unchanged since.

Commands: ``make lcor_tile-views THREADS=8 TILE_CORES=8`` and ``make
lcor_top-grt THREADS=8 TOP_CORES=8``, in the build folder of run
top-route-8, and ``scripts/tile_edge_guides.tcl`` on the new
``5_1_grt.odb``.

Tile views
==========

The tile's views were written again from its final database (run
top-route-6's tile, unchanged)::

    Derates folded into 336 constraints of 84 inputs of lcor_tile_slow.lib: setup up to +19.7 ps (rst_n), hold up to +13.1 ps (scan_in[0])
    Derates folded into 336 constraints of 84 inputs of lcor_tile_typical.lib: setup up to +15.1 ps (rst_n), hold up to +9.9 ps (scan_in[0])
    Derates folded into 336 constraints of 84 inputs of lcor_tile_fast.lib: setup up to +12.6 ps (rst_n), hold up to +8.3 ps (scan_in[0])

Top up to global routing
========================

Synthesis to the clock tree took 15 minutes and global routing 111
minutes (6,633 s; its repair of slew and wire length alone 4,888 s).
The stages' own reports, with the tiles timed by the folded views, against
run top-route-6 (the same flow without the fold and without the
obstructions) and the trial of run top-route-7, section 6 (obstructions
kept in the database):

================================  ============  ============  ============
Figure                            top-route-6   trial         top-route-9
================================  ============  ============  ============
Synthesis cells                   23,585        --            23,609
Setup after the clock tree        +12.3 ps      +12.3 ps      +11.8 ps
Hold after the clock tree         +9.9 ps       +9.9 ps       +13.4 ps
Global route overflow             0             0             0
Global route wire length          872,687 um    872,322 um    869,120 um
Setup WNS / TNS at global route   -8.0 / -25.8  -4.9 / -10.4  -3.0 / -7.5
Setup failing endpoints           6             4             3
Hold WNS at global route          +12.5 ps      +14.4 ps      +10.7 ps
Cell area                         5,457 um2     --            5,455.0 um2
M6 guides straddling a tile edge  288 of 123    151 of 97     199 of 119
================================  ============  ============  ============

The three setup misses at global routing are tile inputs::

    -3.0 ps   14 levels  tile_rst_n[0]$_DFF_P_/QN -> g_tile[15].u_tile/rst_n
    -2.7 ps   18 levels  u_collector.drn_beat[0]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[0]
    -1.8 ps   16 levels  u_collector.drn_beat[5]$_SDFF_PN0_/QN -> g_tile[12].u_tile/drn_beat[5]

The first is the path of flat timing's miss into tile 15, now timed with
the tile's derated constraint (19.7 ps more at SS) and repaired to
within 3.0 ps, where sign-off of run top-route-7 read it at +6.1 ps
against the underated view and flat timing at -15.9 ps. The stage's
check took the obstructions off::

    Global routing: M6 obstructed in the gcells at the west and east edges of 16 tiles
    Global routing: 32 M6 obstructions at the tiles' edges taken off before detailed routing

The M6 guides at the tiles' edges fell from 288 to 199, fewer than
without the obstructions but more than the trial's 151 on the same
netlist as top-route-6; this build's netlist and placement differ, so the
two counts do not compare alone. Whether the 4 router markers go is
known only after detailed routing.

Open
====

- Detailed routing, the ECO stage, the final stage, sign-off and the
  project's checks of this build (about 3.5 hours from here). The build
  folder holds its databases up to ``5_1_grt.odb``, and their stamps
  match this commit's flow files, so the next ``make`` starts at
  detailed routing.
- Setup at global routing is -3.0 ps on 3 tile inputs; the ECO stage
  repairs the routed top with a margin of 10 ps.
