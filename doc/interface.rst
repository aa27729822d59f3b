.. ============================================================================
.. interface.rst : ports, packets, results and ordering rules
.. ============================================================================

=====================================
Cochranix-LCOR Interface
=====================================

1 Block ports
=============

The block has one clock, ``clk``, and one reset input, ``rst_n``. Every
output is driven from a register. The block's ports are listed in the
following table.

=============  =====  =====  =====  ==============================================
Port           Dir    Width  Edge   Description
=============  =====  =====  =====  ==============================================
clk            in     1      south  core clock, at the southwest corner
rst_n          in     1      south  asynchronous reset, active low
lane_valid     in     4      south  word valid, one bit per lane
lane_data      in     128    south  lane words, lane L in bits 32L+31:32L
lane_ready     out    4      south  lane can take a word, registered
res_tvalid     out    1      east   result beat valid
res_tready     in     1      east   result beat taken
res_tdata      out    64     east   result beat
res_tlast      out    1      east   last beat of a frame
scan_en        in     1      south  scan shift enable and clock-gate test enable
scan_in        in     8      south  scan chain inputs
scan_out       out    8      south  scan chain outputs
=============  =====  =====  =====  ==============================================

A word is transferred on lane L in a cycle in which ``lane_valid[L]`` and
``lane_ready[L]`` are both high. A result beat is transferred in a cycle in
which ``res_tvalid`` and ``res_tready`` are both high. An offered beat
(``res_tvalid`` with its ``res_tdata`` and ``res_tlast``) is held until it
is taken, except at a reset of the block, which withdraws it (section 6.1).
``lane_ready`` can fall in any cycle, and a lane may lower ``lane_valid``
without a transfer.

2 Lane words
============

Every lane word is 32 bits. Bits 31:30 give its type, as shown in the
following table. Bits that the tables below do not name are reserved: they
are ignored on input.

====  ================  ===================================================
Type  Word              Use
====  ================  ===================================================
00    event             one photon event for a macro-pixel
01    range gate        sets one zone's range gate
10    code write        one of the three words of a code-write packet
11    exposure control  expose enable, row end or row start
====  ================  ===================================================

2.1 Event
---------

The fields of an event word are given in the following table.

=======  ======  ===================================================
Bits     Field   Description
=======  ======  ===================================================
31:30    type    00
29:26    zone    zone, 0 to 15, which selects the tile
25:23    pixel   macro-pixel within the zone, 0 to PIXELS - 1
9:0      chip    chip index of the photon, 0 to 1023
=======  ======  ===================================================

An event whose pixel is PIXELS or more is accepted and discarded.

2.2 Range gate
--------------

The fields of a range-gate word are given in the following table. The gate
of every zone is 0 after reset.

=======  ======  ===================================================
Bits     Field   Description
=======  ======  ===================================================
31:30    type    01
29:26    zone    zone whose gate is written
9:0      gate    range gate in chips
=======  ======  ===================================================

2.3 Code write
--------------

A code-write packet writes one 64-bit word of one zone's 1,024-chip code. It
is three words on one lane, each of type 10, with a sequence number in bits
29:28, as given in the following table.

========  =======  ======  ==========================================
Sequence  Bits     Field   Description
========  =======  ======  ==========================================
0         27:24    zone    zone of the code word
0         23:20    word    code word index, 0 to 15
0         19:0     data    code bits 19:0
1         27:0     data    code bits 47:20
2         15:0     data    code bits 63:48
========  =======  ======  ==========================================

The decoder writes the code word only after it has taken the words with
sequence numbers 0, 1 and 2 in that order on one lane. A word that breaks
the order (and every word with sequence number 3) is dropped and abandons
the lane's partial packet, and a word with sequence number 0 always starts
a new packet. Words of other types between the words of a packet, and a
row end with its drain, leave the packet alone. A partial packet is
therefore never written, and a reset in the middle of a packet cannot shift
the lane's later words.

Chip i of a zone's code is bit i[5:0] of code word i[9:6]. The code tables
are not cleared by reset and must be loaded after power-up.

2.4 Exposure control
--------------------

An exposure-control word carries one of the operations in the following
table, selected by bits 29:28.

=====  ===========  =======  ===============================================
Op     Operation    Bits     Field
=====  ===========  =======  ===============================================
00     enable       0        expose enable, 1 to count events
01     row end      7:0      row number, modulo 256
10     row start    --       none
11     reserved     --       the word is taken and ignored
=====  ===========  =======  ===============================================

