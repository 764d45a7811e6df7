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

![The routed top, 2,969 x 2,291 um (run top-eco-7, commit 3095784)](runs/img/top_final.png)

The routed top of run top-eco-7 (commit 3095784) on the outline that the
specification fixes: the 16 SRAMs in six columns of back-to-back pairs on
the west side, the four tiles on the east (the north row mirrored to face
the spine) and the spine between the rows. Metal5, the only layer that the
top routes over a macro, is the pink. `runs/img/top_placed.png` shows the
same placement without wires, and `runs/img/tile_final.png` the routed tile.

## Status

The tile is signed off: `signoff run signoff/swm_tile.toml` gives SIGNOFF
PASS with 30 checks (run tile-so-6, commit 9f7786f, the layout of tile-so-5,
which passed at commit fd4d346). It was hardened again for the top's access
to its link edge: its north pins are spread over their lanes' eighths on
Metal2 and Metal4, its straps and core stop short of that edge, a diode
stands at every input, and its LEF carries the antenna areas of every pin
(`runs/tile_link_edge.rst`). Rebuilt from its clock tree with the committed
scripts, its databases are the same byte for byte.

The top is not signed off. Its whole sign-off run top-so-5 (layout of
top-eco-7, scripts of commit 3095784) passes 28 checks, among them routing,
DRC, LVS, slack in both modes at all three corners, electrical, IR drop,
power, equivalence, gate-level simulation, crossings and the die-area goal
of the specification's outline. It is open on antenna (one net, on Metal2,
at a ratio of 370.8 against 200) and fails clocks (210 of 6,284 register
clock pins over the 150 ps clock slew limit at the typical corner only).
Both stand in `signoff/pending`.

Compared with its earlier layout (top-route-5), the top moved onto the fixed outline of 2,968.80 x
2,290.68 um with its SRAM columns in back-to-back pairs
(`runs/top_outline.rst`), took the re-hardened tile, got a placed clock
structure (`runs/top_clock_tree.rst`) and an ECO stage in rounds
(`runs/top_eco.rst`). Global route overflow went from 90 to 0 and the
detailed route from 889 markers to none.

RTL freeze: the RTL in `rtl/` and the design files in `designs/` are frozen
at commit 08d1bf0. No run since has called for an RTL change.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 32 samples per cycle | 32 | top-so-5, 3095784 |
| port-to-port latency beyond the delay | at most 22 cycles | 20 | top-so-5, 3095784 |
| tile setup, func, slow corner, 5% OCV | at least 0 | +0.229 ns | tile-so-6, 9f7786f |
| tile hold, func, fast corner | at least 0 | +0.089 ns | tile-so-6, 9f7786f |
| tile setup, shift, slow corner | at least 0 | +17.557 ns | tile-so-6, 9f7786f |
| tile static IR drop, worst rail | at most 1.5% (tile's share) | 0.073% | tile-so-6, 9f7786f |
| tile DRC, LVS, antennas | clean | clean | tile-so-6, 9f7786f |
| tile die area | at most 667,000 um2 | 665,849 um2 (746.40 x 892.08 um) | tile-so-6, 9f7786f |
| tile utilization at floorplan | 52% | 52.7% | check-floorplan, 3095784 |
| bench coverage, lines and branches | at least 90% | 100%, 100% | bench-3, 4c226d5 |
| mutants caught, top and tile | 85% of 30, 70% of 20 | 27/30 and 20/20, 29/30 and 19/20 | bench-3, 4c226d5 |
| top die area | at most 6,801,000 um2 | 6,800,571 um2 (2,968.80 x 2,290.68 um) | top-so-5, 3095784 |
| top utilization at floorplan | 46% | 29.4% over the placed keep-outs, 48.4% as the specification counts | check-floorplan, 3095784 |
| top global route overflow | 0 | 0 | top-grt-10, 3095784 |
| top detailed route markers | 0 | 0 | top-eco-7, 3095784 |
| top setup, func, slow corner, extracted | at least 0 | +0.109 ns | top-so-5, 3095784 |
| top hold, func, fast corner, extracted | at least 0 | +0.049 ns | top-so-5, 3095784 |
| top setup and hold, shift | at least 0 | +26.5 ns, +0.049 ns | top-so-5, 3095784 |
| top DRC, LVS | clean | clean | top-so-5, 3095784 |
| top antennas | clean | 1 net (sign-off), 17 nets over 220 (stricter deck) | top-so-5, antenna-strict, 3095784 |
| top clock slew | at most 150 ps at typ | 248 ps on 210 pins | top-so-5, 3095784 |
| top power at the bench workload | no limit | 342 mW | top-so-5, 3095784 |
| static IR drop, worst rail | at most 3%, 1.5% for each level | 0.89% (10.7 mV) in the top, plus an estimated 0.31% inside the SRAMs, plus 0.07% in the tile | top-so-5, tile-so-6, 3095784 |
| flat timing across the hierarchy, both modes | at least 0 | +0.109 ns setup, +0.049 ns hold | flat-timing on top-so-5, 3095784 |
| compute-clock skew, flat | at most 0.7 ns | 0.917 ns slow, 0.353 ns fast | clock-skew on top-so-5, 3095784 |
| link report, 64 links and bypass bus | all close, one register per tile | all close, one register per tile | link-report on top-so-5, 3095784 |
| scan chains, both levels | at most 450 flops, shift through every chain | top 58 chains of at most 365, tile 10 of at most 335, all shift | scan-shift, 3095784 |

The SRAMs' via stacks to TopMetal1 stand only near the macros' ends, so that
the top's wires across them on Metal5 find room. Sign-off's IR analysis ties
all pin shapes of a macro together, so the drop along the macro's own bars is
not in its figure; the design review's one-dimensional estimate of it (3.7 mV,
row R9) is added above by hand.

