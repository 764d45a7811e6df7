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

![The routed top, 3,197 x 2,465 um (run top-route-5, commit 99ea6d5)](runs/img/top_final.png)

The routed top of run top-route-5 (commit 99ea6d5: the route of commit
d2ed9eb, finished and streamed by the scripts of 1be3fff and 99ea6d5): the 16 SRAMs
in six columns on the west side, the four tiles (the north row mirrored to
face the spine) and the spine between the rows; Metal5, the only layer that
the top routes over a macro, is the pink. `runs/img/top_placed.png` shows the
same placement without wires, and `runs/img/tile_final.png` the routed tile.

## Status

The tile is signed off: `signoff run signoff/swm_tile.toml` gives SIGNOFF
PASS (run tile-so-4, commit d9500ca). Its layout rebuilt with the committed
scripts of commit 99ea6d5, from the clock tree on, is the same byte for byte
(final.odb, final.v, final.def and GDS).

The top is not signed off. It has a GDS from the committed scripts and two
whole sign-off runs of it in both modes (top-so-2 and top-so-3, layout of
top-route-5, commit 99ea6d5). In top-so-3, which wrote the top's figures to
`runs/signoff.csv`, routing, antenna, drc, lvs, slack and electrical miss,
as `signoff/pending` lists with their figures, and the other 24 checks, IR
drop, power, equivalence, gate-level simulation and crossings among them,
pass. Its verdict was SIGNOFF FAIL only on the pending row of the record
check, which that run settled and which is gone; no whole run has been made
since. The remaining work is physical:

