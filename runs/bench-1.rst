.. ============================================================================
.. bench-1.rst : first bench and mutant runs of both levels
.. ============================================================================

=============================
Run bench-1: benches
=============================

Both benches were written from the interface specification by engineers
who did not write the RTL, and were run by ``signoff run ... --only
design,bench``. Mutant runs were made once for information.

Tile bench
==========

All six runs pass (0.18 s of simulation for all six). The workload run
prints ``FIGURE retire_pct 100``. The mutant check caught 27 of 30 mutants
over all modules and 16 of 20 in control logic. The survivors are the
reset term of the code pin registers' clock enables (2, 102), a clock-gate
enable stuck at 1 (5), the held peak of macro-pixel 5 (17, 97, 104) and a
bit of the peak finder's running comparison (99).

Top bench
=========

All eleven runs pass (4.3 s of simulation). The figures are given in the
following table.

========================  =====  ================
Figure                    Value  Run
========================  =====  ================
burst_accept_pct          100    test=workload
burst_retire_pct          100    test=workload
drain_cycles              640    test=workload
ready_low_cycles          634    test=workload
single_zone_accept_pct    50     test=saturate
========================  =====  ================

The mutant check (24 minutes on two cores) caught 28 of 30 and 17 of 20.
Survivor 17, a saturation bit in one tile, showed that the saturation run
drove two tiles only. The run now pushes every tile and lag past both
limits. Survivors 11 and 102 are hidden by the clear at the end of the sync
state, and 103 and 105 change no port behaviour that the bench could find.