The row number advances by one, modulo 256, from each row to the next on
every lane. The expose enable is 0 after reset. While it is 0, events are accepted and
discarded at allocation.

3 Code window
=============

For an event at chip c in zone z, whose range gate is g, the code window
bit for lag L (0 to 31) is

    W[L] = code_z[(c - g - L) mod 1024]

Lag L of the event's macro-pixel is incremented when W[L] is 1 and
decremented when it is 0. Each counter is a 12-bit two's-complement value
that saturates at +2047 and -2048.

Each lane keeps its own copy of the 16 codes in two 128 x 64 SRAMs. Code word
w of zone z is held at address {z, w[3:1]} of the even SRAM when w is even
and of the odd SRAM when w is odd. The window starts at
s = (c - g - 31) mod 1024 and covers word w = s[9:6] and word w + 1, which
wraps from 15 to 0 within the zone. The odd SRAM is read at {z, w[3:1]} and
the even SRAM at {z, (w + 1)[3:1]}. The 32 chips from offset s[5:0] of
{word w + 1, word w} are taken with their order reversed, so that bit L of
the window is chip s + 31 - L, which is W[L].

4 Rows and frames
=================

4.1 Row protocol
----------------

A sensor row is sent on every lane as a row start, the row's events, and a
row end carrying the row number. Configuration for the next row (code
writes, range gates and the expose enable) is sent after the row end and
before the next row start. The block runs in one of the four states in the
following table.

=========  =================================================================
State      Meaning
=========  =================================================================
sync       after reset or a row-number mismatch, until the lanes agree
idle       between rows, waiting for a row start on every lane
row        events are correlated
drain      the frame of the finished row is sent
=========  =================================================================

The word at the head of each lane's FIFO is handled as given in the
following table. "Held" means that the word stays at the head until the
condition in the notes below is met. Every other word is taken in the cycle
in which it reaches the head, except where allocation or the code-write slot
(section 5) makes it wait.

=============  ==========  ==========  =============  =========
Head word      sync        idle        row            drain
=============  ==========  ==========  =============  =========
event          discarded   discarded   allocated      --
range gate     applied     applied     applied        --
code write     applied     applied     applied        --
enable         applied     applied     applied        --
row start      discarded   held        discarded      --
row end        held        held, sync  held           held
reserved       discarded   discarded   discarded      --
=============  ==========  ==========  =============  =========

In drain, every head holds a row end, so no other word can be at a head.
The rules behind the held words are these:

* idle: when all four lanes hold a row start, the four are taken in one
  cycle and the block enters row. A row end at a head in idle means that
  the lanes are out of step: the row end is held, the block enters sync,
  and the sync rule applies to it.
* row: when all four lanes hold a row end with the same row number, the
  block waits until every event already allocated has been written into its
  tile, and then enters drain.
* sync: when all four lanes hold a row end with the same row number, the
  block waits until every event already allocated has been written into
  its tile. The four are then taken, every tile is cleared, and the block
  enters idle. No frame is sent. An event allocated just before a mismatch
  is therefore cleared with the rest of its row.
* A row end is behind when another lane's held row end is ahead of it by 1
  to 127 rows, modulo 256. In row and in sync, when all four lanes hold a
  row end and the numbers differ, every row end that is behind is taken and
  dropped (all four, where none is behind), and the block enters sync. The
  counts of the row in progress are then lost.
* drain: when the collector has read the last beat of the frame from the
  tiles, every tile is cleared, the four row ends are taken and the block
  enters idle. The frame's last beats can still be in the output buffer.

Events behind a held word wait in their FIFO, and ``lane_ready`` falls when
the FIFO is full. Because configuration between a row end and the next row
start is taken before the next row begins, it applies to every event of the
next row. Within a row, the order of configuration and events is kept
within a lane. Between lanes, an event allocated in a later cycle than the
one in which a configuration word is taken at its head uses the new value,
and one allocated in that cycle or earlier the old value. Between a row
end and the next row start the order between lanes is free as well. When
two lanes write one zone's range gate, or the expose enable, there in
different cycles, either value can remain. The host therefore writes each
gate and the enable on one lane only between two row starts.