- The detailed route ends with 889 markers (553 of them Metal4 inside the
  tiles behind their link edges, 221 Metal5 against the SRAMs' via stacks),
  which give sign-off's 163 shorts, 59 DRC markers and 13 LVS shorts.
- Setup misses by 1.810 ns at the slow corner on 49 input paths of port 2,
  whose hold buffers add about 2.5 ns, and hold by 0.080 ns at the fast
  corner on 18 paths into port 0's first SRAM.
- The compute clock's arrivals spread 1.159 ns at the slow corner, against
  0.7 ns.

The fixes of commits bf8914d and d2ed9eb took the top's global route overflow from 806 to 90 and
its detailed route from 1,604 markers after thirteen iterations to 405 after
ten (see `runs/top_routing.rst`): the north tile row placed so that the
global router counts its link-edge pins outside the tiles, the SRAMs'
constant pins sharing 528 tie cells instead of 4,064 scattered ones, and the
global router told of the grid's via stacks over the macros.

RTL freeze: the RTL in `rtl/` and the design files in `designs/` are frozen
at commit 08d1bf0. No run since has called for an RTL change; the top's
remaining work is physical.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 32 samples per cycle | 32 | bench-3, 4c226d5 |
| port-to-port latency beyond the delay | at most 22 cycles | 20 | bench-3, 4c226d5 |
| tile setup, func, slow corner, 5% OCV | at least 0 | +0.271 ns | tile-so-4, d9500ca |
| tile hold, func, fast corner | at least 0 | +0.065 ns | tile-so-4, d9500ca |
| tile setup and hold, shift | at least 0 | +17.6 ns, +0.065 ns | tile-so-3, 08d1bf0 |
| tile static IR drop, worst rail | at most 1.5% (tile's share) | 0.07% | tile-so-3, 08d1bf0 |
| tile DRC and LVS | clean | 0 markers, clean | tile-so-4, d9500ca |
| tile utilization at floorplan | 52% | 52.0% | check-floorplan, 08d1bf0 |
| bench coverage, lines and branches | at least 90% | 100%, 100% | bench-3, 4c226d5 |
| mutants caught, top and tile | 85% of 30, 70% of 20 | 27/30 and 20/20, 29/30 and 19/20 | bench-3, 4c226d5 |
| top utilization at floorplan | 46% | 24.7%, see below | top-place-6, 4d2b06a |
| top global route overflow | 0 | 90 | top-grt-5, bf8914d |
| top detailed route markers | 0 | 889 (405 before antenna repair) | top-route-5, d2ed9eb |
| top setup, func, slow corner, extracted | at least 0 | -1.810 ns (49 endpoints) | top-so-2, 99ea6d5 |
| top hold, func, fast corner, extracted | at least 0 | -0.080 ns (18 endpoints) | top-so-2, 99ea6d5 |
| top setup and hold, shift | at least 0 | +23.8 ns, -0.080 ns | top-so-2, 99ea6d5 |
| top DRC, LVS, antennas | clean | 59 markers, 13 shorts, 20 nets | top-so-2, 99ea6d5 |
| top power at the bench workload | no limit | 342 mW: 106 mW in the SRAMs, 143 mW in the tiles | top-so-2, 99ea6d5 |
| static IR drop, worst rail, top and tile added | at most 3%, 1.5% for each level | 0.86% (10.3 mV) + 0.07% | top-so-2, 99ea6d5; tile-so-3 |
| flat timing across the hierarchy, both modes | at least 0 | -1.810 ns setup, -0.080 ns hold | flat-timing on top-so-2, 99ea6d5 |
| compute-clock skew, flat | at most 0.7 ns | 1.159 ns slow, 0.423 ns fast | clock-skew on top-so-2, 99ea6d5 |
| link report, 64 links and bypass bus | all close, one register per tile | all close, one register per tile | link-report on top-so-2, 99ea6d5 |
| scan chains, both levels | at most 450 flops, shift through every chain | top 58 chains of at most 365, tile 10, all shift | scan-shift, 99ea6d5 |

The top's outline follows the specification's rule: the 46% utilization
gives a die of 2,970 x 2,291 um, where only 15 of the 16 SRAMs fit along the
west side (and, with the 400 um spine, not the tile rows either), so the
smallest 1.3 : 1 outline that holds them is used, 3,197 x 2,465 um, at 24.7%
by the floorplan check of top-place-6. The specification's floorplan section
shows the numbers.

## Open items

`signoff/pending` lists every open check with its figure. The main ones:

- The top's detailed route does not end clean: 889 markers after ten
  iterations, one round of antenna repair (1,429 diodes) and ten more
  (top-route-5). 553 are Metal4 wires of the top inside a tile, within 15 um
  of its link edge, on the tile's own supply straps, where the router ends
  wires that find no room in front of the 300 link-edge pins; 221 are Metal5
  wires over an SRAM against the via stacks that join its supply bars to
  TopMetal1. Without the antenna round the route stood at 405 markers
  (top-route-4), so the repair's diodes, which make the router route every
  net again, more than doubled them; repair on the global route instead
  stopped in congestion (probe in `runs/top_routing.rst`).
- Timing of the routed top: setup -1.810 ns at the slow corner on input
  paths of port 2, whose hold buffers (on ig2_data[78], for one, three of
  about 0.85 ns each) were put in by repair before routing; hold -0.080 ns
  at the fast corner on 18 paths into port 0's first SRAM, and -0.039 ns at
  the slow corner on 41 output paths of tile 1. 12 pins miss the slew and 12 the capacitance limit, and
  the fabric clock's root buffer drives 16 sinks against the kit's fanout
  limit of 8. These need an ECO on the routed database, which this flow does
  not have yet.
- The compute clock's arrivals spread 1.159 ns at the slow corner (the top's
  registers alone 0.913 ns), against 0.7 ns, and the SRAM clock pins lead
  the mean register arrival by 0.06 to 0.28 ns, not the planned 0.4 ns,
  which the flow set with placement parasitics.
- Antennas at the tiles' pins: the tile's abstract has no antenna values, so
  sign-off does not check the nets into a tile, and the top inserts no diodes
  beside the tiles' inputs. The kit's antenna deck, made stricter (`make
  antenna-strict`), finds 372 nets over a ratio of 220 in the top's GDS of
  top-route-5, 352 of them on gates behind the tiles' inputs
  (`runs/top_antenna_strict.rst`).
- The tile's Liberty models do not reproduce flat timing at the tile
  boundaries within the 0.1 ns that the integration notes state (up to
  0.489 ns, and 1.307 ns on rst_n), because their arcs ignore input slew
  and the top drives some tile pins with slews up to 1.7 ns. The top's own
  paths agree within 0.005 ns. Chip timing should use the flat netlists.
- The top's utilization is 24.7% against 46%, because the SRAMs do not fit
  the 46% outline.
- Frame control and the compute side of the configuration unit moved into
  the spine after the first placement, the spine grew from 260 to 400 um and
  the north row rose by 5.04 um; none of these changes has had a review of
  its own.
- Mutant survivors 8 and 29 at the top and 4 and 100 in the tile each have
  a bench test aimed at them, and none shows in traffic that the
  specification allows: 8 writes a delay-line tag half a cycle early, 29
  still makes a held write that a fabric reset cut, as the specification
  allows, 4 keeps the tile's read data for one edge after a reset, before
  any read can use it, and 100 restarts the bypass bus a cycle earlier, a
  cycle that the specification leaves open. Top mutant 7, which retries a
  held access instead of keeping it, survives too; it counted as caught
  before only through a fault of the bench that is now fixed
  (`runs/bench_resets.rst`).
- The specification's limits plan 34,000 cells for the tile and 28,000 for
  the top, twice the requirements' estimates of 17,000 and 14,000; they are
  used as given and listed.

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
| `make handoff` | from the final databases: each level's GDS, netlists, SPEF at the slow, typical and fast corners and a stand-alone SDC for each mode, the tile's LEF and Liberty by corner and the top's LEF, in `build/handoff/swm_tile` and `build/handoff/swm_top`; `make handoff-commit` copies the tile's LEF and Liberty into `views/swm_tile` |
| `make model-timing` | the top timed from the hand-off views with the tiles' Liberty models, against flat timing |
| `make link-doc`, `make integration-doc` | the tables of `doc/link_report.rst` and `doc/integration.rst`, from the final layout and the last sign-off runs |
| `make signoff` | every level to GDS, both sign-off runs and the project's own checks; takes hours |
| `signoff run signoff/swm_tile.toml`, `signoff run signoff/swm_top.toml` | each level's whole sign-off (the top's takes about 25 minutes) |
| `make scan-shift`, `make xprop` | scan shift through every chain of both levels, four-state reset simulation |
| `make flat-timing clock-skew link-report` | flat timing, compute-clock skew and the link report over the top and its tiles, from the final netlists and sign-off's parasitics |
| `make antenna-strict`, `make antenna-strict-bad`, `make antenna-strict-nets` | the kit's antenna deck, made stricter so that a diode counts only from the layer that joins it, on the top's GDS (over 20 minutes); the same check on one gate without a diode, where it must fail; the nets of its markers named from the top's database |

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
| `views/` | the tile's LEF and Liberty by corner, as `make handoff` generates them |
| `doc/` | specification, interface, integration notes, link and latency report and the design review |
| `runs/` | the run table, records of decisive runs and layout pictures |
