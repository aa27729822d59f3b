.. ============================================================================
.. specification.rst : correlator design, floorplan and clocking
.. ============================================================================

=====================================
Cochranix-LCOR Specification
=====================================

1 Design
========

Cochranix-LCOR is the flash correlator of a SPAD lidar receiver. The
addressable VCSEL array lights one sensor row at a time in 16 zones, and each
zone sends its own cyclic code of 1,024 chips at 1 ns per chip. The block
correlates every photon event against the code of its zone and keeps a
histogram of 32 lags for each macro-pixel. At the end of a row the histograms
and their peaks are sent out on a 64-bit AXI4-Stream.

The front-end delivers up to four events a cycle on four 32-bit valid/ready
lanes. An event carries a zone, a macro-pixel and a 10-bit chip index. The
same lanes carry the configuration packets that load the code tables, the
range gate of each zone and the exposure control, and the markers that start
and end each sensor row.

The block has two levels. The tile (``lcor_tile``) owns the macro-pixels of
one zone. It is hardened once and placed 16 times from one GDS. The top
(``lcor_top``) contains the control strip, the 16 tiles and eight SRAM
macros. One clock, ``clk``, runs the block at 1.0625 GHz (941 ps) at the SS
corner, in the modes ``func`` and ``shift``. The kit is ASAP7.

A tile retires two events in every cycle, including back-to-back events on
one macro-pixel. Each of the four lanes therefore accepts a word in every
cycle while a burst spreads evenly over two or more zones. A burst on a
single zone is retired at two events a cycle, so its lanes run at half rate
once their FIFOs are full.

The tile synthesizes to 24,118 cells (run tile-synth-1), against an
estimate of about 26,000. A quick synthesis of the top with the tiles as
black boxes gives 16,298 cells for the top's own logic, against about
19,000. That count is an estimate until the flow's synthesis of the top is
recorded. The block then holds about 402,000 cells.

1.1 Parameters
--------------

The parameters are given in the following table. They are defined in the
package ``lcor_pkg``, and the top never overrides a tile parameter.

===============  =====  ===================================================
Parameter        Value  Meaning
===============  =====  ===================================================
LANES            4      event lanes
ZONES            16     zones, one tile each
PIXELS           6      macro-pixels per tile, 3 to 6 allowed
LAGS             32     lags per macro-pixel
COUNT_BITS       12     signed saturating counter, -2048 to +2047
CODE_CHIPS       1024   chips per zone code
GATE_BITS        10     range gate per zone, in chips
FIFO_DEPTH       8      words per lane FIFO, first estimate
ROW_NUMBER_BITS  8      row number carried by a row end
===============  =====  ===================================================

The sizes in the following table are derived from the parameters, with the
values for PIXELS = 6.

===================  =====  ===============================================
Size                 Value  Derivation
===================  =====  ===============================================
ROW_BEATS            6      384-bit counter row in 64-bit beats
PEAK_BEATS           3      ceil(PIXELS / 2), two macro-pixels a beat
TILE_BEATS           39     6 x PIXELS + PEAK_BEATS
FRAME_BEATS          624    16 x TILE_BEATS
Counter flops        2,304  PIXELS x LAGS x COUNT_BITS per tile
TILE_UPDATE_LATENCY  3      cycles from an update at the tile pins
TILE_DRAIN_LATENCY   3      cycles from a drain request at the tile pins
===================  =====  ===============================================

PIXELS moves the size of the design most. The event rate does not depend
on it, and the row resolution follows it. It was set after the first
synthesis of the tile in the flow (run tile-synth-1), which gave the cell
counts in the following table. PIXELS = 6 comes nearest to the estimate of
26,000 cells within the allowed 3 to 6.

======  ======
PIXELS  Cells
======  ======
3       13,610
4       17,234
5       18,997
6       24,118
======  ======

With PIXELS = 6 a frame is 50% longer than with PIXELS = 4, and the guard
time that the SoC leaves between rows for the drain grows with it (section
4.2).

2 Units
=======

2.1 Top
-------

The top's units are listed in the following table. All of them are placed
in the control strip.

========================  ======  ============================================
Unit                      Copies  Job
========================  ======  ============================================
``lcor_lane_fifo``        4       FIFO_DEPTH words of one lane, with a
                                  registered ``lane_ready`` that falls early
                                  enough to take the words already in flight
