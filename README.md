# Cochranix-LCOR

Cochranix-LCOR is the space-time coded flash correlator of a SPAD lidar
receiver, built as an ASAP7 macro for 1.0625 GHz (941 ps at SS, 0.63 V,
100 C). Four 32-bit event lanes feed a control strip that decodes packets,
looks up each event's 32-chip code window in eight SRAMs and sends it to the
tile of its zone. Sixteen hardened tiles (`lcor_tile`) keep signed 12-bit
histograms of 32 lags for six macro-pixels each, and at every row end the
block drains them, with their peaks, on a 64-bit AXI4-Stream.

![Floorplan of the routed top](doc/images/lcor_top_floorplan.png)

The picture shows the floorplan of the routed top (run top-route-3): the
4 x 4 tiles over the control strip, with the strip's units coloured, the
eight code SRAMs along the south edge and the strip repeated below at
twice the scale. It is drawn by `scripts/floorplan_picture.py` from a
routed database. The routed layout with its supply mesh is in
`doc/images/lcor_top_route.png` (`make lcor_top-image`).

The block is not signed off, and no release has been made. The tile is
routed and its whole sign-off run gives SIGNOFF PASS (recorded on this
build, run top-route-4). The top's last whole sign-off run (run
top-route-3, build of e93ed50) failed on setup (-10.8 ps), slew, clock slew
(61.4 ps against 60) and 13 router shorts at one tile edge. Each of those
misses has a fix at its cause in commits d8f3de1 to c3ca4a0, but the new
build of the top (run top-route-4) got no further than global routing,
which met setup, hold and slew but took 88 minutes, so none of the fixes
has been seen after detailed routing and the top has had no sign-off run
since. Every open item is listed in `signoff/pending` and under Known
weaknesses. The RTL was frozen at 5327b45 and changed since at d8f3de1,
where a setup miss in the report gave the reason, and at c3ca4a0, where
Icarus could not elaborate that change. The figures below name their run; a
run's commit is in `runs/index.rst`.

## Targets and results

The targets of the specification are given against the measured results in
the following table. A run name refers to its record under `runs/`, and
`runs/index.rst` gives the commit of each run.

| Target                                  | Limit                          | Result                                        | Run            |
|-----------------------------------------|--------------------------------|-----------------------------------------------|----------------|
| Sustained burst, lanes accepting        | 100%                           | 100%                                          | bench-2        |
| Sustained burst, target tiles retiring  | 100%                           | 100%                                          | bench-2        |
| Tile retire rate, two events a cycle    | 100%                           | 100%                                          | bench-1        |
| Event path, acceptance to counter write | at most 10 cycles              | 9 cycles (RTL assertion)                      | bench-1        |
| Drain of one frame (PIXELS = 6)         | within the SoC's guard time    | 640 cycles; with a guard time of 640 cycles `lane_ready` stays high | bench-2 |
| Tile setup at SS, routed                | no negative slack              | +1.6 ps                                       | top-route-4    |
| Tile hold at FF, routed                 | no negative slack              | +10.8 ps                                      | top-route-4    |
| Tile sign-off                           | SIGNOFF PASS                   | SIGNOFF PASS, 27 passed, recorded             | top-route-4    |
| Tile clock latency and skew at SS       | 190 ps and 50 ps (plan)        | 167.3 ps and 24.1 ps                          | top-route-3    |
| Tile IR drop                            | at most 0.5% (tile share)      | 0.34%                                         | top-route-4    |
| Tile utilization, square outline        | 56%, at most 5,880 um2 die     | 56.1% at floorplan, 58.8% routed, 5,879.8 um2 | top-route-4    |
| Top die area                            | at most 138,160 um2            | 138,159 um2 (346.68 x 398.52 um)              | top-route-3    |
| Top setup and hold after its clock tree | no negative slack              | +12.3 ps and +9.9 ps (estimated parasitics)   | top-route-4    |
| Top global route                        | 0 overflow, slack met          | 0 overflow, setup +20.5 ps, hold +13.5 ps, no slew miss; 88 min | top-route-4 |
| Top setup at SS, routed and signed off  | no negative slack              | -10.8 ps, 2 endpoints, open                   | top-route-3    |
| Top hold, routed and signed off         | no negative slack              | +8.7 ps, worst of SS, TT and FF               | top-route-3    |
| Top slew and capacitance                | Liberty and SDC limits         | 53 pins over 320 ps at SS (worst 380.5 ps), open | top-route-3 |
| Top clock slew at TT                    | at most 60 ps                  | 61.4 ps, 6 of 4,438 strip sinks, open         | top-route-3    |
| Tile clock pins, spread at SS and FF    | at most 30 ps                  | 21.2 ps and 16.4 ps                           | clock-window-1 |
| Strip flops around the tiles' registers | 55 ps before, 40 ps after      | all inside at SS and FF                       | clock-window-1 |
| Flops launching into the first tile row | at most 34 ps before at FF     | 15 of 304 flops up to 45.4 ps before, open    | clock-window-1 |
| Channels between tiles                  | at most 12 um                  | 11.88 um both ways, on the track grid         | top-route-1    |
| SLVT share                              | at most 25% of cells           | 1.9% of 419,376 cells (`make cells`, final)   | top-route-3    |
| Block clock skew, flat                  | at most 100 ps                 | 62.7 ps at SS, 64.8 ps at FF; insertion 548.3 ps against 595 | top-route-3 |
| Top IR drop                             | at most 2.5% (top share)       | VDD 1.56% (10.9 mV), VSS 1.34% (9.4 mV)       | top-route-3    |
| Top routing and sign-off                | SIGNOFF PASS                   | 13 router shorts at one tile edge, 1 of them in lvs, open; drc passes | top-route-3 |
| Hand-off views and their checks         | every check passes             | read-back, GDS and SDC pass (handoff-1); both levels' model checks pass with early and late models, worst port 7.7 ps | handoff-2 |
| Full scan, clock gates in every tile    | every flop on a chain          | 8 chains of 6,160 flops hold all 49,286; load, capture, unload pass on the final netlist; 19 gates a tile | top-route-3 |

