# Cochranix-LCOR

Cochranix-LCOR is the space-time coded flash correlator of a SPAD lidar
receiver, built as an ASAP7 macro for 1.0625 GHz (941 ps at SS, 0.63 V,
100 C). Four 32-bit event lanes feed a control strip that decodes packets,
looks up each event's 32-chip code window in eight SRAMs and sends it to the
tile of its zone. Sixteen hardened tiles (`lcor_tile`) keep signed 12-bit
histograms of 32 lags for six macro-pixels each, and at every row end the
block drains them, with their peaks, on a 64-bit AXI4-Stream.

![Top level routed with its 16 tiles, the strip and eight SRAMs](doc/images/lcor_top_route.png)

The picture shows the routed top (run top-route-3): the
4 x 4 tile array over the control strip, with the eight SRAMs along the
south edge, the M7 to M9 supply straps over the whole die and the strip's
logic in the channels between the SRAMs and the tiles. It is drawn by
`make lcor_top-image` (`flow/lcor_top/image.tcl`) from the newest
database; the placed top of run top-place-2 is in
`doc/images/lcor_top_place.png`.

The block is not signed off. The tile is routed, and its whole sign-off
run gives SIGNOFF PASS (run top-route-3). The top is routed to GDS, and
its whole sign-off run fails on setup (-10.8 ps), slew, clock slew (61.4
ps against 60) and 13 router shorts at one tile edge, which lvs sees too;
IR drop, hold and the gate-level runs now pass. Every miss is listed in
`signoff/pending` and in `runs/top-route-3.rst`. The RTL is frozen at
5327b45: from then on an RTL change needs a reason from a report, a review
finding or a failing test. The figures below for both levels come from
the build of e93ed50, which has the RTL of 5327b45; the other figures come
from the commits that `runs/index.rst` names for each run.

## Targets and results

The targets of the specification are given against the measured results in
the following table. A run name refers to its record under `runs/`.

| Target                                  | Limit                          | Result                                        | Run            |
|-----------------------------------------|--------------------------------|-----------------------------------------------|----------------|
| Sustained burst, lanes accepting        | 100%                           | 100%                                          | bench-1        |
| Sustained burst, target tiles retiring  | 100%                           | 100%                                          | bench-1        |
| Tile retire rate, two events a cycle    | 100%                           | 100%                                          | bench-1        |
| Event path, acceptance to counter write | at most 10 cycles              | 9 cycles (RTL assertion)                      | bench-1        |
| Drain in the guard time                 | about 400 cycles               | 640 cycles (PIXELS = 6), open: R3-1           | bench-1        |
| Tile setup at SS, routed                | no negative slack              | +1.6 ps                                       | top-route-3    |
| Tile hold at FF, routed                 | no negative slack              | +10.8 ps                                      | top-route-3    |
| Tile clock latency and skew at SS       | 190 ps and 50 ps (plan)        | 167.3 ps and 24.1 ps                          | top-route-3    |
| Tile IR drop                            | at most 0.5% (tile share)      | 0.34%                                         | top-route-3    |
| Tile slew, capacitance, fanout          | Liberty and SDC limits         | met                                           | top-route-3    |
| Tile utilization, square outline        | 56%                            | 56.1% at floorplan, 58.8% routed, 76.68 um die | top-route-3   |
| Top setup at SS, placed, ideal clock    | WNS at least -47 ps            | +36.7 ps                                      | top-place-2    |
| Top setup and hold after its clock tree | no negative slack              | +8.1 ps and +10.0 ps (estimated parasitics)   | top-route-3    |
| Top setup and hold at global route      | no negative slack              | +21.4 ps and +9.4 ps, 0 overflow              | top-route-3    |
| Top setup at SS, routed and signed off  | no negative slack              | -10.8 ps, 2 endpoints, open                   | top-route-3    |
| Top hold, routed and signed off         | no negative slack              | +8.7 ps, worst of SS, TT and FF               | top-route-3    |
| Top slew and capacitance                | Liberty and SDC limits         | 53 pins over 320 ps at SS (worst 380.5 ps), open | top-route-3 |
| Top clock slew at TT                    | at most 60 ps                  | 61.4 ps, 6 of 4,438 strip sinks, open         | top-route-3    |
| Clock insertion to the tile pins, SS    | 380 ps (plan), 595 ps to flops | 339.1 to 360.4 ps routed, spread 21.2 ps against 20, open | top-route-3 |
| Strip flops in the tile-pin window      | 20 ps (plan)                   | 447.7 to 501.8 ps against 479.1 to 499.1 ps, 3,346 outside, open | top-route-3 |
| Channels between tiles                  | at most 12 um                  | 11.88 um both ways, on the track grid         | top-route-1    |
| SLVT share                              | at most 25% of cells           | 1.9% of 419,376 cells (`make cells`, final)   | top-route-3    |
| Block clock skew, flat                  | at most 100 ps                 | 62.7 ps at SS, 64.8 ps at FF; insertion 548.3 ps against 595 | top-route-3 |
| Top IR drop                             | at most 2.5% (top share)       | VDD 1.56% (10.9 mV), VSS 1.34% (9.4 mV)       | top-route-3    |
| Top routing and sign-off                | SIGNOFF PASS                   | routed; 13 router shorts at one tile edge, 1 of them in lvs, open; drc passes | top-route-3 |
| Full scan, clock gates in every tile    | every flop on a chain          | 8 chains of 6,160 flops hold all 49,286; load, capture, unload pass on the final netlist; 19 gates a tile | top-route-3 |