``lcor_packet_decoder``   1       packet state of each lane, gate table
                                  (16 x 10 bits), expose enable, code-write
                                  path to all SRAMs, row state, row barriers
                                  and tile clear
``lcor_code_lookup``      4       SRAM address and enable registers, two
                                  ``lcor_code_sram``, window cut
``lcor_crossbar``         1       16 per-zone allocators and 32 output buses
                                  (16 tiles x 2 update ports)
``lcor_drain_collector``  1       drain sequencer, beat requests with credits,
                                  a capture register per tile column, output
                                  buffer of 7 beats
========================  ======  ============================================

Every SRAM, clock gate and synchronizer is reached through a wrapper.
``lcor_code_sram`` wraps the kit macro ``fakeram7_128x64`` (eight in all),
``lcor_clock_gate`` wraps one ICG cell and ``lcor_reset_sync`` holds the
two-flop reset synchronizer.

Each lane keeps its own copy of the 16 codes in two SRAMs, one for the even
and one for the odd code words. A zone has eight words of each parity, so an
SRAM holds 16 x 8 = 128 words of 64 bits. A window of 32 chips spans two
adjacent words, one of each parity, so both SRAMs together deliver it in one
read. The addressing and the window cut are given in the Cochranix-LCOR
Interface, section 3 (Code window).

2.2 Tile
--------

The tile's units are listed in the following table.

====================  ======  ===============================================
Unit                  Copies  Job
====================  ======  ===============================================
``lcor_tile_input``   1       registers of every input, next to the pins
``lcor_accumulate``   2       one per update port, +1 per lag for a code
                              one and -1 for a zero, merged with the other
                              port when both target one macro-pixel
``lcor_lag_bank``     1       PIXELS rows of 32 x 12-bit counters, two
                              update ports, one drain read port, one clock
                              gate per row
``lcor_peak_finder``  1       largest count and its lag per macro-pixel
``lcor_tile_drain``   1       beat select and drain output registers
====================  ======  ===============================================

Each update port of the lag bank is 384 bits wide. The bank's two update
reads and its drain read are packed against the adders, so the bank is
placed in lag slices (section 6.1).

3 Event pipeline
================

The event path is given in the following table. Cycle 0 is the cycle in
which ``lane_valid`` and ``lane_ready`` are both high.

=====  ================  ===================================================
Cycle  Unit              Work
=====  ================  ===================================================
0      lane FIFO         word written into the FIFO
1      decoder,          head decoded, zone allocator grants at most two
       allocator         lanes a zone by rotating priority, gate read, SRAM
                         address and enable registered beside the macros
2      code lookup       SRAM read
3      code lookup       128 bits of SRAM data registered with offset, pixel
                         and port
4      code lookup       32-bit window cut and registered
5      crossbar          each of the 32 output buses selects its granted
                         lane, registered at the north edge of the strip
                         under its tile column
6      tile input        bus crosses up to four tile rows on M7, registered
                         at the tile pins
7      tile accumulate   events of both ports on one macro-pixel merged
                         into one update of 0 or +-2 per lag, deltas
                         registered
8      lag bank          row read, add, saturate and write in one cycle
=====  ================  ===================================================

The counters are written at the clock edge that ends cycle 8, 9 cycles
after the cycle of acceptance, within the limit of 10. An assertion in
``lcor_top`` holds the top part of the path to 7 cycles, and the tile's own
assertions hold its 3. At the tile pins the update is in cycle 6 and the
counters hold the new value from cycle 9, which is the tile's update
latency of three cycles (Cochranix-LCOR Interface, section 8).

The SRAM address and enable have a register stage of their own, placed
beside the macros. Without it the gate lookup, the 10-bit subtract and the
write select reached the SRAM pin at 779 ps before any wire was added.

An event at a lane head is allocated when the block is in its row state, no
code write takes the SRAM slot and its zone's allocator grants it. An event
is accepted and discarded at allocation while the expose enable is 0, and
when its pixel is PIXELS or more. The gate is read and the SRAM address is
formed in the allocation stage, so configuration and events on one lane take
effect in their lane order.

The whole read-modify-write of a counter row fits in cycle 8, so an event on
the same macro-pixel can follow in every cycle without forwarding. Nothing
after the allocator stalls, and a tile therefore takes two events in every
cycle.