The tile figures of run top-route-4 come from the sign-off run on the
build of d8f3de1, whose tile database is the one of run top-route-3
(commit e93ed50), so the tile's clock figures stand. The top figures of
run top-route-4 come from the build of c3ca4a0, and those of run
top-route-3 from the build of e93ed50.

## Known weaknesses

- The top is not signed off. The misses of its last whole sign-off run (run
  top-route-3) have fixes at their causes: the tile abstract blocks its
  whole outline, so no tile edge offers a track below M7; the lookup
  decodes the crossbar's bus select a stage early; global routing's layer
  values come from the extraction of the routed top; clock leaf buffers
  stand at their flops. Run top-route-4 got as far as global routing,
  which met setup (+20.5 ps), hold (+13.5 ps) and slew, but whose repair
  took over an hour, because every buffer it adds is routed again: first
  on the tiles' 1,024 drain outputs, each driven by a BUFx2 port buffer
  (136 ps of slew into 20 fF at the pin), and then near the congested
  channel crossings. Its detailed route and sign-off run have not been
  made.
- Global routing of run top-route-4 reached 0 overflow only after the
  router took the double-width rule off one H-tree net
  (`clk_tile_1_0_1`).
- The ECO stage on the routed top (`make lcor_top-eco`) is not part of the
  flow. On run top-route-3's database it repaired the misses and routed 865
  nets again with every other wire held, but left 19 router markers after
  6 passes (run top-eco-1). The 1,101 markers of the earlier trial were the
  router's own check at the edges of its boxes on wires that sign-off's
  drc passes.
- The hand-off gives each level a late and an early timing model at SS
  and FF, which the SoC must read as max and min libraries. With both,
  every port of the top is within 7.7 ps of flat timing (run handoff-2).
  The top's own flow and sign-off still read the tile's late model alone,
  so hold at top registers fed by tile outputs reads up to about 10.6 ps
  optimistic at FF there; flat timing of both netlists covers it.
- At FF, 15 of the 304 strip flops that launch into the first tile row lie
  up to 45.4 ps before their tile, against the window of 34 ps that the
  specification derives; each of those paths meets hold in the flat timing
  (run clock-window-1).
- The drain takes 640 cycles at PIXELS = 6, so the SoC must leave a guard
  time of at least 640 cycles between rows, against the requirements'
  figure of about 400 cycles, which belongs to 4 macro-pixels (review row
  R3-1, kept open with this reason).
- The 10-cycle bound on the event path is held by assertions in the RTL of
  `lcor_top` and `lcor_tile`, since the bench may not reach inside the
  design.
- Mutants that survive (top 12, 106, 109; tile 2, 5, 17, 97, 102, 104 in
  run bench-2) are named in its record with the run that catches them or
  the reason that no port behaviour differs. Coverage, gate-level and
  four-state runs were not repeated on the changed bench.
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
`make lcor_top-rc` compares global routing's parasitics of the top with
sign-off's extraction, and `make lcor_top-eco` runs the ECO stage outside
the flow.

The flow of one level through placement, with its checks:

    make lcor_tile-ci
    make lcor_top-ci

`build/` holds every result and is rebuilt from the committed files.