## Known weaknesses

- The drain takes 640 cycles at PIXELS = 6, against a guard time of about
  400 cycles between rows (review row R3-1, open).
- The 10-cycle bound on the event path is held by assertions in the RTL of
  `lcor_top` and `lcor_tile`, since the bench may not reach inside the
  design. The tile's assertions start at the first clock edge with its
  reset asserted, so a netlist run from random flop values passes.
- The top bench holds `rst_n` low for 5 to 7 rising edges in some runs,
  under the specified minimum of 8. The design takes those resets, but the
  runs test below the specification's minimum.
- One mutant run of the top on six cores stopped inside `signoff` itself
  (FileNotFoundError on a proof file), and a repeat passed. CI runs that
  check on four cores.
- The top misses sign-off on setup (-10.8 ps at SS on 2 endpoints), 53
  slew misses at SS and 61.4 ps of clock slew at TT on 6 strip sinks.
  Resistance-aware layer assignment took most of the long strip nets off
  M2 and M3, but the routed wires still read slower than global routing's
  estimate.
- The router left 13 shorts on M6 at the west edge of the second tile
  column (x = 91.8 um), where nets from the buffers beside the tiles drop
  from an M7 track over the tile's edge onto its supply strap; lvs sees 1
  of them. The denser M7 grid of run top-route-3 left fewer M7 tracks in
  the channels. A routing ECO that gave guides to the marked nets alone
  made 1,101 new markers around the kept wires and was stopped (run
  top-route-3).
- A trial timing ECO on the routed top (`make lcor_top-eco`, outside the
  flow) routed the whole top again, since the router does not keep the
  wires of nets that it is given guides for, and made the top worse (run
  top-route-2). Its count of router markers repeats the loop of the route
  checks (`duplicates` reports it).
- After routing, the tiles' clock pins spread over 21.2 ps at SS against
  the tree's 20 ps, and the strip's flops (447.7 to 501.8 ps) mostly lie
  outside the plan's 20 ps window around the tiles' flops (479.1 to 499.1
  ps).
- Flat timing of the final netlists (`make flat-timing`, run top-route-3)
  fails only on the sign-off's setup miss (-10.8 ps at SS in func); hold,
  insertion (548.3 ps), block skew and tile skew pass in both modes.
## Layout of the repository

| Folder        | Contents                                                         |
|---------------|------------------------------------------------------------------|
| `rtl/`        | SystemVerilog of both levels, one module per file                |
| `model/`      | reference model of the block, a SystemVerilog package            |
| `tb/`         | tile and top benches, the four-state bench, macro and cell models|
| `designs/`    | design descriptions of the tile and the top                      |
| `constraints/`| SDC by level and mode (`func`, `shift`), in ps and fF            |
| `flow/`       | Tcl of the layout flow: common procedures and one folder a level |
| `mk/`         | make fragments of each level and of the checks                   |
| `scripts/`    | the project's own checks and reports                             |
| `signoff/`    | sign-off configurations, locked limits and open items            |
| `doc/`        | specification, interface, review table and integration notes     |
| `runs/`       | table of runs and a record of each run that decided something    |

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off, together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys with its built-in `read_slang`, Verilator 5, Icarus Verilog 13
and KLayout. Only SIGNOFF PASS from `signoff run` is a sign-off.

## Use

The checks of every landing, which `.ci/run` runs:

    make ci

The benches of both levels alone:

    make test

Every level to GDS, the sign-off runs and the project's own scripts
(hours, outside CI), and the hand-off views:

    make signoff
    make handoff

The project's own checks alone: `make scan`, `make flat-timing`,
`make cells`, `make fourstate`, `make lcor_tile-clock`, `make lcor_top-clock`.

The flow of one level through placement, with its checks:

    make lcor_tile-ci
    make lcor_top-ci

`build/` holds every result and is rebuilt from the committed files.
