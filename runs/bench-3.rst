.. ============================================================================
.. bench-3.rst : zone allocator priority and the worst drain
.. ============================================================================

=====================================================
Run bench-3: zone allocator priority and worst drain
=====================================================

With more than two lanes' events for one zone, the zone allocator granted
the same two lanes in every cycle, and the other lanes waited until those
two had sent their last event. The term that counts the requesting lanes
ahead of a lane compared ``LANE_BITS'(other - pointer) <
LANE_BITS'(lane - pointer)``, with ``int`` loop variables. A size cast keeps
the signedness of its operand (IEEE 1800-2017, section 6.24.1), so the
comparison was a signed 2-bit one in which the offsets 2 and 3 read as -2
and -1. The order from pointer p was p+2, p+3, p, p+1, the granted lanes
were p+2 and p+3, and the pointer update set the pointer to p+3+1 = p, so
it never moved. The zone still retired two events a cycle, which is all
that the single-zone figure of run bench-1 measured. A lane whose head
waits for its zone also holds its events for every other zone, so with one
bright zone a lane could be held for a whole row.

Both offsets are now cast from an unsigned value. The other size casts of
an ``int`` expression that are compared or used as an offset in the strip
(the pixel limit and the two-lane limit of the allocator, the write
rotation, the FIFO's ready limits and the collector's buffer limit) are
written the same way. Each of those is compared with, or added to, an
unsigned vector, so its result did not change, and none was tested on its
own. The tile's RTL has no such comparison, so its netlist and layout are
unchanged. The bench was run on the commit that ``index.rst`` gives for
this run, with ``signoff run signoff/lcor_top.toml --only
lock,design,bench -j 3``.

Lane shares
===========

The new task zone_share sends one row of single-zone bursts in nine
phases. In each phase the named lanes offer an event in every cycle, and
each lane's accepted words are counted over 200 cycles from 40 cycles into
the phase. In the phases of three lanes the fourth lane sends alone to
another zone and must take a word in every cycle. The task fails when a
lane that shares its zone with two or three others takes fewer than 50 of
the 200 words, or when the zone takes other than 400. The counts of the
old and the repaired allocator are given in the following table (lanes 0,
1, 2 and 3).

=========================  ====================  ====================
Phase                      Old allocator         Repaired
=========================  ====================  ====================
four lanes, zone 2         0, 0, 200, 200        100, 100, 100, 100
lane 0 apart, zone 5       200, 0, 200, 200      200, 134, 133, 133
lane 1 apart, zone 6       0, 200, 200, 200      133, 200, 133, 134
lane 2 apart, zone 7       200, 200, 200, 0      134, 133, 200, 133
lane 3 apart, zone 8       0, 200, 200, 200      133, 134, 133, 200
lane 0 alone, zone 11      200, 0, 0, 0          200, 0, 0, 0
lanes 0 and 1              200, 200, 0, 0        200, 200, 0, 0
lanes 0 to 2               200, 200, 0, 0        134, 133, 133, 0
lanes 0 to 3               200, 200, 0, 0        100, 100, 100, 100
=========================  ====================  ====================

On the old allocator the run failed with 9 errors, the first::

    ERROR cycle 510: zone share, four lanes: lane 0 took 0 words in 200 cycles, under a quarter

Every frame matched the reference model on both, since the allocator's
order does not change what is counted.

Worst drain
===========

A single-zone backlog in every FIFO ahead of the row ends lengthens the
drain once all four lanes are served, because the old allocator had left
only two FIFOs with a backlog. The drain is counted from the cycle in which
the last of the four row ends is accepted at its lane to the last beat of
the frame, with ``res_tready`` high. Copies of the bench gave the results
in the following table. Unless the row says otherwise, each lane first
sends 40 events for one zone, which fills every FIFO, then the words
listed, then its row end. The next row (row start and events at full rate
on every lane) was offered at the guard time given.

===============================================  =====  ==========================  =========
Words ahead of each row end                      Drain  Next row at 640 cycles      at 650
===============================================  =====  ==========================  =========
none (no burst)                                  631    high                        high
20 times an event and a code-write packet that   643    high                        high
rewrites a word of the lane's zone (no burst)
7 gate writes                                    636    high                        high
7 expose enables                                 636    high                        high
7 events with a pixel of PIXELS or more          636    high                        high
7 events, each lane on its own zone              640    high                        high
7 events, two lanes on each of two zones         640    high                        high
3 packets, first two words already taken         638    high                        high
2 packets and an event                           645    high                        high
7 events for one zone                            647    low 2 cycles, 8 refused     high
1 event, a packet, 5 events                      648    low 3 cycles, 12 refused    high
a packet, 3 events, a packet, an event           648    low 3 cycles, 12 refused    high
a packet's third word and 6 events               649    low 4 cycles, 16 refused    high
the same, lane 0 one event more                  650    low 5 cycles, 20 refused    high
===============================================  =====  ==========================  =========

No refused word was lost, and every frame matched the model. About 7,000
further legal lane sequences (random mixes and a hill climb over gate
writes, enables, events out of range, reserved words and idle gaps) gave
no drain above 650 cycles. The Cochranix-LCOR Specification, section 4.2,
now derives the 650 cycles from the FIFO depth and the handling rates and
sets the guard time to it. The number of words refused at a guard time
of 640 cycles depends on how the next row is offered, and the counts above
are those of the bench's pattern.

The new task drain_backlog builds the 650-cycle input. It fails when the
drain differs from 650 cycles, in either direction, so that a change that
no longer builds the worst case is seen. It then offers the next row at
full rate exactly 650 cycles after the last row end and fails if
``lane_ready`` falls or a word is refused. On the old allocator the same
input drains in 645 cycles, and the task fails.

Runs
====

The bench may hold no more than twelve runs, so the two tasks share the
run test=zone_share,drain_backlog, and a comma-separated test name runs
its tests one after the other. Every test now starts with the model reset
at power-up and with the stimulus settings of an earlier test cleared,
without which drain_backlog read the gates of the test before it. The
whole bench passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 77 s
    figures: bench_burst_accept_pct=100 bench_burst_retire_pct=100 bench_drain_cycles=640 bench_ready_low_cycles=634 bench_cycles=5191 bench_single_zone_accept_pct=50

The figure ``bench_drain_cycles`` is that of the run test=workload, as
before. The new run takes 4,840 cycles.

Mutants
=======

The top's mutant check was run on this RTL and bench with ``signoff run
signoff/lcor_top.toml --only lock,design,mutants -j 3`` (19 minutes) and
passed 2 of 2 items. It set mutants 9 and 90 aside by its rule, without
proof, and redrew them. The survivors are 12, 106 and 109 of run bench-2,
whose answers stand, and a new one, 107 (run bench-2 had set aside a
mutant of that number by rule)::

    note: survivor 107 (control): rtl/lcor_accumulate.sv:80: g_tile[7].u_tile.g_port[1].u_accumulate.move[0] stuck at 1

No port behaviour differs with mutant 107. Port 1 of a tile's accumulate
unit yields to port 0 and never carries a merge, so its ``move_next`` is
all ones, and the step register loads it at every take and in every reset
cycle. ``move[0]`` therefore holds 1 from the first reset on, and only a
value shifted into it in scan mode could differ.