The write of a complete code-write packet is registered twice. No event is
allocated in the cycle after its third word is taken, in which the lookups
register the write address, and the eight SRAMs are written one cycle
later. One write is made a cycle. When several lanes hold a complete
packet, the write rotates among them and a waiting lane keeps its last word
at its head. A code-write word that breaks the sequence is dropped and
abandons the lane's partial packet.

4 Rows and drain
================

4.1 Row protocol
----------------

The block counts one sensor row at a time. Every lane sends a row start,
the row's events and a row end that carries the row number. The decoder
holds row starts until all four lanes have one, so no event of a row is
allocated before the configuration sent ahead of it on every lane has been
applied. It holds row ends until all four lanes have one with the same row
number, waits until every allocated event has been written into its tile,
and then starts the drain. Configuration is sent between a row end and the
next row start, so it applies to every event of the next row.

After a reset, or when the row numbers of the four lanes differ, the block
is in a sync state. Events are discarded there until the four lanes deliver
row ends with one row number, and counting restarts with the next row
start. The states, the handling of every word at a lane head and the outcome
of every collision are given in the Cochranix-LCOR Interface, sections 4.1
(Row protocol) and 5 (Ordering and collisions).

4.2 Drain
---------

The collector drains the zones in order, zone 0 first. A zone's part of the
frame is 6 x PIXELS row beats, macro-pixel 0 first, followed by
ceil(PIXELS / 2) peak beats. The beat layout is given in the Cochranix-LCOR
Interface, section 4.2 (Frame format). The peak finder works on each row as
its beats are read, and the tile holds the peaks until its peak beats are
requested.

The frame length for each allowed PIXELS is given in the following table.

======  ==============  ============
PIXELS  Beats per zone  Frame beats
======  ==============  ============
3       18 + 2 = 20     320
4       24 + 2 = 26     416
5       30 + 3 = 33     528
6       36 + 3 = 39     624
======  ==============  ============

The drain time is counted from the cycle in which the last of the four row
ends is accepted at its lane to the last beat of the frame, with
``res_tready`` held high. With nothing ahead of the row ends, the drain
starts in the next cycle and its last beat leaves 631 cycles after the last
row end (top bench, run bench-3): 624 beats and the round trip of 6 cycles from a request to the
beat. A frame of 624 beats needs at least 624 cycles on the 64-bit result
stream, so the drain cannot be made much shorter.

Up to 7 words of each lane can wait in its FIFO ahead of its row end, and
the drain starts only when those words have been handled and 4 cycles
have passed since the last event was allocated, a flush that keeps the
drain's first reads behind that event on its way to the tile. The
slowest words are events for one zone, of which the four lanes retire two
a cycle, and the third word of a code-write packet, which takes the write
slot and stops event allocation in the next cycle. A packet whose first two words
also wait ahead of the row end costs three words for one write cycle, so
the worst case is one packet's third word and six events for one zone on
every lane. The parts of that drain are given in the following table.

================================  ======  ==========================================
Part                              Cycles  Source
================================  ======  ==========================================
Four code writes                  4       one write slot a cycle
24 events for one zone            12      two events a cycle for the zone
Flush after the last allocation   4       the decoder's flush count
Drain                             630     624 beats and the round trip of 6 cycles
Total                             650
================================  ======  ==========================================

The worst drain is therefore 650 cycles, and the top bench measures
exactly that input (run test=zone_share,drain_backlog, task drain_backlog,
run bench-3).
At PIXELS = 6 the SoC must leave a guard time of at least 650 cycles
between the last row end of a row and the first event of the next row.
With the next row's events offered on every lane at full rate from 650
cycles after that row end, ``lane_ready`` stays high and no word is
refused (same run). The guard time of about 400 cycles in the requirements
belongs to the planned 4 macro-pixels, whose frame of 416 beats drains in
about 430 cycles. The drain follows the row resolution, which grows with
PIXELS. Each cycle in which ``res_tready`` is low during the drain
lengthens it by up to one cycle.

