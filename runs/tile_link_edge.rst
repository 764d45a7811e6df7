Tile: link edge for the top's wires (tile-place-3 to tile-so-5)
================================================================

Cause
-----

In the top's detailed route (top-route-5) 553 of the 889 markers were
Metal4 wires of the top that ended inside a tile, within 15 um of its link
edge, against the tile's obstruction or its own Metal4 supply straps. The
routing record puts it this way::

    217 of the 219 Metal4 markers are wires of the top inside a tile, within
    15 um of its link edge, on the tile's own Metal4 supply straps

The tile had its 370 north pins on Metal2 only, in blocks of up to 34 on
every second track (0.96 um), and its straps ran up to the north edge. The
abstract blocked Metal1 to Metal4 over the whole tile, so the top's router
had no room in front of the pins and none behind them. The abstract also had
no antenna areas, so no check counted the gates behind a tile's input, and
the top put no diode there.

Fix
---

We rebuilt the tile from its floorplan (commit f19d325, views of commit
3c9413a):

- Every north pin goes into one eighth of the edge, link lane ``j`` into the
  eighth ``j`` and the other groups into the eighth nearest their logic. Each
  eighth spreads its pins evenly on the routing tracks, alternately on
  Metal2 and Metal4.
- The core stops five rows short of the north edge instead of two, and the
  grid's Metal4 straps end at the core's top rail. A hard placement blockage
  keeps the core's top row free of cells.
- Before global routing an ``sg13g2_antennanp`` is placed beside every
  input pin on the pin's net, followed by ``global_connect`` and
  ``detailed_placement``.
- The abstract keeps its whole-tile obstruction below the strap ends and
  takes only the tile's own wires, unbloated, over the band above them. A
  step after ``write_abstract_lef`` writes ``ANTENNAGATEAREA`` and
  ``ANTENNADIFFAREA`` on every signal pin from the routed tile and the kit's
  cell LEF. ``make lef-antennas-bad`` takes the diode off ``down_lane[0]`` in
  a copy of the routed tile, and the step stops there as it must.

The stages printed::

    Tile outline: die 746.40 x 892.08 um, core 731.04 x 865.62 um (229 rows), cells 333207 um2, utilization 52.7%
    input pin diodes: 387
    route: 0 router violations, 0 nets over the antenna rules
    LEF band above 874.18 um: Metal2 584 shapes, Metal3 215 shapes, Metal4 221 shapes
    LEF antenna areas, input diff: 387 pins, 2.0154 to 4.0308 um2
    LEF antenna areas, input gate: 387 pins, 0.1092 to 1.4508 um2
    LEF antenna areas, output diff: 381 pins, 0.7068 to 0.7086 um2
    SIGNOFF PASS swm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Two inputs have a second diode from antenna repair, hence the diffusion of
4.0308 um2. No output net reaches a gate inside the tile, so outputs carry
a diffusion area only. Our first abstract took the band's shapes from
``write_abstract_lef`` without options, which merges them into slabs across
the whole width and left 34 Metal2 and 39 Metal4 tracks free across the
band. With ``-bloat_factor 0`` the shapes stay as drawn.

Results
-------

Sign-off figures are from tile-so-4 (the layout of tile-route-1, figures of
its run tile-so-1 where tile-so-4 printed none) and tile-so-5.

==========================================  ================================  ==================================
figure                                      tile-so-4                         tile-so-5
==========================================  ================================  ==================================
north pins                                  Metal2, 0.96 um apart in blocks   Metal2 and Metal4 in turn, 1.44 to
                                                                              2.88 um apart, 2.88 um or more on
                                                                              one layer
Metal4 straps                               up to the north edge              end 18.14 um short of it
cell-free depth behind the link edge        7.56 um                           22.68 um
core rows, utilization at floorplan         232, 52.0 %                       229, 52.7 %
free tracks across the band in the LEF      none                              Metal2 1,186 and Metal4 1,335
                                                                              of 1,554
input pin diodes (all diodes)               0 (1)                             387 (398)
detailed route                              5,607 to 0 in five iterations,    5,624 to 0 in five iterations,
                                            antenna round 14 to 0             antenna round 87 to 0
cell area                                   388,547 um\ :sup:`2`              389,842 um\ :sup:`2`
wire length                                 1,044,830 um                      1,067,551 um
setup, func, slow                           +0.271 ns (``down_lane[123]``)    +0.229 ns (``down_lane[69]``)
hold, func, fast                            +0.065 ns (``cfg_wdata[19]``)     +0.089 ns (``byp_in_data[63]``)
setup, shift, slow                          +17.6 ns                          +17.557 ns
clock latency, skew (slow)                  1.458 ns, 0.311 ns                1.510 ns, 0.255 ns
port registers from the mean                0.101 ns                          0.125 ns (limit 0.3)
static IR drop, worst rail                  0.07 %                            0.073 % (0.872 mV, VSS)
power on the workload                       35.7 mW                           35.6 mW
DRC, LVS, antennas                          0 markers, clean, 0 nets          0 markers, clean, 0 nets
==========================================  ================================  ==================================

The links still close at the tile's ports. The tile's worst setup path is
a down link (``down_lane[69]`` into egress stage 0, +0.229 ns), up link
outputs keep +0.132 ns of hold at the fast corner (``up_lane[29]``), and
every output has at least +0.882 ns of setup.

What is not checked
-------------------

The top has not been rebuilt on this tile, so the effect on its markers is
not measured. A probe outside the flow (``pin_access`` on one tile instance
with the top's layers) found three access points on each of the 768 signal
pins with the new abstract and with the old one alike, so pin access alone
does not show the difference; only a route of the top will. Its global route still sees the tile blocked except for 1 um
at the link edge, because the top's initial route replaces a block's partial
obstructions by whole ones. The band is open only to the detailed router.
The diodes of the west edge's dense pins (0.42 um apart) stand up to 51 um
from their pins once legalized. tile-so-5 wrote its reports to
``build/signoff_tile-so-5``, while the top's ``levels`` check reads the
tile's run at its default place, so the tile's run must be repeated there
before the top's next whole run. The picture ``img/tile_link_edge.png``
shows x = 150 to 260 um of the north edge, with the supply nets hidden.