## Open items

`signoff/pending` lists every open check with its figure. The main ones:

- Compute-clock skew is 0.917 ns at the slow corner on the routed top. The
  placed clock structure balanced its taps on placement estimates, whose
  clock wire resistance is above the routed one, so on the routed tree the
  SRAM clock pins run ahead of the mean register arrival by 0.51 to 0.76 ns instead
  of 0.4 ns. The top's own registers spread 0.543 ns and each tile 0.252 ns.
  With the SRAMs at their planned advance the spread would be about 0.56 ns. The
  fix is to balance the SRAM taps on extracted wires in the ECO stage.
- Clock slew at the typical corner: 210 register clock pins over 150 ps.
  The worst, `u_config.u_regs.g_delay[1].value[0]`, is one of 8 registers
  that a clock gate (`sg13g2_slgcp_1`, the kit's only size) drives over a
  65 x 72 um box with no buffer behind it. The gates with fewer than nine
  registers get no tree of their own; a buffer behind each such gate, or its
  registers placed closer, is the fix.
- One net over the antenna rule after the ECO's antenna rounds, and 17 nets
  over a ratio of 220 under the kit's deck made stricter, most of them Metal2
  to gates inside the tiles within 30 um of their link edges
  (`make antenna-strict`, `runs/top_antenna_strict.rst`).
- The top's utilization over the keep-outs that the floorplan places is
  29.4%, against 46%. The outline is the specification's, but the SRAMs keep
  30 um on their pin side and 20 um at their ends instead of the
  calculation's 40 um all round, which leaves more of the core to cells.
- The tile's Liberty models do not reproduce flat timing at the tile
  boundaries within the 0.1 ns that the integration notes state (up to
  2.090 ns on rst_n in functional mode, 0.515 ns on scan_in in shift mode),
  because their arcs ignore input slew and one model serves both modes. The
  top's own paths agree. Chip timing should use the flat netlists.
- The flow's detailed route stage still lets the top go on with antenna nets
  (its setting `route_may_fail`), which the ECO stage then repairs.
- Mutant survivors 8 and 29 at the top and 4 and 100 in the tile each have
  a bench test aimed at them, and none shows in traffic that the
  specification allows (`runs/bench_resets.rst`). Top mutant 7 survives too;
  it counted as caught before only through a fault of the bench that is now
  fixed.
- A second whole sign-off run of the tile at the present commit, with the
  bench of bench-3, has not been made; tile-so-6 ran the bench before it.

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