The next row's configuration and row start can be sent inside the guard
time. They wait in the lane FIFOs behind the held row ends and are applied
when the drain ends. No word sent inside the guard time is lost, but a lane
whose FIFO of 8 words is full lowers ``lane_ready`` until the drain ends, so
events sent too early wait at the port. When the front-end sends events
through the whole drain, as the run test=workload does, ``lane_ready`` is
low for 634 cycles (run bench-3). This is finding R3-1 of the
Cochranix-LCOR Design Review.

The tiles' beats are merged in one capture register for each tile column.
The collector's output buffer holds 7 beats, which covers the round trip of
6 cycles from a request to the beat's transfer on the stream. A beat is
requested only when the buffer can take every beat already in flight, so
``res_tready`` may fall in any cycle without loss. A returned beat is
accepted only when the collector's own request tag expects it, because
after a short reset the tiles, which leave reset later, can still return a
beat requested before it. When the last beat has been read from the tiles,
``ctl_clear`` clears every
tile, the four row ends are taken and the block enters the idle state to
wait for the next row starts.

A clear and an update that reach a tile in the same cycle leave the counter
at 0. To keep the next row's first events, the clear passes no more
register stages on its way to the tile pins than an event passes from
allocation to the tile pins. Row starts are taken at the earliest in the
cycle after the clear is sent, so the first event of the next row always
reaches its tile after the clear. The clear at
the end of the sync state follows the same rule.

5 Reset, clocking and test
==========================

5.1 Reset
---------

Both edges of ``rst_n`` pass a two-flop synchronizer in
``lcor_reset_sync``. Every flop has a synchronous reset, because no ASAP7
scan flop has an asynchronous one, and ``rst_n`` must therefore be held low
for at least 8 rising clock edges (Cochranix-LCOR Interface, section 6).
The reset tree is a timed pipeline. The ``lane_ready`` and result-stream
registers enter reset from the synchronizer output, one cycle ahead of the
strip, and leave it together with the strip, no earlier than the logic
behind them. The tiles leave reset two cycles after the strip, through a
reset register for each tile column and the tile's pin register. The
clear and the drain's beat index also pass a register for each tile
column. The four registers of each are equal, and synthesis keeps them
apart (``flow/lcor_top/synth_keep.tcl``), so that each drives the four
tiles of its column alone; ``scripts/check_broadcasts.py`` counts them in
the gate netlist.

Reset clears the lane FIFOs, the packet state, the gate table, the expose
enable, the collector and every counter, and opens every clock gate. The
block leaves reset in the sync state. Reset does not clear the SRAMs, so
the code tables must be loaded after power-up. The block has one clock
domain. A reset of the block alone loses the row in progress and every row
up to the first row end that all four lanes deliver after it, and the host
must then send the enable, the gates and its later code writes again
(Cochranix-LCOR Interface, sections 4.1 and 6.1).

5.2 Clocking
------------

The two modes are given in the following table.

=====  =========================  ===========  ============================
Mode   Period                     ``scan_en``  Clock gates
=====  =========================  ===========  ============================
func   941 ps (1.0625 GHz) at SS  0            enabled by the logic
shift  10 ns (100 MHz)            1            open
=====  =========================  ===========  ============================

A tile has 19 clock gates: one for each counter row, the two code pin
registers, the two accumulate step registers, the drain beat register, the
peak stage, the running peak and the held peaks. The strip has 105, on the
SRAM output, window and crossbar registers, the FIFO entries and heads, the
collector's store and output registers, the gate-table entries, and the
decoder's packet and write registers. Each is an ``lcor_clock_gate``, opens
in reset and takes ``scan_en`` as its test enable.

5.3 Test
--------

The block has full scan. Each tile has two chains, and the top has eight
chains that pass its own flops and the 32 tile chains, four tile chains in
each. With 2,803 flops a tile at synthesis (run tile-synth-1), a top chain
holds about 5,600 tile flops and an eighth of the top's own. By this
estimate a load takes about 60 us at 10 ns a shift.

``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at the
tile pins, and ``scan_en`` is a buffered net. A registered scan enable would
leave the tiles shifting for one cycle after the top has captured.

6 Floorplan
===========

6.1 Tile
--------

The tile's outline is derived in the following table from its first
synthesis (run tile-synth-1).

