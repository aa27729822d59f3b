.. ============================================================================
.. bench-2.rst : reset length, row protocol tests and mutant survivors
.. ============================================================================

=========================================================
Run bench-2: reset length, row protocol tests and mutants
=========================================================

The top bench was changed for three reasons: 14 of its 15 resets held
``rst_n`` low for fewer than the specification's 8 rising edges, the review
of the changed row protocol (findings R4-1 to R4-5 of the Cochranix-LCOR
Design Review) asked for a directed test of each case, and the guard time
between rows at PIXELS = 6 (finding R3-1) had to be stated and shown. The
runs were made on the RTL of commit d8f3de1, in which the lookup decodes
its window's tile port (``window_select``) in place of ``window_valid``,
``window_port`` and ``window_zone``. The RTL was not changed here.
Both benches were run by ``make bench-top`` and ``make bench-tile`` (two
threads), and the mutant check of both levels by ``signoff run ... --only
mutants -j 2``.

Reset length
============

The runs test=reset_packet and test=reset_traffic used pulses of 5, 6 and 7
edges. Every pulse now lasts 8 to 10 edges, with the same fall and rise
phases and the same places in the traffic. ``pulse_reset`` refuses a
shorter pulse, and a check at every rising edge of ``rst_n``, power-up
included, fails the run when fewer than 8 edges were seen low. With the
power-up shortened to 6 edges in a copy of the bench, the run test=window
failed with::

    ERROR cycle 6: rst_n released after 6 rising edges low, under 8
    BENCH FAIL 1 errors

A second check counts, for every reset, whether a word was taken in the
first cycle in which ``lane_ready`` was high again. Both reset runs check
that this held for all of their resets (4 in test=reset_packet, 16 in
test=reset_traffic).

Row protocol tests
==================

The new directed tests are given in the following table. Each is a task
inside an existing run, because the bench may hold no more than twelve
runs and the list of runs is kept with the design.

========  ===================  ================  ==========================================
Finding   Run                  Task              What it shows
========  ===================  ================  ==========================================
R4-1      test=reset_packet    reset_config      reset in mid-row with a code-write packet
                                                 behind a held row end; a zero frame, then
                                                 a frame with gates 0 and the old code word,
                                                 then the frame with everything sent again
R4-2      test=reset_traffic   reset_stream      the receiver's view of three cut frames:
                                                 reset in a drain, after the drain with
                                                 beats waiting, and with a beat offered
                                                 under a low ``res_tready``
R4-3      test=reset_traffic   reset_rows_ahead  row ends A, A, A held and lane 3 behind;
                                                 the one frame after the reset is of row C
R4-4      test=row_barrier     sync_flush        event allocated 1, 2 and 3 cycles before a
                                                 mismatch; the next frame does not hold it
R4-5      test=enable          free_config       gate and enable written on two lanes in
                                                 different cycles between rows
R3-1      test=drain_stall     guard_row         next row's events 640 cycles after the
                                                 last row end, ``lane_ready`` high
========  ===================  ================  ==========================================

Every task passed on the design as it stands, so none of the findings
needed a change of the RTL. R4-4 is held: the decoder's flush count already
holds sync exit until every allocated event has reached its tile. The
others describe what the design does, and their outcome is now written in
the Cochranix-LCOR Interface (sections 1, 4.1, 5 and 6.1) and followed by
the reference model. The run test=reset_traffic printed::

    reset_stream 0: frame cut after 303 beats, 1 whole frames after the reset
    reset_stream 1: frame cut after 621 beats, 1 whole frames after the reset
    reset_stream 2: frame cut after 200 beats, 1 whole frames after the reset

In the two stalled cases the offered beat was withdrawn inside the reset,
and no beat followed it. The bench's receiver frames by ``res_tlast``,
drops its partial frame when ``rst_n`` rises, and fails on a frame of other
than 624 beats.

For R4-5 the reference model now tracks, between rows, which lane wrote
each gate and the enable and in which cycle. Writes of one cycle that
arrive alone still follow the highest-lane rule, which the older part of
test=enable checks. Otherwise the model counts the next row a second time
with the other value, and the bench accepts a frame that matches either
count as a whole. The run printed::

    free write pass 0: the frame took the model's value
    free write pass 1: the frame took the other value
    free write pass 2: the frame took the model's value

So both orders occur in the design (pass 1 had the enables behind two
packets that completed in one cycle). The outcome is therefore stated as
free, and the host writes each gate and the enable on one lane only.

Guard time
==========

The task guard_row sends a row in the burst pattern, then the next row's
gate writes and row start at once behind its row ends, and its events a
set time after the last row end. Copies of the bench with other times gave
the results in the following table.

