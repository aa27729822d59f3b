.. ============================================================================
.. tile-route-1.rst : tile clock tree, routing and first sign-off run
.. ============================================================================

=====================================================
Run tile-route-1: tile routed and signed off once
=====================================================

The tile was rebuilt from its placement through its clock tree, global and
detailed routing, fill and GDS (6 threads, 28 minutes), with both scan
chains stitched by location after global placement, and then checked by a
whole ``signoff run signoff/lcor_tile.toml`` (7.7 minutes). The flow files
are those of commit e90c2d4.

Results
=======

The main figures of the sign-off run are given in the following table.

=========================  ===============  =================
Figure                     Result           Limit
=========================  ===============  =================
Setup slack, SS            +19.8 ps         0
Hold slack, FF             +10.3 ps         0
Clock latency, SS          148 ps           190 ps (plan)
Clock skew                 26 ps            50 ps (plan)
Clock slew, TT             32 ps            60 ps
IR drop                    0.39%            0.5%
Router and DRC markers     0                0
Utilization                58.3%            56% (target)
Cells placed               24,343           --
Power, workload at TT      7.24 mW          --
Mutants caught             90% / 85%        85% / 70%
Lines and branches         100% / 100%      90% / 90%
=========================  ===============  =================

26 checks passed. Two failed::

    FAIL  electrical   11 of 13 items passed, 94 s
            fail slew/func/FF: 3 pins over; worst _43760_/A 0.3205 ns (at most 0.32), _43735_/A 0.3204 ns (at most 0.32)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lcor_tile: run once with --record, and commit it

The slew miss is 0.5 ps on three pins at the fast corner, and stands in
``signoff/pending`` until an ECO on the routed database resizes their
drivers. The record was then written by a run with ``--record``.

The utilization of 58.3% is above the 56% of the floorplan, because the
clock tree and hold repair added cells after the outline was set.

Slew fix
========

The flow's global-route estimate understates ASAP7 wire resistance: the
net of the three pins, 68 loads over 32 um, read 187 ps there and 320.5 ps
after extraction. A 10% slew margin at global routing changed nothing. A
fanout limit of 32 mended the net, but its weak buffers took 19 ps of setup
on the drain paths (setup +0.6 ps). Repair at global routing now holds
every slew to 180 ps (``flow/lcor_tile/grt_setup.tcl``), which buffered 133
nets. The figures of the rebuilt tile are given in the following table.

=========================  ===============
Figure                     Result
=========================  ===============
Setup slack, SS            +7.5 ps
Hold slack, FF             +12.5 ps
Clock latency, SS          164.0 ps
Clock skew, SS / FF        26.1 / 19.2 ps
IR drop                    0.38%
Router and DRC markers     0
Utilization                59.1%
Power, workload at TT      7.30 mW
=========================  ===============

Every check then passed, and the only failure left was the pending row for
the mended slew, which was removed. The whole run that followed gave::

    SIGNOFF PASS lcor_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The hold margin of the flow is 15 ps,
because sign-off read hold 3.3 ps below the flow and flat timing at the top
is expected to lose 4 to 6 ps more.
