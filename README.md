# Cochranix-LCOR

Cochranix-LCOR is the space-time coded flash correlator of a SPAD lidar
receiver, built as an ASAP7 macro for 1.0625 GHz (941 ps at SS, 0.63 V,
100 C). Four 32-bit event lanes feed a control strip that decodes packets,
looks up each event's 32-chip code window in eight SRAMs and sends it to the
tile of its zone. Sixteen hardened tiles (`lcor_tile`) keep signed 12-bit
histograms of 32 lags for six macro-pixels each, and at every row end the
block drains them, with their peaks, on a 64-bit AXI4-Stream.

![Floorplan of the routed top](doc/images/lcor_top_floorplan.png)

The picture shows the floorplan of the routed top (run top-route-11):
the 4 x 4 tiles over the control strip, with the strip's units coloured,
the eight code SRAMs along the south edge and the strip repeated below at
twice the scale. It is drawn by `scripts/floorplan_picture.py` from the
final database. The routed layout is in `doc/images/lcor_top_route.png`
(`make lcor_top-image`, same run).

**Both levels pass the sign-off command and every check of the project,
on this commit's RTL (run top-route-11).** The run is `make signoff
THREADS=10 SIGNOFF_ARGS=--record` on the tile build of run clean-1 and
the top laid out from synthesis; `make` on this commit finds every stamp
of both levels equal to that build's. The top's sign-off run gives
SIGNOFF PASS, 29 passed, with `signoff/pending` empty: setup +15.1 ps at
SS, hold +2.2 ps at FF, clock slew 26.2 ps at TT, IR drop 1.55%, and
routing, drc, lvs, mutants and gate-level simulation pass. The tile's
run in the same command gives SIGNOFF PASS, 27 passed. Flat timing of
both netlists passes (setup +8.0 ps at SS, hold +2.2 ps at FF, block skew
49.3 ps at SS against 100 ps), and so do `make lcor_top-clock`
(every window of the specification's section 7), `make lcor_tile-clock`,
`make cells`, `make scan`, `make fourstate`, `make lcor_tile-check`,
`make lcor_top-check` and `make handoff`. The margins are thin: hold
+2.2 ps at FF, and the top model's scan output 8.1 ps from flat timing
against 10 ps. Release 1.0 (tag `v1.0`, see Release
below) is an earlier, unsigned build (run top-route-7). The RTL was
frozen at 5327b45 and changed since at d8f3de1, where a setup miss in the
report gave the reason, at c3ca4a0, where Icarus could not elaborate that
change, and at 84dd7a4, where the zone allocator's priority was
repaired. The figures below name their run; a run's commit is in
`runs/index.rst`.

## Targets and results

The targets of the specification are given against the measured results in
the following table. A run name refers to its record under `runs/`, and
`runs/index.rst` gives the commit of each run.

| Target                                  | Limit                          | Result                                        | Run            |
|-----------------------------------------|--------------------------------|-----------------------------------------------|----------------|
| Sustained burst, lanes accepting        | 100%                           | 100%                                          | bench-3        |
| Sustained burst, target tiles retiring  | 100%                           | 100%                                          | bench-3        |
| Tile retire rate, two events a cycle    | 100%                           | 100%                                          | bench-1        |
| Event path, acceptance to counter write | at most 10 cycles              | 9 cycles (RTL assertion)                      | bench-3        |
| Lanes sharing one zone                  | each of 3 or 4 lanes at least a quarter of the cycles | 100 of 200 cycles each of four lanes, 133 or 134 each of three; the zone retires two events a cycle | bench-3 |
| Drain of one frame (PIXELS = 6)         | within the SoC's guard time    | worst case 650 cycles, which sets the guard time (specification, section 4.2); with events at full rate from 650 cycles `lane_ready` stays high | bench-3 |
| Tile setup at SS, routed                | no negative slack              | +1.6 ps                                       | top-route-11   |
| Tile hold at FF, routed                 | no negative slack              | +10.8 ps                                      | top-route-11   |
| Tile sign-off                           | SIGNOFF PASS                   | SIGNOFF PASS, 27 passed, recorded             | top-route-11   |
| Tile clock latency and skew at SS       | 190 ps and 50 ps (plan)        | 167.3 ps and 24.1 ps                          | top-route-11   |
| Tile IR drop                            | at most 0.5% (tile share)      | 0.34%                                         | top-route-11   |
| Tile utilization, square outline        | 56%, at most 5,880 um2 die     | 56.1% at floorplan, 58.8% routed, 5,879.8 um2 | top-route-4    |
| Top die area                            | at most 138,160 um2            | 138,159 um2 (346.68 x 398.52 um)              | top-route-11   |
| Top setup and hold after its clock tree | no negative slack              | +11.0 ps and +11.2 ps (estimated parasitics)  | top-route-11   |
| Top global route                        | 0 overflow, slack met          | 0 overflow; setup -7.5 ps with `scan_en` held (the tile reset and the drain's beat index into tile 12, mended by the ECO stage), -10.8 ps with it free; hold +14.4 ps; 133 min | top-route-11 |
| Top setup at SS, routed and signed off  | no negative slack              | +15.1 ps                                      | top-route-11   |
| Top hold, routed and signed off         | no negative slack              | +2.2 ps at FF, worst of SS, TT and FF         | top-route-11   |
| Top slew and capacitance                | Liberty and SDC limits         | no miss                                       | top-route-11   |
| Top clock slew at TT                    | at most 60 ps                  | 26.2 ps (sign-off's clocks check)             | top-route-11   |
| Tile clock pins, spread at SS and FF    | at most 30 ps, latest 380 ps   | 20.4 ps and 11.2 ps, latest 334.8 ps          | top-route-11   |
| Strip flops around the tiles' registers | 55 ps before, 40 ps after      | 22.4 ps before and 26.9 ps after at SS, 28.2 ps before and 9.1 ps after at FF | top-route-11 |
| Flops launching into the first tile row | at most 34 ps before at FF     | 23.2 ps                                       | top-route-11   |
| Channels between tiles                  | at most 12 um                  | 11.88 um both ways, on the track grid         | top-route-1    |
| SLVT share                              | at most 25% of cells           | 2.0% of 428,947 tile cells, 6.4% of the top's own (`make cells`, final) | top-route-11 |
| Block clock skew, flat                  | at most 100 ps                 | 49.3 ps at SS, 47.2 ps at FF; insertion 525.6 ps against 595 | top-route-11 |
| Flat timing of both netlists            | no negative slack              | setup +8.0 ps at SS, hold +2.2 ps at FF in func and shift; FLAT TIMING PASS | top-route-11 |
| Top IR drop                             | at most 2.5% (top share)       | VDD 1.55% (10.9 mV), VSS 1.34%                | top-route-11   |
| Top routing and sign-off                | SIGNOFF PASS                   | SIGNOFF PASS, 29 passed, recorded, `signoff/pending` empty; routing, drc and lvs pass | top-route-11 |
| Hand-off views and their checks         | every check passes             | `make handoff` on the final build: read-back, GDS, SDC and both levels' model checks pass with early and late models, worst port 8.1 ps (top's scan output at SS) | top-route-11 |
| Full scan, clock gates in every tile    | every flop on a chain          | 8 chains of 6,176 to 6,177 flops hold all 49,414; load, capture and unload pass on the final netlists; 19 gates a tile | top-route-11 (`make scan`) |

The figures of run top-route-11 come from one build of both levels. The
tile is the build of run clean-1, made from an empty build folder on
commit d822963, whose tile stamps equal this commit's. The top was built
from synthesis with the stage inputs of commit 84dd7a4 through its hold
ECO stage, and of commit 7a4b5b0 for its flavour and final stages; those
of this commit are equal. Its sign-off runs are recorded in
`runs/signoff.csv`. Rows that name an earlier run come from builds whose
records under `runs/` give their commits: the tile's outline and
utilization (top-route-4) and the channels (top-route-1) have not changed
since, and the benches' rates (bench-1, bench-3) are of the RTL.

## Known weaknesses

- A clean `make signoff` takes longer than one working session of eight
  hours. In run clean-1 the tile took 47 minutes to its views; in run
  top-route-11 the top took 10 minutes to placement, 6 to its clock tree,
  133 to the end of global routing, 83 for detailed routing, 94 for the
  ECO stage, 12 for the hold ECO and flavour stages and 6 for the final
  stage, and the two sign-off runs about 40 minutes. The stamps let a
  stopped run go on from its last whole stage in the same build folder.
  The repair after global routing (`repair_design`) took 6,149 s of the
  global routing stage in run top-route-11. A profile of it (`perf`, 60 s
  and 30 s) puts 71 to 80% of its time in tree walks inside the global
  router's incremental runs (its overflow counts), which the repair
  starts as it goes, and little in the repair's own work. Repairing on
  the placement estimate and routing the changed nets once afterwards
  would avoid it, and was not tried. The ECO stage routes every net a
  second time (88 minutes in run top-route-11).
- Global routing took 88 minutes in run top-route-4 and 96 in run
  top-route-5, most of it in the repair after routing, which routes every
  buffer it adds again: first on the tiles' 1,024 drain outputs, each
  driven by a BUFx2 port buffer because the tile's constraints load its
  outputs with 5 fF, and then near the congested channel crossings. It
  reached 0 overflow only after the router took the double-width rule off
  one H-tree net (`clk_tile_1_0_1`) and with M7 held back by 10% instead
  of 25%. Detailed routing took 78 minutes in run top-route-5 and 95 in
  run top-route-6, and both times ended with 2 M6 shorts of the same nets
  at the west edges of tiles 2 and 3; the ECO's full routing of run
  top-route-7 left 4 markers of the same kind at tile 2. The nets run
  north on an M7 track just inside the tile's edge, because every M7
  track at the channel's edge is taken, and drop to M6 there, so the
  via's M6 enclosure lies in the tile's M6 obstruction. V6 obstructions
  inside the tiles' edges (added by the ECO stage) did not stop it: the
  global router offers M6 in the gcells that straddle a tile's west or
  east edge (288 such guides of 123 nets within the tiles' height, run
  top-route-7, section 6). M6 obstructions over the channel side of those
  gcells took that to 151 guides of 97 nets at global routing, with 0
  overflow, but the detailed router keeps to them too and stayed at 107
  to 119 markers from its 22nd pass on, all at the tiles' edges (run
  top-route-8). Since release 1.0 the global routing stage takes them
  off again before it writes its database (`grt_check.tcl`), so that
  they steer only the global router's guides: in run top-route-9 detailed
  routing then ended with no marker, and the ECO stage too.
- The hold ECO stage (`flow/lcor_top/eco_hold.tcl`) routes its changed
  nets against held wiring, which the router does not judge by its corner
  and line-end rules. In run top-route-9 its first round left one M4
  corner spacing marker beside a held net. From round 2 (commit 229b961)
  the nets at the markers and the nets wholly within 2 um of them keep
  their wiring as their own, so the router judges the marker by all its
  rules; that round mended the marker with 19 such nets. Keeping as their
  own every net with any wiring near the marker (209 nets, clock leaves
  among them) made 5 new markers elsewhere along them, and freeing the
  nets over the markers made 2 and then 12. At a marker between long nets
  the router may again move them along their whole length. The ECO and
  hold ECO stages share their snapshot, legalisation, changed-net and
  global-route procedures in `eco_lib.tcl` since commit f5c8e06; on run
  top-route-9's `5_eco.odb` the hold stage then wrote a
  byte-identical `5_eco_hold.odb`.
- The H-tree and the strip's branch are balanced on estimated wires, and
  routing moves them apart: the specification's clock windows (section
  7) are met only by three sizings on the routed top. The ECO stage sizes
  the 30 H-tree buffers and the strip's branch buffer on the extracted
  loads (`flow/lcor_top/eco_clock.tcl`) and then routes every net again,
  which changes the clock loads once more; the hold ECO stage sizes the
  strip's branch buffer again on its own extraction and routes its two
  nets, one of which is also the trunk's net to the H-tree; and the
  flavour stage (`flow/lcor_top/eco_flavour.tcl`) moves H-tree buffers
  between the SLVT and LVT flavours of their size, which routes nothing,
  so that its figures are those of the result. In run top-route-11 the
  hold ECO stage's forecast of the strip (30.4 ps after its reference at
  SS) came out at 46.2 ps (limit 40 ps), and the flavour stage brought it
  to 26.9 ps with every other window within its limit. The forecasts of
  the two sizing stages do not survive their own routing; keeping the
  clock nets' wiring through the ECO's reroute, or routing the trunk
  apart from the strip's branch, was not tried. The flavour stage has
  room only as long as the tiles' latest clock pin stays under 380 ps at
  SS (334.8 ps in run top-route-11).
- Global routing asks for 25 ps more hold at the tiles' clock pins during
  its repair (run top-route-5), so that the hold buffers for the tiles'
  later clocks after routing come before detailed routing. It took the
  routed top's hold misses from 75 endpoints to 44 (-17.8 to -10.6 ps),
  not to none, and cost setup at global routing (+20.5 to -8.0 ps) on
  nets that reach several tiles, where buffers for a later tile load the
  branch to an earlier one.
- The ECO stage repairs the routed top with its own extraction and then,
  by default (`TOP_ECO_ROUTE = reroute`, since commit 5be68a7), takes the
  wires off every signal net, keeps the guides and routes the whole top
  again: 95 minutes on 12 threads in run top-route-7, against about 30
  for a round that holds the other nets. Held wiring is not judged by the
  router's line-end and corner rules, so the held round left 72 markers
  beside it (run top-route-5), and a round that kept every net's wiring
  as its own stopped at DRT-1231 (run top-route-6); both stay as options
  (`held`, `full`). As every wire moves, the repair asks for 10 ps of
  margin; sign-off then read setup +6.1 ps and hold +7.1 ps. The stage
  clears every instance's pin access before the router runs and extracts
  only in sessions that write no database, because the router crashed
  writing back pin access and extraction drops the router's patches (run
  top-route-4, sections 7 and 8). The mode is set in `mk/lcor_top.mk`;
  an older `TOP_ECO_ROUTE` line stays in `flow/lcor_top/route.mk` until
  the stages that sum that file are built again, and the command line
  overrides it.
- Routed, the tiles' clock pins arrive 12.7 to 31.8 ps later at FF than
  global routing estimates, while the tree holds them within 1 ps there
  (run top-route-7, section 3); the hold that this costs at the tiles'
  inputs is repaired after routing.
- A trial repair of the clock trunk in the ECO (repeaters on the root net
  of the H-tree, stronger trunk buffers) brought the tiles' clock pins to
  a spread of 24.5 ps at SS, but the latest pin stayed at 391.4 ps and
  the strip's early flops at 77.1 ps, so it is not part of the flow (run
  top-eco-2, section 5).
- The hand-off gives each level a late and an early timing model at SS
  and FF, which the SoC must read as max and min libraries. Since release
  1.0 the views fold each level's derates into their setup and hold
  constraints (`flow/lib/fold_derates.tcl`), which `write_timing_model`
  leaves out, and the models' check judges them with the derates on both
  sides: on the databases of run top-route-7 every port of the top is
  within 7.9 ps of flat timing and every port of the tile within 6.6 ps
  (run flat-2). Release 1.0's models are without the fold, up to 47.6 ps
  optimistic at the top's scan enable. The top's own flow and sign-off
  read the tile's late model alone, so hold at top registers fed by tile
  outputs reads up to about 10.6 ps optimistic at FF there; flat timing
  of both netlists covers it.
- The drain takes up to 650 cycles at PIXELS = 6, and the guard time
  that the SoC must leave between rows (specification, section 4.2) is
  set by it, against the requirements' figure of about 400 cycles, which
  belongs to 4 macro-pixels (review row R3-1, kept open with this
  reason).
- The 10-cycle bound on the event path is held by assertions in the RTL of
  `lcor_top` and `lcor_tile`, since the bench may not reach inside the
  design.
- Mutants that survive (top 12, 106, 109; tile 2, 5, 17, 97, 102, 104 in
  run bench-2, and top 107 in run bench-3) are named in those runs'
  records with the run that catches them or the reason that no port
  behaviour differs. The top's sign-off run of
  top-route-4 passed its coverage, gate-level and mutant checks on the
  changed bench, and `make fourstate` passed on it.

## Release

Release 1.0 is commit 37e8078, tagged `v1.0`, which adds `runs/release-1.0.rst`.
It is not signed off: the top's routing keeps 4 router markers, and flat
timing misses as given above. Its flow files equal those of commit
a9119a6, and its figures are those of run top-route-7 (tile: run
top-route-6). The record gives every target against its figure, the open
items with their reasons, and what was not run.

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

`make signoff SIGNOFF_ARGS=--record` writes the sign-off figures into
`runs/signoff.csv`, which the record check of later runs compares with.
The top's layout stages take about six hours on 12 threads (run
top-route-11), and each stage is redone only when the checksums of its
inputs change.

The project's own checks alone: `make scan`, `make flat-timing`,
`make cells`, `make fourstate`, `make lcor_tile-clock`, `make lcor_top-clock`.
`make lcor_top-rc` compares global routing's parasitics of the top with
sign-off's extraction, and `make lcor_top-eco` runs the flow through the ECO,
hold ECO and flavour stages on the routed top.

The flow of one level through placement, with its checks:

    make lcor_tile-ci
    make lcor_top-ci

`build/` holds every result and is rebuilt from the committed files.
