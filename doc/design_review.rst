.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

=====================================
Cochranix-LCOR Design Review
=====================================

1 Findings
==========

The table keeps the results of two reviews of the architecture by reviewers
who had no part in it, the first (DR) before design work began and the
second (R2) after its fixes. Finding R3-1 follows from setting PIXELS to 6
after the first synthesis of the tile, and was measured in the top bench.
Findings R4-1 to R4-5 come from a review of the changed row protocol against
the requirements, made without running anything. Each was then turned into
a directed test and run on the design.

Each finding is given in the following table with its failing case, its
severity, the fix and the test or run that covers it. A finding whose case
does not occur in the design is marked as held. Every top bench run named
there was run on the current design in run bench-2. The other checks are
recorded with their own runs.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An event at c = 130 with g = 0 starts its window at s = 99, in word 1.
       Both SRAMs were read at {z, 0}, which returns words 0 and 1, so chips
       128 to 130 were missing. About a quarter of all start positions failed
       alike, and so did the wrap from word 15 to word 0. The cut also put
       chip s in bit 0, which mirrored every histogram.
     - high
     - The odd SRAM is read at {z, w[3:1]} and the even SRAM at
       {z, (w + 1)[3:1]}, with the wrap inside the zone. The cut is reversed
       so that window bit L is W[L].
     - Top bench, run test=window, with distinct code words and all 1,024
       start positions (99 and 1013 among them) against the model.
   * - DR-2
     - Seven beats per macro-pixel gave 448 beats and about 470 cycles
       against a guard time of about 400. The FIFOs then filled, and
       ``lane_ready`` stayed low for about 60 cycles at every row end.
     - high
     - 24 row beats and 2 peak beats per zone, which gives 416 beats and
       about 430 cycles for PIXELS = 4. PIXELS = 6 reopens the finding (see
       R3-1).
     - Top bench, run test=workload, with row ends inside the burst. It
       reports the drain length and the cycles with ``lane_ready`` low.
   * - DR-3
     - The host spreads the 256 code writes over four lanes. Four complete
       packets reach their heads in one cycle and the single write slot
       takes one, so three words are lost.
     - high
     - One write a cycle, rotating among the lanes that hold a complete
       packet. A lane that waits keeps its last word at its head.
     - Top bench, run test=code_load, which loads all 16 codes over four
       aligned lanes and then checks one event per zone and word, and has
       two lanes' writes in one cycle.
   * - DR-4
     - A gate change for zone 5 follows lane 0's row end. At release, lanes
       1 and 2 hold zone-5 events, which are granted in the same cycle and
       read the old gate.
     - medium
     - The first fix, which granted no event while any head was a
       configuration packet, is replaced by those of R2-1 and R2-3.
       Configuration is sent ahead of a row start, and no event is allocated
       until all four lanes hold one.
     - Top bench, run test=row_config.
   * - DR-5
     - A reset after a code-write header, with the front-end not reset. The
       next data word was decoded as a header or a row end, and the lane
       stayed one row late.
     - high
     - Every code-write word carries its type and a sequence number. A code
       word is written only after a complete 0, 1, 2 run on one lane, and a
       word out of sequence is dropped.
     - Top bench, run test=reset_packet, with a reset between the header and
       the second word and data that looks like a row end and like a header.
   * - DR-6
     - ``rst_n`` falls 40 ps before a clock edge. The synchronizer output
       reached the strip untimed, so some flops were reset and some were
       not. A word accepted by ``lane_ready`` in that cycle was dropped, and
       a half-reset decoder could write a stale SRAM word.
     - high
     - Both edges of ``rst_n`` pass a two-flop synchronizer, and the reset
       tree is a timed pipeline. ``lane_ready`` and ``res_tvalid`` are reset
       one stage ahead of their unit.
     - Top bench, run test=reset_traffic, with resets at several phases of
       the cycle under full traffic and during a drain, an assertion that no
       handshake completes in reset, and a word in the first cycle after
       reset.
   * - DR-7
     - A reset after 300 events left the row clock gates closed, so the
       counts appeared in the next frame. After power-up the counters kept
       random values. An expose enable that reset to 1 counted events
       against unloaded SRAMs.
     - high
     - Reset opens every clock gate and clears the lag bank. The expose
       enable resets to 0.
     - Four-state simulation script, top bench, run
       test=reset_traffic, and tile bench, run test=clear_reset.
   * - DR-8
     - At the capture edge the top saw ``scan_en`` low and captured, while
       the tiles still saw a registered 1 and shifted. Every unload was one
       cycle off in the tile segments, and a plain flush still passed.
     - high
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered
       at the tile pins, and ``scan_en`` is a buffered net.
     - Scan shift simulation (``make scan``, run scan-1), which loads a
       pattern, gives one capture cycle and unloads every chain of the tile
       and of the top. A netlist with the tile's ``scan_en`` behind a
       register fails it while its flush passes.
   * - DR-9
     - A root buffer, a row clock gate and two buffer levels take about
       180 ps inside a tile at SS with wire. With 440 ps to the tile pin,
       the total exceeds the cap of 595 ps.
     - high
     - 380 ps to the tile pin, 190 ps inside the tile and 25 ps of margin.
       The tile's tree is closed first, and the top's target follows from
       its measured latency.
     - Tile clock latency at SS after the tree, and the flat-timing script's
       largest latency from ``clk`` to any flop.
   * - DR-10
     - Two tiles with 80 ps of spread each can differ by 80 ps plus 10 to
       20 ps of tile-pin mismatch and about 30 ps of derates, about 125 ps
       against 100.
     - medium
     - A tile's own skew is held to 50 ps, the 16 tile-pin arrivals to a
       spread of 30 ps and the strip's flops to a window of 55 ps before and
       40 ps after the tiles' registers. The derates act on the paths, not
       on the skew taken between each flop's early and late midpoints
       (Cochranix-LCOR Specification, section 7, run clock-window-1).
     - Flat-timing script, skew over all flops at SS and FF with the
       parasitics of both levels, and the tile's own skew against 50 ps.
   * - DR-11
     - A tile fed over all its M6 straps drops about 0.2%, while a point-fed
       M9 mesh over the SRAM row, at about 2 W/mm2, is likely to pass 2%.
     - medium (estimate)
     - 0.5% inside a tile and 2.5% at the top, with feed points over the
       SRAM row.
     - The top's ir check with the SoC's feed points and 3 mW per SRAM, and
       the tile's ir check.
   * - R2-1
     - The rule that granted no event while any head was a configuration
       packet met the row-end barrier. Lane 0 holds its row end, an
       exposure-control word, at its head, so the event ahead of lane 1's
       row end is never granted and the barrier never completes.
     - high
     - The rule is removed. Configuration for the next row is ordered by
       row starts instead (R2-3).
     - Top bench, run test=row_barrier.
   * - R2-2
     - The block alone is reset while lane 0 holds its row end and lanes 1
       to 3 have not yet delivered theirs. The reset clears lane 0's, so the
       barrier pairs lane 0's next row end with the old ones of the other
       lanes, and the lanes stay one row apart for good.
     - high
     - Row ends carry a row number. After reset the block is in a sync
       state, discards events and drops older row ends until all four
       numbers match. Counting restarts with the next row start.
     - Top bench, run test=reset_traffic.
   * - R2-3
     - After a drain, a lane that carries configuration for the next row
       runs briefly empty while the other lanes already hold next-row
       events. Those events are granted with the old codes or gates.
     - high
     - Every lane sends a row start after its configuration. After a drain
       no event is allocated until all four lanes hold a row start.
     - Top bench, run test=row_config.
   * - R2-4
     - The expose enable had no defined effect. Writes to it from two lanes
       in one cycle, and range gates for one zone from two lanes, had no
       defined result.
     - medium
     - While the enable is 0, events are accepted and discarded at
       allocation. The enable is an exposure-control operation of its own,
       and row ends carry none. When several lanes write the enable, or the
       gate of one zone, in one cycle, the highest-numbered lane's value is
       written.
     - Top bench, run test=enable.
   * - R3-1
     - With PIXELS = 6 a frame has 624 beats, and the drain takes up to 650
       cycles with ``res_tready`` high, against a guard time of about 400
       cycles.
       The front-end keeps sending next-row words during the drain, the
       lane FIFOs of 8 words fill, and ``lane_ready`` stays low for 634
       cycles. A frame of 624 beats needs at least 624 cycles on the 64-bit
       result stream, so the design cannot shorten the drain.
     - high
     - None in the design. The guard time of about 400 cycles in the
       requirements belongs to the planned 4 macro-pixels, and the drain
       follows the row resolution as PIXELS grows. PIXELS = 6 stands. The
       specification (section 4.2) derives the SoC's guard time between
       rows from the worst drain. Words sent inside it wait in the lane
       FIFOs and are not lost.
     - Top bench, run test=zone_share,drain_backlog, whose task
       drain_backlog builds the worst drain, checks its length and offers
       the next row's events at full rate at the guard time; run
       test=workload (drain_cycles); and run test=drain_stall, whose task
       guard_row sends the next row's events 640 cycles after the last row
       end and checks that ``lane_ready`` stays high.
   * - R4-1
     - The block alone is reset in mid-row after rows were counted. Reset
       clears the expose enable and every range gate, and a code-write
       packet still in a lane FIFO is lost. After sync every event is
       discarded and every frame is zero until the host sends its
       configuration again, which the interface did not say.
     - medium
     - None in the design. The interface (sections 4.1 and 6.1) lists what
       the host sends again after such a reset: the enable, every gate and
       every code-write packet sent after the row end of the last frame
       received whole.
     - Top bench, run test=reset_packet, task reset_config. It counts two
       rows, resets in mid-row with a packet behind lane 1's held row end,
       and checks a zero frame, a frame with the enable alone (gates 0,
       old code word), and a frame after the gates and packet are sent
       again.
   * - R4-2
     - A reset of the block alone during a drain cuts the frame without
       ``res_tlast``, and a receiver that frames by ``res_tlast`` joins it
       to the next frame. The same happens when the reset comes after the
       drain has ended with beats waiting behind a low ``res_tready``, and
       the offered beat is withdrawn, which the port rules did not allow.
     - medium
     - None in the design. The interface (sections 1 and 6.1) states that
       ``res_tvalid`` is low from the fourth edge of the reset and an
       offered beat is withdrawn, that the SoC drops the beats received
       since the last ``res_tlast`` when it releases ``rst_n``, and that a
       frame of other than 624 beats is dropped.
     - Top bench, run test=reset_traffic, task reset_stream, with a
       receiver in the bench that frames by ``res_tlast``. Three cases:
       reset at beat 300 with ``res_tready`` high, reset after the drain
       has ended with 3 beats waiting, and reset at beat 200 with a beat
       offered under a low ``res_tready``. Each cut frame has no
       ``res_tlast``, and the next frame is whole and checked beat by beat.
   * - R4-3
     - Lanes 0 to 2 hold row end 40 and lane 3 still has events when the
       block alone is reset. The lanes then deliver row ends 41, 41, 41 and
       40. Lane 3's 40 is behind and dropped, and counting starts at row
       42, so row 41 is lost as well.
     - low
     - None in the design. The interface (section 4.1) states that a reset
       loses every row up to and including the first row whose row end all
       four lanes deliver after it.
     - Top bench, run test=reset_traffic, task reset_rows_ahead, which
       checks that the one frame after the reset is of the third row.
   * - R4-4
     - The interface let the clear at sync exit overtake the last events of
       an aborted row. An event allocated in the cycle before a mismatch
       could reach the counters after the clear and be counted into the
       next frame.
     - medium
     - Held. The decoder's flush count holds sync exit until every
       allocated event has reached its tile, as it holds the drain. The
       interface (section 4.1) now states it.
     - Top bench, run test=row_barrier, task sync_flush, with the event
       allocated one, two and three cycles before the mismatch and the next
       frame checked.
   * - R4-5
     - Two lanes write one zone's gate, or the enable, between a row end and
       the next row start in different cycles, one held a cycle behind a
       code-write packet. Only writes of one cycle had a stated outcome.
     - low
     - The order between lanes is free there, and the host writes each gate
       and the enable on one lane only (interface sections 4.1 and 5). The
       reference model accepts either value for such a write.
     - Top bench, run test=enable, task free_config, with a gate and an
       enable behind packets that complete in one cycle, and a gate alone
       against one behind a packet. Each frame must match the count with
       one of the two values. In run bench-2 one of the three frames took
       the value of the lane that the model took first, so both orders
       occur in the design.