======================================  ============
Quantity                                Value
======================================  ============
Cell area at synthesis                  2,907 um2
Scan flops in place of plain flops      204 um2
Cell area with scan                     3,111 um2
Core at 56% utilization                 5,555 um2
Core side on the row and site grid      74.52 um
Die side, with 1.08 um at each side     76.68 um
======================================  ============

The tile's utilization is 56% at the floorplan and 53% after placement
(run tile-place-1), because timing-driven placement removed buffers that
synthesis had inserted. The top's outline follows from the die side.

The lag bank is placed in lag slices, each holding one lag's counters, read
multiplexers and adders. Only the code bits, the pixel selects and the drain
and peak trees cross the slices. Every signal pin is on the south edge, with
``clk`` at its centre, and the input and drain output registers are placed
along it. The tile has 152 pins on a 76.68 um edge, or about 0.5 um a pin. The
tile routes on M1 to M6, and its M6 straps are its power pins.

6.2 Top
-------

The top's outline is derived in the following table, with a tile side of
76.68 um. The tile pitch is rounded down to a multiple of the site and of
the M5 track pitch across (0.432 um), and of the row and of the M4 track
pitch up (2.16 um), so that every tile's pins lie on the top's routing
tracks. Both channels are then 11.88 um, and the die is 346.68 um x
398.52 um.

========================================  ==================
Dimension                                 Value
========================================  ==================
Tiles across, 4 x 76.68 um                306.72 um
Channels across, 3 x 11.88 um             35.64 um
Width with 2.16 um at each side           346.68 um
Strip, 148 rows                           39.96 um
Channel between strip and first row       11.88 um
Tiles up, 4 x 76.68 um                    306.72 um
Channels up, 3 x 11.88 um                 35.64 um
Height with 2.16 um south and north       398.52 um
Area                                      0.138 mm2
========================================  ==================

The strip runs along the whole south edge and follows the data flow from
west to east. The lane registers, FIFOs, decoder and allocator sit beside
the southwest pins. The four lanes' SRAM pairs follow along the south edge,
with their pins facing the lookup logic, and then the crossbar. Each SRAM is
16.72 um x 21.6 um in the kit's abstract, so the eight take about 134 um of
the strip's width and 21.6 um of its 40 um height. All their signal pins are
on one side edge on M4.

All tiles are placed R0 with their pins facing the strip. The crossbar's
output registers sit on the strip's north edge under their tile columns,
and the collector sits at the east end beside the ``res_`` pins. The buses
of a column run north on M7 over the tiles below their target and drop to
its pins in the channel under it. Over the first tile row a column carries
the wires of the three tiles above, about 450 wires on about 1,200 M7 tracks
(76.68 um at a 0.064 um pitch), or 38% before the M7 power straps.

The pin edges are given in the following table.

=====  ======================================================================
Edge   Pins
=====  ======================================================================
south  ``clk``, ``lane_valid``, ``lane_data`` and ``lane_ready``, from the
       southwest corner
south  ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``
east   ``res_tvalid``, ``res_tready``, ``res_tdata`` and ``res_tlast``, beside
       the collector
=====  ======================================================================

The south edge carries 155 pins. The east edge carries 67 within the
strip's 40 um of height, about 0.6 um a pin.

The tiles route on M1 to M6. The top's signals use M1 to M7, and M8 and M9
carry power only. Rows in the 12 um channels are too short for the flow's
own tap insertion, so the channel taps are placed by the floorplan script.

7 Clock tree
============

The clock enters at the southwest corner. A trunk on M6 and M7, with a
double-width rule, runs north to the channel nearest the centre of the
tile array, and a four-level H-tree in the channels ends at the 16 tile
clock pins. Its first split runs along that channel and then north or
south in the column channels to its two nodes, level with the centre, so
that no branch of the tree crosses a tile, where the tiles block every
layer up to M6 and M7 runs north alone. Buffers sit only in the channels. The strip's flops hang on the trunk and are delayed to the
tiles' arrival.

The insertion budget at SS is given in the following table, against the
cap of 595 ps from the ``clk`` pin to every flop.

==============================  ======
Part                            Budget
==============================  ======
``clk`` pin to tile clock pin   380 ps
Tile clock pin to tile flop     190 ps
Margin                          25 ps
Total                           595 ps
==============================  ======

The tile's tree is closed first. The top's target is then 595 ps less the
tile's measured latency.