============  ======================================
Guard time    ``lane_ready`` from row end to events
============  ======================================
600 cycles    fell (run failed)
625 cycles    high
640 cycles    high (the bench's value)
============  ======================================

Checks seen to fail
===================

Each new test was run on a copy of the RTL with the fault that it is
meant to find, with the results in the following table.

=============================================  ===================  =======================================
Fault in the copy                              Run, task            Result
=============================================  ===================  =======================================
sync exit without the flush count              row_barrier,         event of pass 0 in the next frame
(``lcor_packet_decoder.sv``, ``sync_match``)   sync_flush           (zone 9, pixel 0)
expose enable kept through reset               reset_packet,        counts in the frame expected zero
                                               reset_config
collector's store count not reset              reset_traffic,       "receiver: frame of 626 beats ended
                                               reset_stream         by res_tlast"
every row end dropped on a mismatch            reset_traffic,       no frame of row C, run stalled
                                               reset_rows_ahead
guard time of 600 cycles (bench copy)          drain_stall,         "lane_ready fell inside a guard time
                                               guard_row            of 600 cycles"
=============================================  ===================  =======================================

Runs
====

All eleven top runs and all six tile runs pass. The top's 11 runs took
about 4 s of simulation together. Their lengths in cycles before and after
are given in the following table. The figures of run bench-1 are unchanged
(burst_accept_pct 100, burst_retire_pct 100, drain_cycles 640,
ready_low_cycles 634, single_zone_accept_pct 50).

===================  =============  ============
Run                  bench-1        bench-2
===================  =============  ============
test=workload        5,239          5,239
test=window          7,658          7,658
test=code_load       5,010          5,010
test=row_config      4,502          4,502
test=row_barrier     7,901          9,953
test=reset_packet    6,952          10,276
test=reset_traffic   9,591          13,681
test=enable          3,721          6,453
test=saturate        21,330         21,330
test=drain_stall     4,706          6,407
test=random,seed=1   5,595          5,595
===================  =============  ============

Mutants
=======

The top's mutant check was run twice on the same RTL, first with the bench
of run bench-1 and then with this run's bench (26 and 23 minutes on two
cores). The first caught 29 of 30 and 19 of 20, the second 29 of 30 and 18
of 20. Every mutant drawn in the
lookup's new tile-port decode and in the crossbar was caught by both (4, 7,
25, 26, 28, 29 and 93), except 109, which is a clock-gate enable. Mutant 99
was proved equivalent in both runs, 9 and 109 were proved equivalent in the
first and set aside or left undecided in the second, and 90 and 107 were
set aside by the check's rule, without proof. The second run printed::

    note: survivor 12 (all): rtl/lcor_tile.sv:94: '~reset_n' stuck at 0, in the logic of g_tile[4].u_tile.u_lag_bank.wipe
    note: survivor 106 (control): rtl/lcor_peak_finder.sv:170: '~reset_n' inverted in 'stage_valid | ~reset_n', in the logic of g_tile[5].u_tile.u_peak_finder.running_enable
    note: survivor 109 (control): rtl/lcor_crossbar.sv:60: g_fifo[0].u_fifo.rst_n stuck at 0 in '~rst_n', in the logic of u_crossbar.g_zone[3].g_port[0].u_bus_gate.enable

The survivors of both levels are given in the following table.

=====  =====  ======================================  ============================================
Level  No.    Change                                  Answer
=====  =====  ======================================  ============================================
top    12     tile 4: reset no longer wipes the lag   caught by the tile bench (runs
              bank (``lcor_tile.sv:94``)              test=reset_after_events and
                                                      test=clear_reset fail with it). At the top
                                                      every reset is followed by sync, whose exit
                                                      clears every tile before any frame.
top    106    tile 5: running-peak clock gate open    no port behaviour differs: the running peak
              whenever out of reset                   is recomputed from the held stage register,
              (``lcor_peak_finder.sv:170``)           and a maximum taken again is the same
top    109    bus clock gate of zone 3, port 0,       no port behaviour differs: the tile takes
              always open (``lcor_crossbar.sv:60``)   ``upd_pixel`` and ``upd_code`` only in a
                                                      cycle with ``upd_valid``, which is
                                                      registered apart. Proved equivalent in the
                                                      first run.
tile   2,     code pin registers' clock enable open   no port behaviour differs: the code and pixel
       5,     (``lcor_tile_input.sv:58``, the gate    registers are read only in the cycle after a
       102    of port 1)                              valid update, whose valid is registered
                                                      apart
tile   17     held peak of macro-pixel 5 not reset    no defined behaviour differs: a peak is
              (``lcor_peak_finder.sv:208``)           defined only after its six row beats were
                                                      read in the same drain
tile   97,    held peak of macro-pixel 5 loaded in    no defined behaviour differs: macro-pixel 5
       104    every cycle (``lcor_peak_finder.sv``    is read last, and the result stays at its
              line 198)                               peak until the peak beats are read
=====  =====  ======================================  ============================================

The runs that show no difference are the mutant runs themselves, in which
all 11 top runs and all 6 tile runs pass with the mutant on. All six tile
survivors survived run bench-1 as well. The tile check caught 27 of 30 and
17 of 20, and the tile bench was not changed. None of the survivors lies in
the row protocol, so the new tests could not be expected to catch them.

Not run
=======

Coverage, the gate-level runs and the four-state simulation were not run
on the new bench. The top's coverage will rise with the new tasks, but it
was not measured.
