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

![The routed top, 2,969 x 2,291 um (run top-fp-4, commit 2c50edd)](runs/img/top_final.png)

The routed top of run top-fp-4 (commit 2c50edd) on the outline that the
specification fixes: the 16 SRAMs in six columns of back-to-back pairs on
the west side, the four tiles on the east (the north row mirrored to face
the spine) and the spine between the rows. Metal5, the only layer that the
top routes over a macro, is the pink. `runs/img/top_placed.png` shows the
same placement without wires, and `runs/img/tile_final.png` the routed tile.

## Status

The present layouts carry the frame-phase repair and the symmetric
saturation in the RTL itself. Both levels were laid out again from the RTL
and both give SIGNOFF PASS: `signoff run signoff/swm_tile.toml` with 30
checks (run tile-so-13, the layout of tile-fp-2) and `signoff run
signoff/swm_top.toml` with 30 checks and `--record` (run top-so-16, the
layout of top-fp-4). Every own check passes on them, each with its bad input failing,
and `signoff/pending` holds no open item. `signoff run --release` passes on
both levels (runs tile-rel-4 and top-rel-4), and `runs/signoff.csv` holds
the figures of tile-so-14 and top-so-16. The tile was laid out at commit
3d11c36 and the top at commit 2c50edd, and the later commits leave the
inputs of both layouts unchanged. These layouts are not yet a named release, and `make signoff`
has not been run on them in a fresh clone. Release 1.3 (commit 85c78a0) is
the last release (`doc/release.rst`).

Against release 1.3 the present commit brings these changes, each with its
record in `runs/frame_phase.rst`:

- Frame control sends each sample's slot with it (`frame_slot`), and every
  stage of the tiles and the middle stage switches a sample by the slot that
  the phase gave it as it left its delay line. After a phase correction the
  samples still in the delay lines are switched by the corrected phase, and
  `eg<p>_fstart` marks only slot 0s that the phase gives, so it stays low
  after a compute reset until the first sample taken leaves. The tile has a
  new input, `frame_slot`.
- The gain stage saturates to -127..+127 in the RTL, as release 1.3's
  metal-only ECO did on release 1.2's tiles.
- The bench checks both: `phase_start` and `phase_correct` run within
  reset_phase and align, and `make bench-slots` runs them at `SLOTS` = 2, 3,
  5, 6, 7 and 8.
- The tile's utilization setting is 52.2%, so that its die stays inside the
  specification's 667,000 um2 with the new cell area (666,705 um2).
- The top's ECO stage resizes or buffers the drivers of nets that repair
  leaves over a slew or capacitance limit on extracted wires, and the top's
  final stage puts a diode for the stricter antenna deck at a hold buffer
  that the ECO stage's last rounds leave on a long Metal3 wire.

Releases are named by commit: release 1.3 is 85c78a0, release 1.2 3709d1b, release 1.1 39aa24c
and release 1.0 0022ec0 (`doc/release.rst`); a fresh clone carries no tags.

