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
