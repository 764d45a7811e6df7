# eryngium-swm

eryngium-swm is the sub-channel switch matrix of a wideband transparent
satellite payload processor. It takes four beam ports of eight lanes from
the demultiplexer, aligns the ports in SRAM delay lines, and switches every
sub-channel (32 lanes x 4 slots) to any of 32 egress lanes through a
three-stage folded Clos network of registered 2 x 2 switches, with a gain on
each egress sub-channel. It moves 32 samples per cycle at 137.5 MHz without
a stall. It is hardened on IHP SG13G2 as one switch tile, placed four times,
and a top level that holds the feeders with their 16 two-port SRAMs, the
middle stage and the AHB-Lite configuration port.

![The routed top, 2,969 x 2,291 um (run top-eco-18, commit 582cb1c)](runs/img/top_final.png)

The routed top of run top-eco-18 (commit 582cb1c) on the outline that the
specification fixes: the 16 SRAMs in six columns of back-to-back pairs on
the west side, the four tiles on the east (the north row mirrored to face
the spine) and the spine between the rows. Metal5, the only layer that the
top routes over a macro, is the pink. `runs/img/top_placed.png` shows the
same placement without wires, and `runs/img/tile_final.png` the routed tile.

## Status

Release 1.3 (commit 85c78a0) is the current release (`doc/release.rst`).
It is release 1.2 with the gain stage's symmetric saturation, made as a
metal-only ECO on release 1.2's layouts from the tiles' spare cells (see
Metal-only ECO below). Release 1.2's layouts are built by commit 582cb1c,
and `make` still builds them byte for byte. Both levels give SIGNOFF PASS:
`signoff run signoff/swm_tile.toml` with 29 checks (run tile-so-11, the
layout of tile-sp-6) and `signoff run signoff/swm_top.toml` with 30 checks
(run top-so-13, the layout of top-eco-18). So do both ECO configurations,
`swm_tile-eco` with 28 checks (eco-tile-so-2) and `swm_top-eco` with 30
(eco-top-so-3). Every own check passes on the released layouts and with the
ECO'd tile, each with its bad input failing, and `signoff/pending` holds no
open item.

`make signoff` in a fresh clone of the release commit with an empty build
tree (run clean-5, 3 h 27 min) passed all 27 of its steps. It rebuilt both
levels and the ECO'd tile to the same databases, netlists, DEF and GDS
byte for byte, and gave SIGNOFF PASS at both levels and for both ECO
configurations. The commits after 85c78a0 change documents and records and
add the ECO picture's script only, so this README and `doc/release.rst`
describe the release from a later commit. `signoff run --release` passes
on all four configurations (runs tile-rel-3, top-rel-3, eco-tile-rel-1 and
eco-top-rel-1).

Against release 1.1 (commit 39aa24c) release 1.2 brought these changes,
each with its record in `runs/`:

- Spare cells in both levels, placed by the detailed placement stage in
  clusters on a regular grid: 388 in the tile (1.97% of its logic cells,
  with a second cluster in each square of the gain stage's output
  registers) and 617 in the top (2.01%), every register within 100 um of a
  cluster (specification, Spare cells).
- The top's flow and sign-off read tile views whose input checks are tabled
  over slew with the derates, as the hand-off models are
  (`runs/top_tile_views.rst`). On the layout of release 1.1 the old views
  were up to 0.554 ns optimistic in setup at a tile input.
- The top's tree stage estimates its clock distribution at Metal4 and
  Metal5, as the router lays it, and the ECO stage sets the taps, the
  tiles' clock and the SRAM advance again on the extracted tree
  (`runs/top_clock_spread.rst`). The compute clock spreads 0.577 ns (0.690
  ns in release 1.1).
- The ECO stage extracts at sign-off's corner scale, puts diodes on long
  nets into the tiles' west edge and on the output port buffers that a tile
  drives, and runs until no setup, hold, slew, capacitance or antenna miss
  is left (`runs/top_traces.rst`, `runs/top_clock_spread.rst`).
- The top's global route runs 30 congestion iterations and leaves no
  overflow before the detailed route.
- The final stage finds loads that extraction leaves outside their net and
  routes them again (one spare tie load in the tile).
- The floorplan check judges the top's utilization as the specification's
  outline calculation counts it (45.4% against 46 +/- 1), and prints the
  density over the placed keep-outs beside it.

