.. ============================================================================
.. flat-2.rst : causes of the two flat timing misses of run top-route-7
.. ============================================================================

==========================================================================
Run flat-2: the two flat timing misses of run top-route-7 and their causes
==========================================================================

Flat timing of run top-route-7 (``make flat-timing`` on the sign-off
run's netlists and parasitics) missed setup by 15.9 ps at SS on 10 reset
paths into tile 15, and hold by 3.7 ps at FF on 22 result-stream outputs,
while sign-off passed both (setup +6.1 ps, hold +7.1 ps). This run finds
the cause of each, from OpenSTA sessions that read the design as the
flat-timing script does (its first 232 lines), on the same netlists and
SPEF files, and changes the tile's views, the flow's views of the top, the
hand-off check of the timing models and the flat-timing script. No layout
was built from these changes here.

1 Setup into tile 15: the tile's model has no derates in its checks
===================================================================

The worst flat path, at SS in ``func``, ends at a drain flop of tile 15.
From the tile's ``rst_n`` pin on, the flat report reads::

      1098.5 v wire20674/Y (BUFx3_ASAP7_75t_L)                   (top, at the tile pin)
      1121.8 v g_tile[15].u_tile/hold3717/Y (BUFx2_ASAP7_75t_L)
      1228.2 v g_tile[15].u_tile/_43685_/Y (AND2x2_ASAP7_75t_L)
      1370.6 v g_tile[15].u_tile/_43719_/Y (OA211x2_ASAP7_75t_L)
      1383.9 v g_tile[15].u_tile/u_drain.drn_data[53]$_SDFF_PN0_/D
      1283.6 ^ clk_tile_1_1_1_1_buffer/Y                         (top, at the tile's clk pin)
      1405.7 ^ g_tile[15].u_tile/u_drain.drn_data[53]$_SDFF_PN0_/CLK
       -26.8   library setup time
       -15.9   slack (VIOLATED)

So the tile needs 285.4 ps of data path, 26.8 ps of setup and 122.1 ps
less of clock path behind its pins: 190.1 ps of setup at ``rst_n``
against its clock pin, with the 5% derates. Sign-off, which times the
tile by its Liberty view, read the same start and tile with 168.2 ps from
the view's ``setup_rising`` fall constraint of ``rst_n``, and a slack of
+6.1 ps. The same figures without derates give 170.1 ps: the view carries
the tile's delays underated. ``write_timing_model`` leaves the derates of
the constraints out of the model, and the parent derates only the model's
delay arcs (a tile output's arc read 285.7 ps at the top against 272.3 ps
in the view at its load, 1.05 times), not its setup and hold constraints.
The same session with every derate taken off read the path at +62.6 ps.

The hand-off check of run handoff-2 already showed the gap in its
"Derated" column (tile reset setup need -20.9 ps at SS, scan-in -18.9 ps),
but judged only the underated figures. Run top-route-7 (section 8) read
the underated figure of ``rst_n`` (164.9 ps flat, 163.9 ps in the model)
and so put the cause elsewhere, which was wrong.

Change
------

``flow/lib/fold_derates.tcl`` adds the level's derates to each input's
setup and hold constraints of the model, after ``write_timing_model``: for
every input it takes the setup required time (arrival plus slack) and the
hold required time (arrival less slack) with the derates of the
constraints, then again with the derates taken off, and adds the
difference to each constraint table of that pin and edge. Both views
scripts (tile and top) call it last, after the abstract and the written
SDC, since it leaves the session underated. It stops on a constraint that
spans lines, on a pin with no constraint, and where the derates would
ease an input. On a copy of the tile's slow view, asked to fold a margin
into a pin that the file does not hold, it stopped with::

    fold_derates: input no_such_pin has no setup_rising rise constraint in bad.lib

The tile's views written from its final database with the change, in a
scratch folder::

    Derates folded into 336 constraints of 84 inputs of lcor_tile_slow.lib: setup up to +19.7 ps (rst_n), hold up to +13.1 ps (scan_in[0])
    Derates folded into 336 constraints of 84 inputs of lcor_tile_fast.lib: setup up to +12.6 ps (rst_n), hold up to +8.3 ps (scan_in[0])

``rst_n``'s setup fall constraint at SS becomes 187.8 ps, against 190.1 ps
in the flat path. Only the 336 constraint lines differ from the build's
views.

Check of the models
-------------------

``scripts/handoff_model_table.py`` now judges each figure with the
sign-off derates on both sides, as the SoC times a model, and gives the
underated difference for reference only. On the tile models of run
handoff-2 (not folded) it fails 17 figures, among them::

    SS: reset setup need differs by -20.9 ps at rst_n, tolerance 10 ps
    SS: scan in setup need differs by -18.9 ps at scan_en, tolerance 10 ps
    FF: scan in setup need differs by -15.5 ps at scan_en, tolerance 10 ps

With the folded tile views and early models written from them
(``handoff_early.tcl`` in a scratch folder), against the tile's flat
timing of run handoff-2, every figure lies within 6.6 ps. The worst
differences, derated, are given in the following table, in ps.

==============  ===============  ==========  ==========
Interface       Figure           SS          FF
==============  ===============  ==========  ==========
update          setup need       -2.2        -0.8
clear           hold need        -2.4        -0.8
drain request   hold need        -2.8        -1.0
drain data      latest output    -5.9        -3.0
scan in         setup need       -6.6        -3.2
reset           setup need       -1.2        -0.8
reset           hold need        -2.4        -0.8
==============  ===============  ==========  ==========

The top's views were written the same way, from the final database of
run top-route-7 with the folded tile views, in a scratch folder. A first
version left the top's ``rst_n`` out of the fold: the constraints time it
by a maximum delay of one period that ignores the clock tree, with no
hold check (integration notes, section 4), so its margin came out at 3 ps,
while ``write_timing_model`` gives it a setup arc against the clock pin
with the tree. The check then failed on it (reset setup need -27.9 ps at
SS, -17.0 ps at FF). A trial that gave both sides of the check the same
maximum delay read 32.9 ps flat against -274.7 ps in the model at FF,
which shows the view's arc counting from the clock pin with the tree; it
was taken out again. The top's views script now takes that exception off
before the fold (``unset_path_exceptions -from rst_n``; with ``-setup``
alone the command left it in place) and sets the hold false path again,
and the fold leaves a side that no check times, as ``rst_n``'s hold, as
it is. ``rst_n``'s margin is then 24.1 ps at SS::

    Derates folded into 570 constraints of 143 inputs of lcor_top_slow.lib: setup up to +47.7 ps (scan_en), hold up to +35.5 ps (scan_in[7])
    Derates folded into 570 constraints of 143 inputs of lcor_top_fast.lib: setup up to +32.6 ps (scan_en), hold up to +22.9 ps (scan_in[7])

The first version also showed the fold's own check at work: with both of
``rst_n``'s exceptions taken off, the fold stopped, since the view holds
no hold constraint for the pin::

    Error: views.tcl, 130 fold_derates: input rst_n has no hold_rising rise constraint in <scratch>/lcor_top_slow.lib

With early models written from the final views, against the flat timing
of run handoff-2, every figure of the top lies within 7.9 ps at SS and
4.4 ps at FF, with the derates on both sides. The unfolded models of run
handoff-2 fail 14 figures under this judgement (scan-in setup need -47.6
ps at FF, event lanes -23.4 ps). The worst differences, derated, are
given in the following table, in ps.

==============  ===============  ==========  ==========
Interface       Figure           SS          FF
==============  ===============  ==========  ==========
event lanes     setup need       -2.6        -1.3
event lanes     hold need        -2.7        -1.1
result ready    setup need       -1.9        -0.9
scan in         setup need       -5.8        -2.6
scan in         hold need        -2.8        +4.3
scan out        latest output    -7.9        -4.1
reset           setup need       -3.8        -1.2
==============  ===============  ==========  ==========

The check also compared the tile's ``rst_n`` without a hold check, as if
it were the top's asynchronous reset. The tile's reset comes from the
top's synchronizer and has a hold check in the tile's constraints, so the
exception now applies to the top alone; the tile's reset hold need is
within 2.4 ps at SS and 0.8 ps at FF.

2 Hold at the result-stream outputs: another reference register
===============================================================

The port budgets of the SDC count from the register that lies nearest the
mean clock arrival (``at_mean_arrival`` of the sign-off's SDC helper).
Sign-off times the top with the tiles and SRAMs as macros and leaves their
registers out of that mean. Resolved in the flat design, where each tile's
flops are the top's own, the mean takes all 49,398 registers. At FF:

=========================================  =========  ===============
Registers                                  Count      Mean latency
=========================================  =========  ===============
strip (top level)                          4,550      323.7 ps
tiles                                      44,848     376.3 ps
all, as resolved in the flat design        49,398     371.4 ps
=========================================  =========  ===============

The flat session took ``g_tile[11].u_tile/g_port[0].u_accumulate.move[11]``
as its reference (early arrival 345.1 ps), and sign-off took
``g_fifo[0].u_fifo.g_entry[5].word[25]`` (299.1 ps), 46.0 ps earlier. The
hold miss of ``res_tdata[39]`` (-3.7 ps) is against the later one. The
integration notes (section 3, Clock) and the specification's budgets count
from the mean over the strip's registers, as sign-off does.

Change
------

Each flat session now reads the constraints as sign-off resolved them for
its mode and corner, the effective SDC of the sign-off run, in ns, so that
every port counts from sign-off's own reference register. The session
sets the command units to ns for that file, back to ps after it, and
stops unless the clock's period then equals the one in the project's SDC
of the mode (941 ps in ``func``, 10 ns in ``shift``). The development
run, before sign-off, still reads the project's SDC. A first version
compared with 941 ps in every mode and so stopped both ``shift``
sessions; run with the units set wrongly to ps on the effective SDC, the
session stopped::

    FAIL clock period reads 0.941000 ps after effective.sdc in ps, not 941 ps

Result
------

The four sessions with the change (``make flat-timing-func-SS`` and the
others, two at a time on 3 threads each, on run top-route-7's sign-off
runs), and ``scripts/flat_timing_summary.tcl``::

    session          setup WNS    setup TNS     hold WNS     hold TNS  insertion   block skew    tile skew
    func SS              -15.9        -55.6         13.4          0.0      566.0         92.9         24.2
    func FF              254.0          0.0          1.1          0.0      418.8         89.9         27.6
    shift SS             878.8          0.0         13.4          0.0      566.0         92.9         24.2
    shift FF             908.1          0.0          1.1          0.0      418.8         89.9         27.6
    FAIL func SS: setup WNS -15.9 ps at SS in func, limit 0 ps
    FLAT TIMING FAIL: 1 faults

Against run top-route-7 the hold miss at FF is gone (-3.7 to +1.1 ps,
the tile boundary's worst path in both modes) and setup at FF in
``func`` rose from 204.6 to 254.0 ps, since the inputs now count from an
earlier register. The setup miss at SS stays until the top is built with
the folded tile views (section 1).

3 What is open
==============

- The setup miss into tile 15 stays until the top is built again with the
  folded tile views, which the top's flow then repairs: every stage of
  the top reads the tile's views, so the change rebuilds the top from
  synthesis. The top's hold at the tiles' inputs also meets up to 13.1 ps
  more at SS and 8.3 ps at FF.
- The folded views of both levels come from scratch sessions on the
  databases of run top-route-7; no build has them yet.

Commands: OpenSTA sessions on the first 232 lines of
``scripts/flat_timing.tcl`` (``report_checks`` with and without derates,
the clock latencies and means above), the views scripts of both levels
and ``scripts/handoff_early.tcl`` run through the flow's ``run`` target
into scratch folders, ``scripts/handoff_model_check.tcl`` and
``scripts/handoff_model_table.py`` on those models against run
handoff-2's flat figures (the tile's also again with the script as
committed here), and the four flat sessions with ``FLAT_TOP_RUN`` and
``FLAT_TILE_RUN`` on run top-route-7's sign-off runs. The scripts are
those committed with this record and the period check of the commit
after it.
