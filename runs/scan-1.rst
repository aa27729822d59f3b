.. ============================================================================
.. scan-1.rst : scan chain trace and shift simulation
.. ============================================================================

=====================================================
Run scan-1: scan shift through every chain
=====================================================

``scripts/scan_shift.py`` traces every chain from the gate netlist and then
simulates the shift in Verilator 5.046, with the tile instances as their
gate netlist, the SRAMs as ``tb/macros/fakeram7_128x64.sv`` and the cells as
models written at run time from the platform's Liberty files. The runs used
the routed tile netlist (``build/snap/tile_views/lcor_tile.v``) and a top
netlist written by ``make scan-netlist`` from the frozen database after the
top's clock tree (``build/snap/4_cts.odb``), since the top has no final
netlist yet. The scripts were run uncommitted, on commit 430230e::

    make scan-netlist SCAN_TOP_ODB=build/snap/4_cts.odb SCAN_TILE_NETLIST=build/snap/tile_views/lcor_tile.v
    make scan SCAN_TILE_NETLIST=build/snap/tile_views/lcor_tile.v SCAN_TOP_NETLIST=build/scan/lcor_top.v

Method
======

The trace follows each ``scan_in`` bit through buffers and inverters to an
SI pin, on from the flop's QN, and through a tile instance's ``scan_in`` to
the ``scan_out`` that the tile's own trace reached, until a ``scan_out``
port. A fork, a dead end, a flop met twice, a register without scan or a
count that differs from the netlist's registers fails the run. The SE and
CLK pins of every scan flop, clock gate, tile and SRAM are also traced back
to ``scan_en`` and ``clk``.

The bench resets the block, shifts 256 bits more than the longest chain
with ``scan_en`` high and checks each bit at ``scan_out`` against the bit
shifted in one chain length earlier, with the chain's inversion. Each
pattern then gets one capture cycle with ``scan_en`` low, and its unload
loads the next. The expected capture of a flop is its D pin, sampled 100 ps
before the capture edge, if its CLK pin rose at that edge, and otherwise
its loaded value, which follows from the bits shifted in and the trace's
inversions. No part of it is read through the chains.

Registers update by nonblocking assignment and every buffer and clock gate
is a continuous assignment, so each clock edge reaches every flop before any
register output changes. With a 10 ps clock-to-output delay on every
register and SRAM output, the tile gave the same counts (compile 149 s,
simulation 18 s), and so did Icarus Verilog 13, run by hand on the same
generated files (214 s).

Results
=======

Both levels passed. The chains of the top are given in the following table.
Every link is a QN output, so the inversions equal the flops, with no
inverter on any link.

=====  ======  ==========  ===========================================
Chain  Flops   Strip       Tiles, both chains each
=====  ======  ==========  ===========================================
0      6,160   554         0, 4
1      6,161   555         8, 12
2      6,161   555         1, 5
3      6,161   555         9, 13
4      6,160   554         2, 6
5      6,161   555         10, 14
6      6,161   555         3, 7
7      6,161   555         11, 15
=====  ======  ==========  ===========================================

The 49,286 flops on the chains are the 4,438 strip flops and 16 times the
tile's 2,803 (chains of 1,401 and 1,402), every register of the netlist.
``scan_en`` reached 49,711 pins and ``clk`` 49,719. The run's figures are
given in the following table.

=====================  ==================  ==================
Figure                 ``make scan-tile``  Top (``make scan``)
=====================  ==================  ==================
Cells simulated        24,601              425,325
Cycles                 5,884               18,758
Bits checked, capture  8,409               98,572
Bits checked, flush    524                 2,078
Captured bits changed  3,987               41,119
Bits held at capture   405                 14,232
Compile                28 to 35 s          335 to 360 s
Simulation             under 1 s           18 to 22 s
Peak memory            0.5 GB              4.3 GB
Wall time              39 to 43 s          403 to 427 s with the tile
=====================  ==================  ==================

"Held" bits belong to flops behind a clock gate that was closed at the
capture edge. Of the top's compile, about 200 s are Verilator's own
conversion, on one thread, and 110 s the C++ build on three jobs.

Failures
========

The first bench did all its work in one initial block, which Verilator
turned into a single coroutine in a 57 MB C++ file. Two compilers of the
top reached 9 and 11 GB and were stopped. The work now runs in untimed
processes started by events, and the largest compile took 4.3 GB.

The top with the 10 ps clock-to-output delay was stopped when one C++
compile passed 16 GB, so that variant was run on the tile only.

Faulty tile netlists from ``scripts/scan_mutant.py`` (``make scan-faults``,
one pattern) all failed, as given in the following table.

====================  ===============================================================
Fault                 Result
====================  ===============================================================
scan-enable-register  capture 1,290 of 1,401 and 1,336 of 1,402 wrong, flush passed
                      until the last sample, register without scan, SE of 2,822 pins
                      from a register
scan-enable-tied      one flop's SE tied low: flush 143 of 260 and capture 587 of
                      1,401 wrong in chain 0, SE from a tie cell
broken-chain          one SI moved to its flop's D: chain 0 ends nowhere, 215 errors,
                      no simulation
unreadable-line       ``'(' expected, found 'endmodule'`` at the added line
====================  ===============================================================

The case of finding DR-8 in the Cochranix-LCOR Design Review, a tile whose
``scan_en`` passes one register, was also run at the top. Every flush bit passed, and the unloads failed in
every chain, as given in the following table (two patterns).

=====  =================  =====
Chain  Capture wrong      Flush
=====  =================  =====
0      6,073 of 12,320    0
1      9,122 of 12,322    0
2      9,175 of 12,322    0
3      8,680 of 12,322    0
4      7,305 of 12,320    0
5      10,543 of 12,322   0
6      7,424 of 12,322    0
7      5,865 of 12,322    0
=====  =================  =====

A missing netlist (``SCAN FAIL missing``), no ``verilator`` on the path
(``SCAN FAIL verilator not found``) and a time limit of 25 s (``SCAN FAIL
verilator passed the time limit``, with the compilers ended) each failed
the run.

Not run
=======

The final netlists of the tile and top do not exist yet; the top was run
from its database after the clock tree, before routing and hold repair.
Icarus and the clock-to-output delay were run on the tile only. The run is
two-state, so unknown values are not seen and the SRAM arrays start at
zero. The expected capture comes from the netlist's own logic, so the run
checks the scan path, the enable's timing and the clock gates at capture,
not the function of the logic.
