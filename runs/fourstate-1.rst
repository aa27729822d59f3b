.. ============================================================================
.. fourstate-1.rst : four-state reset run of the block
.. ============================================================================

=====================================
Run fourstate-1: four-state reset
=====================================

``scripts/fourstate.sh`` (``make fourstate``) runs the whole block in Icarus
Verilog from unknown inputs through reset, the row protocol and one drain
with no events. Every control output must be known after reset, and every
beat of the frame known and zero.

On commit 50c2055 the run failed::

    FOURSTATE FAIL beat 0 is 0800800800800800, not zero

An empty head's zone field is unknown in four-state simulation. The
decoder looked up the zone's priority pointer with it, so the grant was
unknown although the request was 0. The unknown grant reached the tile's
update valid, and the counter's saturation branch turned it into -2048 in
every lag. In hardware the grant is 0 there, since every candidate grant
already contains the request. The grant was qualified by the request
again (commit 3c47e8b), and the run passed in 10.8 s.

The check was seen to fail on bad inputs: a ``res_tvalid`` register without
reset (unknown in cycle 8), a decoder state register without reset
(watchdog), a missing RTL file, Icarus 12 in place of 13, and a run without
its final line. A tile whose counter wipe ignores reset still passes,
because leaving the sync state clears every tile before any frame.