After a reset of the block alone, the block starts in sync and discards
events. It loses the row in progress and every later row up to and
including the first row whose row end all four lanes deliver after the
reset, and it counts again from the next row start. A frame that was being
sent is cut (section 6.1), so its row is lost as well. Row ends that were
held at the heads when the reset came are lost with the FIFOs. For example,
when lanes 0 to 2 hold the row end of row 40 and lane 3 still sends events
of row 40, the lanes then deliver the row ends 41, 41, 41 and 40. The row
end 40 on lane 3 is behind and is dropped, the block leaves sync at the row
ends 41, and the first row counted is row 42. What the host must send again
after such a reset is given in section 6.1.

4.2 Frame format
----------------

A frame holds the 16 zones in order, zone 0 first. A zone's part is
6 x PIXELS row beats and then ceil(PIXELS / 2) peak beats, 39 beats for
PIXELS = 6, so a frame has 624 beats. ``res_tlast`` is high on the last beat
of the frame only. The row beats of macro-pixel p are beats 6p to 6p + 5 of
the zone's part. Row beat b of a macro-pixel holds bits 64b + 63 to 64b of
its 384-bit row, in which lag L is the two's-complement value in bits
12L + 11 to 12L.

Peak beat j holds macro-pixel 2j in bits 31:0 and macro-pixel 2j + 1 in bits
63:32, each in the fields of the following table. The half of a
macro-pixel that does not exist (PIXELS odd) is zero.

=======  ===========  ====================================================
Bits     Field        Description
=======  ===========  ====================================================
4:0      peak lag     lag of the largest count, the lowest lag on a tie
27:16    peak value   that count, two's complement
=======  ===========  ====================================================

The other bits of a peak beat are zero.

5 Ordering and collisions
=========================

Where requests meet on one address or resource, the outcome is given in the
following table.

============================================  ==============================================
Case                                          Outcome
============================================  ==============================================
Two events of one cycle on one macro-pixel    both counted: each lag moves by +2, 0 or -2,
                                              with saturation
Events on one macro-pixel in every cycle      every event counted, with no stall
More than two lanes' events for one zone      two are allocated, by a rotating priority per
                                              zone; the others wait at their heads
Code write and event reads of one zone        the write takes every lane's SRAM slot in the
                                              cycle after its third word is taken, in which
                                              no event is allocated; events allocated before
                                              it read the old word, events allocated after
                                              it the new one
Complete code writes on several lanes         one write a cycle, rotating among the lanes;
                                              a lane that waits keeps its third word at
                                              its head
Writes of one code word from several lanes    made one after the other in rotation order;
                                              which value remains is free, so the host
                                              sends each code word on one lane only
Range gates for one zone taken at the heads   the highest-numbered lane's gate is written
in one cycle
Expose enables taken at the heads in one      the highest-numbered lane's value is written
cycle
Configuration and events in one row           order kept within a lane; between lanes an
                                              event allocated after the cycle in which the
                                              word is taken uses the new value
Configuration behind a row end                applies to every event of the next row
Row ends of all four lanes                    drain after every allocated event is written
Row-number mismatch with events allocated     sync is left only after every allocated event
                                              is written, so the clear at its exit removes
                                              them
Range gates for one zone, or expose enables,  either value remains; the host writes each
on two lanes between rows in different        gate and the enable on one lane only
cycles
``res_tready`` low during a drain             the frame pauses; no beat is lost or repeated
Reset of the block in mid-traffic             words already accepted are lost; the block
                                              starts in sync (section 4.1)
Reset in the middle of a code-write packet    the partial packet is dropped by the sequence
                                              rule; the code tables keep their contents
Reset during a drain                          the frame ends without ``res_tlast``, and the
                                              SoC drops it (section 6.1)
Reset with beats waiting behind a low         the offered beat is withdrawn and the frame
``res_tready``, in a drain or after it        ends without ``res_tlast``
============================================  ==============================================

6 Reset
=======

``rst_n`` is taken through a two-flop synchronizer on both edges. It must
stay low for at least 8 rising edges of a running ``clk``, because every
flop has a synchronous reset. The strip
leaves reset first and the tiles two cycles later. ``lane_ready`` and
``res_tvalid`` are low in every cycle in which the logic behind them is in
reset, so no word or beat is transferred then. A word offered in the first
cycle in which ``lane_ready`` is high again is accepted and handled. Reset
clears the lane FIFOs, the packet state, the range gates, the expose
enable, the drain collector and every counter, and opens every clock gate.
It does not clear the code tables.

6.1 Reset of the block alone
----------------------------