RTL freeze: the RTL in `rtl/` and the design files in `designs/` were frozen
at commit 08d1bf0. The frame-phase repair changed the frame control, the
tiles and the middle stage after it (commit f94674a), and `signoff run
--only lock` now holds the configuration port, crossing, reset, clock-gate
and SRAM wrapper files and the limits.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 32 samples per cycle | 32 | top-so-16, 2c50edd |
| port-to-port latency beyond the delay | at most 22 cycles | 20 | top-so-16, 2c50edd |
| frame phase at `SLOTS` = 2 to 8 | egress frame starts and slots as the interface specification gives them | as given, at 2, 3, 5, 6, 7 and 8 (4 in the sign-off bench) | bench-slots-1, a8a9dee |
| tile setup, func, slow corner, 5% OCV | at least 0 | +0.393 ns | tile-so-13, 3d11c36 |
| tile hold, func, fast corner | at least 0 | +0.091 ns | tile-so-13, 3d11c36 |
| tile static IR drop, worst rail | at most 1.5% (tile's share) | 0.071% | tile-so-13, 3d11c36 |
| tile DRC, LVS, antennas | clean | clean | tile-so-13, 3d11c36 |
| tile die area | at most 667,000 um2 | 666,705 um2 (747.36 x 892.08 um) | tile-so-13, 3d11c36 |
| tile utilization at floorplan | 52 +/- 1% | 52.9% | check-floorplan, 2c50edd |
| spare cells, tile | 1 to 2.5% of the logic cells, a cluster within 100 um of every register | 375 (1.87%), farthest register 74.3 um | check-floorplan, 2c50edd |
| bench coverage, lines and branches | at least 90% | 100%, 100% | top-so-16, tile-so-13 |
| mutants caught, top and tile | 85% of 30, 70% of 20 | 26/30 and 20/20, 29/30 and 19/20 | top-so-16, tile-so-13 |
| top die area | at most 6,801,000 um2 | 6,800,571 um2 (2,968.80 x 2,290.68 um) | top-so-16, 2c50edd |
| top utilization, as the outline calculation counts it | 46 +/- 1% | 45.1% (29.2% over the keep-outs that the floorplan places) | check-floorplan, 2c50edd |
| spare cells, top | 1 to 2.5% of the logic cells, a cluster within 100 um of every register | 605 (2.00%), farthest register 93.3 um | check-floorplan, 2c50edd |
| top global route overflow | 0 | 0 | top-fp-2, 3d11c36 |
| top detailed route markers | 0 | 0 | top-fp-4, 2c50edd |
| top setup, func, slow corner, extracted | at least 0 | +0.127 ns | top-so-16, 2c50edd |
| top hold, both modes, extracted | at least 0 | +0.028 ns (func and shift, fast corner) | top-so-16, 2c50edd |
| top setup, shift, slow corner | at least 0 | +26.076 ns | top-so-16, 2c50edd |
| top DRC, LVS, antennas | clean | clean | top-so-16, 2c50edd |
| top antennas, stricter deck | ratio at most 220 | none over 220 (9 between 200 and 218.2) | antenna-strict on top-fp-4, 2c50edd |
| top clock slew | at most 150 ps at typ | 108.6 ps | top-so-16, 2c50edd |
| top power at the bench workload | no limit | 341 mW | top-so-16, 2c50edd |
| static IR drop, worst rail | at most 3%, 1.5% for each level | 0.90% (10.7 mV) in the top, plus an estimated 0.31% inside the SRAMs, plus 0.07% in the tile | top-so-16, tile-so-13 |
| flat timing across the hierarchy, both modes | at least 0 | met at both corners in both modes | flat-timing on top-so-16, 2c50edd |
| compute-clock skew, flat | at most 0.7 ns | 0.590 ns slow, 0.244 ns fast | clock-skew on top-so-16, 2c50edd |
| SRAM clock advance on the mean register arrival | about 0.4 ns | 0.340 to 0.431 ns, mean 0.388 ns | clock-skew on top-so-16, 2c50edd |
| link report, 64 links and bypass bus | all close, one register per tile | all close, one register per tile | link-report on top-so-16, 2c50edd |
| tile models against flat timing | within 0.1 ns at each boundary | within 0.1 ns | model-timing, 2c50edd |
| scan chains, both levels | at most 450 flops, shift through every chain | top 58 chains of at most 363, tile 10 of at most 336, all shift | scan-shift, 2c50edd |

The own checks in the table are the runs of checks-2 on the final layouts.
The tile's inputs are the same at 3d11c36 and 2c50edd. Sign-off's IR
analysis ties all pin shapes of a macro together, so the drop along the
SRAMs' own bars is not in its figure; the design review's one-dimensional
estimate of it (3.7 mV, row R9) is added above by hand.

## Open items

`signoff/pending` holds no open item.

Weaknesses that no check fails on:

- `make signoff` has not been run on these layouts in a fresh clone. The
  runs above come from the main build tree, where each stage was redone as
  its inputs changed.
- The top's final stage names the pin that gets a diode for the stricter
  antenna deck (`hold21640/A`, from make antenna-strict on top-fp-3). A
  layout that moves the ECO stage's hold buffers needs that list renewed
  from its own strict-deck run; the stage stops if the instance is gone.
- The top's hold margin is 28 ps at the fast corner. The ECO stage repairs
  hold to 50 ps on placement estimates of the nets that it changes.
- The SRAM clock advance averages 0.388 ns, short of the 0.4 ns aimed at,
  since the ECO stage's pads come in steps of about 0.11 ns.
- 261 of the diodes for the stricter antenna deck serve the east tiles'
  west pins, which face the channel between a row's tiles where no cell
  stands. The placer moves them far from the pins, and their nets run out
  to them; the ECO stage's later rounds repair the slews and loads that
  those detours bring.
- The grt stage still spaces its clock distribution nets twice apart, a
  rule whose cause (`runs/top_spares.rst`) was the smaller part of the
  spread; it was kept so as not to change the global route again.
- OpenRCX, which sign-off's extraction uses too, left one load of a routed,
  LVS-clean spare tie net out of the net in the tile of release 1.2. The
  final stage moves such a load to another tie of its cluster and routes
  again; an open load on any other net stops the stage.
- The stricter antenna deck's nets between a ratio of 200 and 220 (9 on
  top-fp-4) are allowed and were not traced.