Releases are named by commit: release 1.3 is 85c78a0, release 1.2 3709d1b, release 1.1 39aa24c
and release 1.0 0022ec0 (`doc/release.rst`); a fresh clone carries no tags.

RTL freeze: the RTL in `rtl/` and the design files in `designs/` are frozen
at commit 08d1bf0, and `signoff run --only lock` holds `rtl/` to it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 32 samples per cycle | 32 | top-so-13, 582cb1c |
| port-to-port latency beyond the delay | at most 22 cycles | 20 | top-so-13, 582cb1c |
| tile setup, func, slow corner, 5% OCV | at least 0 | +0.361 ns | tile-so-11, 388f20a |
| tile hold, func, fast corner | at least 0 | +0.078 ns | tile-so-11, 388f20a |
| tile static IR drop, worst rail | at most 1.5% (tile's share) | 0.074% | tile-so-11, 388f20a |
| tile DRC, LVS, antennas | clean | clean | tile-so-11, 388f20a |
| tile die area | at most 667,000 um2 | 665,849 um2 (746.40 x 892.08 um) | tile-so-11, 388f20a |
| tile utilization at floorplan | 52 +/- 1% | 52.7% | check-floorplan, 582cb1c |
| spare cells, tile | 1 to 2.5% of the logic cells, a cluster within 100 um of every register | 388 (1.97%), farthest register 74.5 um | check-floorplan, 582cb1c |
| bench coverage, lines and branches | at least 90% | 100%, 100% | top-so-13, tile-so-11 |
| mutants caught, top and tile | 85% of 30, 70% of 20 | 27/30 and 20/20, 29/30 and 19/20 | top-so-13, tile-so-11 |
| top die area | at most 6,801,000 um2 | 6,800,571 um2 (2,968.80 x 2,290.68 um) | top-so-13, 582cb1c |
| top utilization, as the outline calculation counts it | 46 +/- 1% | 45.4% (29.4% over the keep-outs that the floorplan places) | check-floorplan, 582cb1c |
| spare cells, top | 1 to 2.5% of the logic cells, a cluster within 100 um of every register | 617 (2.01%), farthest register 96.6 um | check-floorplan, 582cb1c |
| top global route overflow | 0 | 0 | top-grt-15, a77a86d |
| top detailed route markers | 0 | 0 | top-eco-18, 582cb1c |
| top setup, func, slow corner, extracted | at least 0 | +0.265 ns | top-so-13, 582cb1c |
| top hold, both modes, extracted | at least 0 | +0.005 ns (func and shift, fast corner) | top-so-13, 582cb1c |
| top setup, shift, slow corner | at least 0 | +25.931 ns | top-so-13, 582cb1c |
| top DRC, LVS, antennas | clean | clean | top-so-13, 582cb1c |
| top antennas, stricter deck | ratio at most 220 | none over 220 (6 between 200 and 201.7) | antenna-strict on top-eco-18, 582cb1c |
| top clock slew | at most 150 ps at typ | 100.8 ps | top-so-13, 582cb1c |
| top power at the bench workload | no limit | 345 mW | top-so-13, 582cb1c |
| static IR drop, worst rail | at most 3%, 1.5% for each level | 0.91% (10.9 mV) in the top, plus an estimated 0.31% inside the SRAMs, plus 0.07% in the tile | top-so-13, tile-so-11 |
| flat timing across the hierarchy, both modes | at least 0 | met at both corners in both modes | flat-timing on top-so-13, 582cb1c |
| compute-clock skew, flat | at most 0.7 ns | 0.577 ns slow, 0.306 ns fast | clock-skew on top-so-13, 582cb1c |
| SRAM clock advance on the mean register arrival | about 0.4 ns | 0.339 to 0.403 ns, mean 0.381 ns | clock-skew on top-so-13, 582cb1c |
| link report, 64 links and bypass bus | all close, one register per tile | all close, one register per tile | link-report on top-so-13, 582cb1c |
| tile models against flat timing | within 0.1 ns at each boundary | within 0.1 ns | model-timing, 582cb1c |
| scan chains, both levels | at most 450 flops, shift through every chain | top 58 chains of at most 365, tile 10 of at most 335, all shift | scan-shift, 582cb1c |
| ECO: cells added, removed or moved | none | none | eco-tile-so-2, 6599052 |
| ECO: nets rerouted in the tile | at most 300 (the ECO's own goal) | 299, from 112 spares; 0 of 21,211 other nets changed | eco-tile-so-2, 6599052 |
| ECO'd tile, setup (func, slow) and hold | at least 0 | +0.361 ns, +0.078 ns | eco-tile-so-2, 6599052 |
| top with the ECO'd tiles, setup and hold | at least 0 | +0.265 ns, +0.005 ns | eco-top-so-3, 2e08ba8 |
| ECO spares, distance to the register fed | no limit | mean 235 um, max 420 um | eco-tile-1, 6231ecb |

The tile's layout and sign-off run were made at commit 388f20a; the
commits up to 582cb1c leave the tile's inputs unchanged. Sign-off's IR
analysis ties all pin shapes of a macro together, so the drop along the
SRAMs' own bars is not in its figure; the design review's one-dimensional
estimate of it (3.7 mV, row R9) is added above by hand.

## Open items

`signoff/pending` holds no open item.

Weaknesses that no check fails on:

- The top's hold margin is 5 ps at the fast corner, at the data pins of
  `g_feeder[0]`'s SRAMs (release 1.1: 14 ps). The ECO stage repairs hold
  to 50 ps on placement estimates of the nets that it changes, and its last
  extraction, after routing them, read 5 ps.
- The SRAM clock advance averages 0.381 ns, short of the 0.4 ns aimed at,
  since the ECO stage's pads come in steps of about 0.11 ns.
- 258 of the diodes for the stricter antenna deck serve the east tiles'
  west pins, which face the channel between a row's tiles where no cell
  stands. The placer moved them up to 513 um away, and their nets run out
  to them; the ECO stage's last rounds repair the slews and loads that
  those detours bring.
- The grt stage still spaces its clock distribution nets twice apart, a
  rule whose cause (`runs/top_spares.rst`) was the smaller part of the
  spread; it was kept so as not to change the global route again.
- OpenRCX, which sign-off's extraction uses too, left one load of a routed,
  LVS-clean spare tie net out of the net in the tile. The final stage now
  moves such a load to another tie of its cluster and routes again; an
  open load on any other net stops the stage.
- The stricter antenna deck's nets between a ratio of 200 and 220 (6 on
  top-eco-18) are allowed and were not traced.
- The flat slack of a single pin, read as a pin property, is at some pins up
  to 0.23 ns more optimistic than a path report through it, so the model
  comparison's per-pin lines are only informative.
- The flow's detailed route stage still lets the top go on with antenna nets
  (its setting `route_may_fail`), which the ECO stage then repairs.
- The ECO's spares sit up to 420 um from the registers that they feed
  (see Metal-only ECO below).
- Mutant survivors 8 and 29 at the top and 4 and 100 in the tile each have
  a bench test aimed at them, and none shows in traffic that the
  specification allows (`runs/bench_resets.rst`). Top mutant 7 survives too.

## Metal-only ECO (release 1.3)

The gain stage's symmetric saturation (-127 to +127) is built as a
metal-only ECO on the layouts of release 1.2 (specification, Symmetric
saturation; `runs/tile_eco.rst`). The frozen design stays as it is: `rtl/`,
`tb/`, `model/`, the constraints and the flow of release 1.2 are unchanged,
and the RTL, model, case and bench changes are patches in `eco/` that make
applies to a copy under `build/eco/src`.

- `make eco-bench`: the patched bench passes on the patched RTL and fails
  on the released RTL, on a -128 output where -127 is expected.
- `make eco-tile` synthesizes the patched RTL and runs
  `eco/swm_tile_saturation.tcl` on the released tile: 112 spare gates are
  connected and their 299 nets routed with every other wire held (0 of
  21,211 other nets changed, no cell added, moved or removed).
  `runs/img/tile_eco.png` shows them.
- `make eco-tile-signoff`: SIGNOFF PASS for `swm_tile-eco` with 28 checks
  (run eco-tile-so-2), base layers, pins, pin order and outline frozen
  against the released tile, setup +0.361 ns and hold +0.078 ns.
- `make eco-top` writes the ECO'd tile's views, checks its abstract equal to
  the released one, and streams the released top with the ECO'd tile's GDS.
  `make eco-top-signoff`: SIGNOFF PASS for `swm_top-eco` with 30 checks
  (run eco-top-so-3), the top's netlist, placement and base layers frozen
  against the released top, setup +0.265 ns and hold +0.005 ns.
- `make eco-checks`: scan shift through the ECO'd tile and through the
  released top with four ECO'd tiles, and flat timing, compute-clock skew
  (0.577 ns), the link report and model timing with the ECO'd tile's
  models over that top pass (runs eco-checks-1, eco-scan-top-1 and
  eco-model-timing-2). These write where the release's own checks write,
  so run the release's again after them.
- `make handoff` writes the ECO's views in `build/handoff/eco`, beside the
  release's.

The ECO's spares sit up to 420 um from the registers that they feed, while
the spare rule keeps a cluster within 100 um of every register: 84 spares
near the gain stage have outputs under other nets' Metal2 and were left
out, and the gain stage's own clusters could not carry all 112 gates
without them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS at a level counts as signed off. It also uses
OpenROAD-flow-scripts (synthesis only), OpenROAD, Yosys with its slang
front end, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and Python 3.11 with pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the function groups of both levels (bench, coverage, mutants), the flow through the tile's placement, the floorplan and scan check and its bad-input test, and the early constraint runs of both levels |
| `make swm_tile-routed` | the tile from RTL to GDS (`build/swm_tile/final.gds`) |
| `make swm_top-placed` | the top through detailed placement (needs the routed tile) |
| `make swm_top-routed` | the top through routing to `build/swm_top/final.gds`, with the markers its route leaves |
| `make handoff` | from the final databases: each level's GDS, netlists, SPEF at the slow, typical and fast corners and a stand-alone SDC for each mode, the tile's LEF, its Liberty views by corner and its timing models by mode and corner, and the top's LEF, in `build/handoff/swm_tile` and `build/handoff/swm_top`, and the same set for the ECO in `build/handoff/eco` (the ECO'd tile's files, and the released top's with its GDS streamed again); `make handoff-commit` copies the tile's LEF and Liberty into `views/swm_tile` |
| `make model-timing` | the top timed from the hand-off views with the tile's timing model of each mode, against flat timing |
| `make link-doc`, `make integration-doc` | the tables of `doc/link_report.rst` and `doc/integration.rst`, from the final layout and the last sign-off runs |
| `make signoff` | every level to GDS, both sign-off runs and the project's own checks; takes hours |
| `signoff run signoff/swm_tile.toml`, `signoff run signoff/swm_top.toml` | each level's whole sign-off (the top's takes about 25 minutes) |
| `make check-floorplan`, `make check-floorplan-bad`, `make check-floorplan-bad-top` | the floorplan and scan targets of both placed levels (utilization, keep-outs, pins, macros, spare cells, chains, routing layers); the same check on a damaged tile and on a top with a wider die, where it must fail |
| `make eco-bench`, `make eco-function` | the bench of the ECO (`eco/`) on its patched copy and on the released RTL, where it must fail; coverage and mutants of the copy |
| `make eco-tile`, `make eco-top`, `make eco-tile-signoff`, `make eco-top-signoff`, `make eco-checks`, `make eco-picture` | the metal-only ECO on the released tile and the released top with it, the sign-off of each with its frozen table, the own checks with the ECO'd tile, and the picture `runs/img/tile_eco.png` of the spares that it uses |
| `make scan-shift`, `make xprop` | scan shift through every chain of both levels, four-state reset simulation |
| `make flat-timing clock-skew link-report` | flat timing, compute-clock skew and the link report over the top and its tiles, from the final netlists and sign-off's parasitics |
| `make antenna-strict`, `make antenna-strict-bad`, `make antenna-strict-nets` | the kit's antenna deck, made stricter so that a diode counts only from the layer that joins it, on the top's GDS (about 13 minutes); the same check on one gate without a diode, where it must fail; the nets of its markers named from the top's database |

`build/` holds every result and starts empty; make it a link to a folder
outside the checkout if you want results kept. Stages are redone when the
content of their inputs changes. Each level's stages run on a fixed number of
threads (4 for the tile, 8 for the top, `FLOW_THREADS_swm_tile` and
`FLOW_THREADS_swm_top`), since the placer and routers repeat a layout only at
the same count.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases, scan shift and four-state simulations |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `views/` | the tile's LEF, Liberty views and timing models, as `make handoff` generates them |
| `doc/` | specification, interface, integration notes, link and latency report and the design review |
| `runs/` | the run table, records of decisive runs and layout pictures |