A reset of the block alone, while the front-end and the SoC's receiver keep
running, loses every word in the lane FIFOs and the rows given in section
4.1. The code tables keep every code word whose write was made before the
reset. A code-write packet whose words were still in a FIFO, or only partly
taken, is lost. Every code-write packet sent ahead of the row end of a row
whose frame was received whole was written before that frame ended.

After the reset, the gates of every zone and the expose enable are 0, so
every event is discarded and every frame is zero. Before the row start from
which it wants counts, the host must send again:

* the expose enable,
* the range gate of every zone,
* every code-write packet that it sent after the row end of the last row
  whose frame it received whole before the reset.

This configuration is sent like any other, once ``lane_ready`` is high
again: in the sync state, or after the row ends that end it and before the
row start.

On the result stream, ``res_tvalid`` is low from the fourth rising edge of
``clk`` after ``rst_n`` falls, even while ``res_tready`` is low, as
AXI4-Stream allows at a reset. A beat that was offered and not taken is
withdrawn. A frame that was being sent, or whose last beats were still
waiting in the collector's output buffer, ends without ``res_tlast``. Beats
can still be transferred in the first three cycles of the reset, and they
belong to the cut frame. The receiver frames the stream by ``res_tlast``, and
when the SoC releases ``rst_n`` it drops the beats received since the last
``res_tlast``. The next beat is then the first beat of a whole frame. A
frame that ends with ``res_tlast`` after other than FRAME_BEATS beats (624
for PIXELS = 6) can only come from a receiver that was not cleared, and is
dropped.

7 Throughput and latency
========================

A tile retires two events in every cycle. The four lanes each accept a word
in every cycle as long as no more than two heads target one zone, no code
write is being made, and the block is in row. A burst that targets one zone
is retired at two events per cycle. Its lanes accept a word in every cycle
until their FIFOs fill, and then at the retire rate.

An event accepted into an empty FIFO, with no other head for its zone and
no code write, is written into its tile's counters at most 10 cycles after
the cycle in which it was accepted.

A drain takes 624 beats for PIXELS = 6. Its length and the guard time that
the SoC leaves between rows for it are given in the Cochranix-LCOR
Specification, section 4.2 (Drain).

8 Tile ports
============

The ports of ``lcor_tile`` are listed in the following table. Every signal
pin is on the south edge. Every input and output is registered next to its
pin, except ``clk``, ``scan_en``, ``scan_in`` and ``scan_out``.

=========  =====  =====  ================================================
Port       Dir    Width  Description
=========  =====  =====  ================================================
clk        in     1      clock, pin at the centre of the south edge
rst_n      in     1      synchronous reset, active low
upd_valid  in     2      update valid, one bit per update port
upd_pixel  in     6      macro-pixel of port k in bits 3k+2:3k
upd_code   in     64     code window of port k in bits 32k+31:32k
ctl_clear  in     1      clears every counter
drn_req    in     1      requests one drain beat
drn_beat   in     6      beat index within the tile's part of the frame
drn_valid  out    1      drain beat valid
drn_data   out    64     drain beat
scan_en    in     1      scan shift enable, a buffered net
scan_in    in     2      scan chain inputs
scan_out   out    2      scan chain outputs
=========  =====  =====  ================================================

The tile's timing is given in the following table, in cycles. An input is
"in cycle t" when it is high during cycle t and is sampled at the clock edge
that ends it.

===========================  =============================================
Request in cycle t           Effect
===========================  =============================================
``upd_valid[k]``             counters changed from cycle t + 3 on
``ctl_clear``                every counter reads 0 from cycle t + 3 on
``drn_req``, ``drn_beat``    ``drn_valid`` and ``drn_data`` in cycle t + 3
``rst_n`` low                the tile is in reset from cycle t + 1 on
===========================  =============================================

A clear and an update of the same cycle leave the counter at 0. A drain
request in cycle t reads every update of cycle t - 2 or earlier. The beats
of one drain are requested in increasing order, at most one a cycle, and
a peak beat can be requested in the cycle after the last row beat. The
peak of a macro-pixel is built while its six row beats are read, so it is
defined only when all six were read, in order, in the same drain.
A request for a beat index of TILE_BEATS or more returns a beat of zeros.
In every cycle without a beat, ``drn_valid`` is low and ``drn_data`` is zero. An update whose pixel
is PIXELS or more changes nothing. During reset, every counter is cleared
and ``drn_valid`` is low. The outcome of an update, clear or drain request
in the first cycle after ``rst_n`` rises is free, and the top sends none
then.
