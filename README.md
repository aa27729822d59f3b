# Cochranix-LCOR

Cochranix-LCOR is the space-time coded flash correlator of a SPAD lidar
receiver, built as an ASAP7 macro for 1.0625 GHz (941 ps at SS, 0.63 V,
100 C). Four 32-bit event lanes feed a control strip that decodes packets,
looks up each event's 32-chip code window in eight SRAMs and sends it to the
tile of its zone. Sixteen hardened tiles (`lcor_tile`) keep signed 12-bit
histograms of 32 lags for six macro-pixels each, and at every row end the
block drains them, with their peaks, on a 64-bit AXI4-Stream.

![Top level placed with its 16 tiles, the strip and eight SRAMs](doc/images/lcor_top_place.png)

The picture shows the placed top (run top-place-2): the 4 x 4 tile array
over the control strip, with the eight SRAMs along the south edge, the lane
FIFOs and decoder at the west end, each column's crossbar registers under
its tiles and the drain collector at the east end. It is drawn by
`make lcor_top-image` (`flow/lcor_top/image.tcl`).

The block is not signed off. The tile is routed, and its whole sign-off
run gives SIGNOFF PASS (run tile-route-1, repeated on the same GDS at
c568c2c). The top has its clock tree and a global route with no overflow;
its detailed routing, GDS and sign-off run have not been completed. The
figures below come from the commits that `runs/index.rst` names for each
run, and the top's clock-tree and global-route figures from b885026.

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
| Tile setup at SS, routed                | no negative slack              | +7.5 ps                                       | tile-route-1   |
| Tile hold at FF, routed                 | no negative slack              | +12.5 ps                                      | tile-route-1   |
| Tile clock latency and skew at SS       | 190 ps and 50 ps (plan)        | 164.0 ps and 26.1 ps                          | tile-route-1   |
| Tile IR drop                            | at most 0.5% (tile share)      | 0.38%                                         | tile-route-1   |
| Tile slew, capacitance, fanout          | Liberty and SDC limits         | met                                           | tile-route-1   |
| Tile utilization, square outline        | 56%                            | 56% at floorplan, 59.1% routed, 76.68 um die  | tile-route-1   |
| Top setup at SS, placed, ideal clock    | WNS at least -47 ps            | +36.7 ps                                      | top-place-2    |
| Top setup and hold after its clock tree | no negative slack              | +15.9 ps and +9.8 ps (estimated parasitics)   | top-route-1    |
| Top setup and hold at global route      | no negative slack              | +10.8 ps and +4.3 ps, 0 overflow              | top-route-1    |
| Clock insertion to the tile pins, SS    | 380 ps (plan), 595 ps to flops | 334.6 ps, 16 pins within 0.9 ps               | top-route-1    |
| Strip flops in the tile-pin window      | 20 ps (plan)                   | 465 to 519 ps against 462 to 482 ps, open     | top-route-1    |
| Channels between tiles                  | at most 12 um                  | 11.88 um both ways, on the track grid         | top-route-1    |
| SLVT share                              | at most 25% of cells           | 1.3% of 425,317 cells (`make cells`)          | top-route-1    |
| Block clock skew, flat                  | at most 100 ps                 | 121 ps on the first tree (estimate), open     | flat-1         |
| Top IR drop                             | at most 2.5% (top share)       | not measured yet                              |                |
| Top routing and sign-off                | SIGNOFF PASS                   | detailed routing started, not completed       |                |
| Full scan, clock gates in every tile    | every flop on a chain          | 8 chains of 6,160 flops hold all 49,286; load, capture, unload pass; 19 gates a tile | scan-1 |

## Known weaknesses

- The drain takes 640 cycles at PIXELS = 6, against a guard time of about
  400 cycles between rows (review row R3-1, open).
- The 10-cycle bound on the event path is held by assertions in the RTL of
  `lcor_top` and `lcor_tile`, since the bench may not reach inside the
  design. The tile's latency assertions assume a start from zeros and can
  fire before reset from a random start.
- The top bench holds `rst_n` low for 5 to 7 rising edges in some runs,
  under the specified minimum of 8. The design takes those resets, but the
  runs test below the specification's minimum.
- One mutant run of the top on six cores stopped inside `signoff` itself
  (FileNotFoundError on a proof file), and a repeat passed. CI runs that
  check on four cores.
- The top's detailed routing, GDS and whole sign-off run, the flat timing
  on final netlists and the scan run on the final top netlist have not been
  made. Flat timing and the scan run so far used the top after its first
  clock tree with estimated parasitics (runs flat-1, scan-1).
- The top's route stage overrides the detailed router's arguments of
  `flow/lcor_top/route.mk` on the make command line, because the router
  refuses their layer flags (DRT-0509). route.mk still names them.
- The strip's flops are 20 to 40 ps later than the tiles' flops at SS, so
  the plan's 20 ps window is missed, and func-mode paths from two tiles to
  `scan_out` missed their 376 ps budget in the flat estimate.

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