The trunk and the H-tree are built by the flow's own script, from BUFx16f
buffers in SLVT with a BUFx12f leaf buffer under each tile, and their inner
nets are routed at double width and spacing. The strip hangs on the trunk
where it turns north at the strip's centre. Its branches are built by the
tree builder, one below each clock gate and one for the ungated flops. Each
SRAM gets its own clock buffer beside its clock pin, driven from the leaf
net nearest to it. The strip's tree is then balanced by BUFx2 pads, put as
high in the tree as the latest leaf below allows, so that neighbouring
flops share most of their clock path and the derates cost hold little. The
whole strip is delayed last, at its branch buffer, towards the tile pins'
arrival plus the tile's own register latency (137.5 ps at SS, the midpoint
of the routed tile's 124.4 to 150.5 ps).

The tree is balanced on estimated wires, and routing loads its legs
unequally: those toward the strip and in the east half run in the busier
channels and carry up to twice the load of their mirrors. The ECO stage
on the routed top therefore sizes the clock buffers again on the
extracted loads, ahead of its timing repair: the 30 buffers of the H-tree
and the strip's branch buffer, one at a time, each within its Vt flavour
and in its place, to keep every window of this section and section 7.1
furthest inside its limit, while no tile clock pin comes later than its
latest before.

The scan chains are stitched by location at global placement, before the
tree exists. After the tree, each chain's strip flops are reordered so
that the flops on one clock leaf follow each other, because a shift path
between two leaves carries the derates of both clock paths into its hold
check.

Skew is taken between the midpoints of each flop's early and late arrival,
so the 5% derates are left out of it. They act on the paths, and every
slack in this section already carries them. The windows of the clock tree
count from a reference at each corner, which is the centre of the 16 tile
clock pins' range plus the midpoint of the tile's own register latency in
its timing view (137.7 ps at SS and 95.4 ps at FF for the tile of run
top-route-3). The skew budget is given in the following table, against 100
ps across the block and 80 ps within a tile.

===============================================  ======
Part                                             Budget
===============================================  ======
Tile's own skew                                  50 ps
Spread of the 16 tile clock pins                 30 ps
Strip flops after the tiles' latest register     0 ps
Strip flops before the tiles' earliest register  15 ps
Margin                                           5 ps
Block total                                      100 ps
===============================================  ======

A tile is held to 50 ps of its own skew, well inside its limit of 80 ps.
Two tiles that each used the full 80 ps could differ by 80 ps plus the
spread of their clock pins, which would leave nothing for the strip. The
tiles' registers lie within (50 + 30) / 2 = 40 ps of the reference, so
every strip flop must lie between 55 ps before and 40 ps after it.

7.1 Tile boundary windows
-------------------------

A strip flop that launches into a tile or captures from one is also held
to a window around that tile's own clock pin plus the same midpoint. Its
offset is its latency less that reference, and is positive when the flop
is later. The room of a path is the offset at which its slack would reach
0 with all else unchanged. It is the slack plus the offset for setup into
a tile and for hold out of a tile, where a later flop costs slack, and the
slack less the offset for hold into a tile and for setup out of a tile.
The worst room of each class in the flat timing of the routed top (run
clock-window-1, on the netlists and parasitics of run top-route-3) is
given in the following table, in ps, with the slack and offset of the path
that sets it.

===================  =====  ======  ========  ======  ===========
Paths                Check  Corner  Slack     Offset  Room
===================  =====  ======  ========  ======  ===========
strip to tile        setup  SS      +66.8     +9.1    75.9 late
strip to tile        hold   SS      +80.5     -6.5    87.0 early
tile to strip        setup  SS      over 200  --      over 180
tile to strip        hold   SS      +70.0     -12.1   57.9 late
strip to first row   hold   FF      +7.6      -32.2   39.8 early
strip to upper rows  hold   FF      +42.7     -33.0   75.7 early
tile to strip        hold   FF      +58.8     -37.5   21.3 late
===================  =====  ======  ========  ======  ===========

Every path across the tile boundary has more than 200 ps of setup slack at
FF. The worst setup path into a tile runs from ``tile_rst_n`` to a drain
register of tile 12 in the fourth row. The worst hold path into a tile runs
from a crossbar output register of zone 3 to its tile in the first row,
beside the strip, whose buses are the shortest. The worst hold path out of
a tile runs from a drain register of tile 3 to the collector.

