.. ============================================================================
.. tile-place-1.rst : tile floorplan and placement at 941 ps
.. ============================================================================

======================================
Run tile-place-1: tile placement
======================================

The tile was taken from a clean build through global placement, detailed
placement and repair (``make lcor_tile-clean lcor_tile-repair lcor_tile-ci``,
4 threads, about 6 minutes) with PIXELS = 6, every flop swapped to SDFH
and the RTL's 19 clock gates kept.

Floorplan
=========

The outline is computed from the synthesized area plus the scan swap's
growth (2,907 + 204 um2) at 56% utilization, which gives a 74.52 um core in
a 76.68 um die. Every signal pin is on the south edge, with ``clk`` at its
centre. The lag bank's counter flops are fenced into eight full-height
columns of 288 flops each (four lags a column). Fencing whole slices was
tried first and failed, because the global placer keeps every other cell
out of a region::

    [ERROR GPL-0301] Utilization exceeds 100%.

so only the counters are fenced, and the adders and read logic are drawn
next to them by their nets. The drain logic and the peak finder sit in a
central spine above the drain pins.

Results
=======

The figures at each stage are given in the following table.

===================  ==========  ==========  ===  ======  ===========  ====
Stage                WNS flow    WNS func    TNS  Cells   Utilization  SLVT
===================  ==========  ==========  ===  ======  ===========  ====
global placement     +10.2 ps    +59.9 ps    0    20,952  52.9%        0%
detailed placement   +13.9 ps    +58.2 ps    0    20,952  52.9%        0%
repair               +8.9 ps     +57.8 ps    0    20,976  53.0%        0%
===================  ==========  ==========  ===  ======  ===========  ====

The worst flow path is ``scan_en`` to the SE pins of the lag-bank
counters, four levels, which is constant in both sign-off modes::

     8.9 ps    4 levels  scan_en -> u_lag_bank.g_lag[24].g_row[3].count[11]$_SDFF_PP0_/SE

With ``scan_en`` at 0, the worst path runs from the drain beat register to
the peak finder's pair registers, 16 to 17 levels, at +57.8 ps.

Utilization is 56% at the floorplan and 53% after placement, because
timing-driven placement removed about 3,170 of the synthesis buffers. The
clock tree and hold repair will add cells again, so the outline was kept.

Not checked in this run: hold (ideal clocks, no stitched chains), clock
tree, routing and every sign-off check but the early one, which gave
SIGNOFF PARTIAL with no failure.