- The flat slack of a single pin, read as a pin property, is at some pins up
  to 0.23 ns more optimistic than a path report through it, so the model
  comparison's per-pin lines are only informative.
- The flow's detailed route stage still lets the top go on with antenna nets
  (its setting `route_may_fail`), which the ECO stage then repairs.
- The frame-phase bench parts accept either phase for the sample that
  reaches the tiles in the cycle after a correction (the design gives it
  the old one), and no run corrects the phase while a swap, a DELAY write
  or a change of reference port is in progress.
- Top mutant survivors 6, 8 and 27 make the changes of release 1.3's
  survivors 7, 8 and 29, and tile survivors 4 and 98 those of 4 and 100
  (`runs/bench_resets.rst`). Top survivor 7 leaves `frame_slot` out of the
  compute reset; its value reaches only samples taken before the reset
  ends, while every map bank is clear, and no bench test was found that
  shows it (`runs/frame_phase.rst`).

## Release 1.3's metal-only ECO

Release 1.3 built the symmetric saturation as a metal-only ECO on release
1.2's layouts, from the tiles' spare cells (`runs/tile_eco.rst`). The present
RTL saturates symmetrically itself, so the present layouts need no ECO. The
ECO's scripts, patches and sign-off configurations stay in `eco/`, outside
the build and CI. They run at commit 85c78a0, where `make eco-bench`,
`make eco-tile`, `make eco-top`, `make eco-tile-signoff`,
`make eco-top-signoff` and `make eco-checks` rebuild and sign off release
1.3.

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
| `make handoff` | from the final databases: each level's GDS, netlists, SPEF at the slow, typical and fast corners and a stand-alone SDC for each mode, the tile's LEF, its Liberty views by corner and its timing models by mode and corner, and the top's LEF, in `build/handoff/swm_tile` and `build/handoff/swm_top`; `make handoff-commit` copies the tile's LEF and Liberty into `views/swm_tile` |
| `make model-timing` | the top timed from the hand-off views with the tile's timing model of each mode, against flat timing |
| `make link-doc`, `make integration-doc` | the tables of `doc/link_report.rst` and `doc/integration.rst`, from the final layout and the last sign-off runs |
| `make signoff` | every level to GDS, both sign-off runs and the project's own checks; takes hours |
| `signoff run signoff/swm_tile.toml`, `signoff run signoff/swm_top.toml` | each level's whole sign-off (the top's takes about 25 minutes) |
| `make check-floorplan`, `make check-floorplan-bad`, `make check-floorplan-bad-top` | the floorplan and scan targets of both placed levels (utilization, keep-outs, pins, macros, spare cells, chains, routing layers); the same check on a damaged tile and on a top with a wider die, where it must fail |
| `make bench-slots`, `make bench-slots-bad` | the bench's two frame-phase parts on copies of the sources at `SLOTS` = 2, 3, 5, 6, 7 and 8 (about 6 minutes); the same at 5 with a gain stage that marks its frame start by itself, where it must fail |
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