Each window keeps 5 ps of slack in hand on the worst path of its class, on
top of the uncertainty that the slacks already carry. A boundary flop
inside the strip's window lies at most 15 ps (half the tile pins' spread)
further from its own tile's reference, so at most 70 ps early or 55 ps
late, and that window serves every class with at least 75 ps of room early
or 60 ps late. The three classes below those figures get windows of their
own, the room less 5 ps and rounded down. The paths found from one tile
to another are the joins of the scan chains, and the worst of them keeps
+124.3 ps of hold at FF, so the spread of the tile pins is set by the skew
budget alone.

The windows are given in the following table. ``make lcor_top-clock``
checks each of them on the top's database at both corners.

====================================================  ======  ======
Figure                                                SS      FF
====================================================  ======  ======
Latest tile clock pin                                 380 ps  --
Spread of the tile clock pins                         30 ps   30 ps
Strip flops, before the reference                     55 ps   55 ps
Strip flops, after the reference                      40 ps   40 ps
Flops launching into the first row, before its own    --      34 ps
Flops capturing from a tile, after its own            52 ps   16 ps
====================================================  ======  ======

A window is a bound for a whole class, set by its worst path. A flop whose
own path is longer can lie further out and still meet its hold, which the
flat timing shows for that path.

8 Power
=======

A tile's grid uses M1 and M2 rails and M5 and M6 straps, and the M6 straps
are its power pins. The top adds M7 straps over the whole die and a mesh on
M8 and M9, fed at points on M9 where the SoC's grid lands. The SRAMs'
supply pins are M4 stripes across each macro. Each SRAM gets M5 straps at
a 1.08 um pitch and M6 straps at 2.7 um over it, and the top's M7 and M8
straps lie at 5.4 um and 10.8 um, twice as dense as the tile rows alone
would need, because the SRAM row draws most of the strip's current. The
SRAMs' grid keeps no halo on their north edge, so the row above them keeps
its rail vias.

The top's grid is given in the following table.

=====  =======  =======  ==============================
Layer  Width    Pitch    Where
=====  =======  =======  ==============================
M1     0.018    0.54     rails
M2     0.018    0.54     rails
M5     0.12     5.4      strip and channels
M5     0.12     1.08     over each SRAM
M6     0.288    5.4      strip and channels
M6     0.288    2.7      over each SRAM
M7     0.544    5.4      whole die
M8     1.6      10.8     whole die
M9     1.6      21.6     whole die
=====  =======  =======  ==============================

Widths and pitches are in um, and a pitch is that of one rail.

The static drop limit of 3% per rail is shared out as given in the
following table, because the drops of the two levels add.

=====  =========  ===================================================
Level  Drop       Basis
=====  =========  ===================================================
Tile   0.5%       fed over all its M6 straps
Top    2.5%       M9 feed points, 3 mW for each of the eight SRAMs
Total  3.0%       per rail
=====  =========  ===================================================

The eight SRAMs are assumed to draw 24 mW together. The drop analysis adds
these 3 mW to each SRAM's own Liberty power, so it counts about 6 mW an
SRAM, which leaves margin. The strip over the SRAM row is the densest part
of the block, at about 2 W/mm2 (an estimate), so the feed points must
include points over it.

The SoC's grid lands on the block in pads, each over 12.8 um of one M9
strap. The pad centres that the drop analysis assumes are given in the
following table. The SoC's grid must land on them.

=====  ============================================  ================================
Rail   Pad centre x (um)                             Pad centre y (um)
=====  ============================================  ================================
VDD    10.36 to 312.76 in steps of 43.2 (8 straps)   12.96 to 358.56 in steps of 43.2
VSS    28.76 to 331.16 in steps of 43.2 (8 straps)   12.96 to 358.56 in steps of 43.2
=====  ============================================  ================================

Each pad lies on an M9 strap of its rail, every other strap, so there are
72 pads a rail, and the pads of the two rails alternate along each row. The
first row, at 12.96 um, lies over the SRAMs. The analysis models a pad as
five points 3.2 um apart along its strap.

9 Timing budgets
================

The top's port budgets are set by the customer's requirements and counted
from the mean clock arrival at the top's own registers, the strip's; the
tiles and SRAMs are macros at the top and their registers do not count.
Flat timing of both netlists counts from the same register that sign-off
takes as nearest that mean. They are given in the following table with the
time left inside the block after the 28 ps setup uncertainty.

=====  =======  ==========  ===============================================
Mode   Outside  Inside      Ports
=====  =======  ==========  ===============================================
func   376 ps   537 ps      ``lane_valid``, ``lane_data``
func   423 ps   490 ps      ``lane_ready``
func   470 ps   443 ps      ``res_tvalid``, ``res_tdata``, ``res_tlast``
func   470 ps   443 ps      ``res_tready``
shift  4.0 ns   about 6 ns  ``scan_in``, ``scan_out``
=====  =======  ==========  ===============================================

The minimum outside delay is 0 for every port. Each port is timed with a
``BUFx2_ASAP7_75t_L`` driver and a 5 fF load.

Tile ports have 60% of the period outside the tile and 40% inside it, in
both directions. A tile path between a pin and its register then has about
350 ps (376 ps less the uncertainty). Outside, about 560 ps covers the
strip register's clock-to-output and the wire from the strip to the tile.
The longest such wire reaches the fourth tile row, whose pins are
12 + 3 x (76.68 + 12) = 278 um north of the strip, or about 310 um with the run
along the channel. The tiles are hard blocks, so repeaters on these buses
can only be placed in the strip and the channels.

Flat timing across both levels, with the tiles' own parasitics, is checked
by the project's flat-timing script.

The kit gives the SRAM only a typical timing view (0.7 V, 25 C). Its paths
are therefore timed with a 10% derate at every corner, and their slack is an
estimate.

10 Targets
==========

The targets are given in the following table. The measured results are
recorded with the runs.

=====================  ===========================================  ========================
Target                 Value                                        Checked by
=====================  ===========================================  ========================
Core clock             941 ps (1.0625 GHz) at SS, 0.63 V, 100 C,    sign-off timing
                       hold also at FF
Shift clock            10 ns (100 MHz)                              sign-off timing
Uncertainty            28 ps setup, 8 ps hold                       sign-off timing
Lane inputs            376 ps outside                               sign-off timing
Lane ready             423 ps outside                               sign-off timing
Result outputs         470 ps outside                               sign-off timing
Result ready           470 ps outside                               sign-off timing
Tile ports             60% outside, 40% inside                      flat-timing script
Clock insertion        at most 595 ps from ``clk`` to every flop    flat-timing script
                       at SS (380 + 190 + 25 ps)
Clock skew             at most 100 ps in the block, 80 ps in a      flat-timing script,
                       tile (tile held to 50 ps, tile pins 30 ps,   ``make lcor_top-clock``
                       strip windows of section 7)
Vt mix                 SLVT at most 25% of cells, LVT free          project check
Tile utilization       56% in a square outline                      floorplan check
Channels               at most 12 um                                floorplan check
Pins                   lanes, readies and ``clk`` south from the    floorplan check
                       southwest corner, result stream east
Layers                 tile M1 to M6, top M1 to M7, power M8        floorplan check
                       and M9
IR drop                3% per rail, 0.5% tile and 2.5% top,         sign-off ir
                       3 mW per SRAM
Test                   full scan, two chains per tile and eight     scan shift simulation
                       at the top, clock gates in every tile
Event path             at most 10 cycles from lane acceptance to    assertions in ``lcor_top``
                       counter write                                and ``lcor_tile``, top
                                                                    bench
Sustained burst        every lane accepts in every cycle, target    top bench, run
                       tiles retire two events a cycle (100%)       test=workload
Tile retire rate       two events a cycle, same macro-pixel         tile bench, run
                       included (100%)                              test=workload
Zone sharing           three or four lanes on one zone each take    top bench, run
                       at least a quarter of the cycles, and the    test=zone_share,
                       zone retires two events a cycle              drain_backlog
Drain                  624 beats within the SoC's guard time        top bench, runs
                       between rows (PIXELS = 6, section 4.2)       test=zone_share,
                                                                    drain_backlog and
                                                                    test=drain_stall
=====================  ===========================================  ========================

The tile's utilization is 56% at the floorplan and 53% after placement
(run tile-place-1). The worst drain sets the guard time between rows
(section 4.2).
