Top: ECO on the routed database (top-eco-1 to top-eco-4)
========================================================

The routed top of top-route-5 (commit 99ea6d5) misses setup by 1.810 ns and
hold by 0.080 ns in sign-off's run top-so-3, and its electrical check fails
on slew, capacitance and the fabric clock's root fanout. None of this needs a
new placement, so we added an ECO stage, ``flow/scripts/eco.tcl`` with the
top's settings in ``flow/swm_top/eco_settings.tcl``, which ``make`` runs
between ``route.odb`` and the final stage. The tile has no ECO settings, and
its ``eco.odb`` is a copy of its ``route.odb``.

The stage works on the database by query alone. It extracts the routed
wires at both corners, removes the delay cells on failing setup paths that
the hold margin no longer needs, repairs slew, capacitance and clock fanout,
repairs setup with the test straps held as in functional mode and hold with
them free, then routes the changed nets again, repairs their antennas and
places fill. It writes ``reports/eco.rpt`` (every cell removed, added or
resized and every net routed again) and prints the slack before and after.
It stops with an error when the router leaves more markers than
``route.odb`` holds (889) or any net open.

All four runs were made on ``build-eco``, a copy of the main build tree, with
three threads instead of the level's eight, by calling the stage's command
directly.

Extraction
----------

The stage's own extraction gives the same SPEF as sign-off's, line for line,
apart from the 2,114 nets that the final stage renames (reset and scan
enable trees named like their buffers). The stage renames them the same way
first, because the SPEF reader otherwise takes their nodes for instance pins
(STA-1652) and drops them. Its figures before any change, in functional
mode::

    eco before, functional: setup slow worst slack -1.796 ns, TNS -22.549 ns
    eco before, functional: hold fast worst slack -0.103 ns, TNS -1.168 ns
    eco before, functional: hold slow worst slack -0.038 ns, TNS -0.561 ns

Setup and slow-corner hold are within 14 ps of top-so-3. Fast-corner hold
reads 23 ps worse than sign-off's -0.080 ns. Our session loads both corners
at once, where sign-off loads one, and we have not tracked down the
difference.

Failed runs
-----------

top-eco-1 stopped in the incremental global route::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The guides stored in ``route.odb`` predate the 1,429 antenna diodes that the
route stage added after its first detailed route. The stage now runs a
whole global route (46 s on this top) with the level's own settings, Metal5
bands over the macros included, after its changes.

top-eco-2 and top-eco-3 got through the repairs and stopped in the first
detailed-routing iteration::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3160.8, 2034.48) end=(3197.18, 2034.9), layer Metal3 on net byp_out_data[115]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2119.2, 1031.94) end=(2119.68, 1032.36), layer Metal3 on net down_lane\[89\]

The router reads the existing wires back, and it read the route stage's own
wires without complaint in that stage's antenna round. The difference was
the extraction in the same session, which rewrites every net's wire in its
own order. In top-eco-3 we tried routing again the 196 nets whose wires
show one such pattern, and the router still stopped, on 103 other nets.
Since top-eco-4 the extraction runs on a copy of the database in a second
session (``flow/scripts/eco_parasitics.tcl``), and the wires stay as the
router wrote them.

Changes in top-eco-4
--------------------

The repairs are the same in top-eco-2 to top-eco-4::

    eco: 88 of 90 hold buffers on failing setup paths removed
    [INFO RSZ-0034] Found 38 slew violations.
    [INFO RSZ-0036] Found 49 capacitance violations.
    [INFO RSZ-0038] Inserted 76 buffers in 95 nets.
    eco: 1 clock driver copies added for the fanout limit
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    eco: 727 nets to route again

The fast corner left room to take out 88 of the 90 delay cells on the
failing setup paths, the three on each ig2_data lane among them. With those
gone, setup repair started from -0.901 ns (g_feeder[1].u_feeder.tag_fstart)
and, on the resizer's own estimate for the changed nets, ended at -0.018 ns
on u_tile1/rst_n. Hold repair with the straps free found 234 endpoints under
the 0.05 ns margin and mended them with 19 delay cells. No endpoint was left
for the per-pin delay cells. The fabric clock's root buffer now drives 8
leaf buffers and its copy the other 8.

Routing in top-eco-4
--------------------

The whole global route took the 727 changed nets, and the detailed router
kept every other net's wires: its first iteration found 3,454 violations,
against 16,986 when the route stage routed the whole top, and each later
iteration took one to two minutes on three threads::

    iteration   0      1     2     3     4     5     6     7
    markers     3,454  933   795   538   514   501   501   501

That is already below the 889 markers that ``route.odb`` holds. The run had
not finished its ten iterations, the antenna round that follows and the
extraction after the changes when we had to stop it, so top-eco-4 gives no
slack after the ECO, no antenna count and no ``eco.odb``. Its slack before
and its repairs are the figures above.

Open
----

- Both repairs count fanout with the antenna diodes, which sign-off leaves
  out, so repair_design buffered about 16 nets that sign-off does not fault.
- The per-pin delay cells and the hold-buffer removal on an unrepairable
  hold endpoint are not exercised by this layout. The stage's end check
  has been seen to fail only on a database without router markers
  (``grt.odb`` given as ``route.odb``), not on a route that got worse.
- No run of the stage has ended yet, so there is no slack after the ECO,
  no antenna figure and no sign-off run on an ECO'd top. The final stage
  reads ``eco.odb`` and has been run only for the tile, whose final.odb,
  final.def, final.v and GDS came out the same byte for byte.

Rounds on the new floorplan (top-eco-5 to top-eco-7)
----------------------------------------------------

On the floorplan of ``top_outline.rst`` and the tile of tile-so-5 the route
ended with no marker (top-route-7), so the stage's first real run started
clean. top-eco-5 put in 113 buffers and 6 resizes for slew, capacitance and
fanout, 25 hold buffers and one copy of a clock driver, and routed 342 nets
again with no marker. Its extraction afterwards found two SRAM data pins of
port 0 short of hold by 0.043 ns, and two Metal2 nets over the antenna
rule::

    eco after, functional: setup slow worst slack 0.098 ns, TNS 0.000 ns
    eco after, functional: hold fast worst slack -0.043 ns, TNS -0.059 ns
    eco: router markers 0 before, 0 after; 2 nets over the antenna rules

Sign-off of that layout (top-so-4) read the same pin at -0.029 ns and the
same two nets. The resizer judges the nets that it changes by placement
estimates, so the stage now works in rounds: each round starts from the
extraction of the last one's routed changes, and antenna repair gets three
rounds. top-eco-6 ran three rounds on top-route-7. Antenna repair then left
no net, but each round's hold repair judged the two pins mended, by 0.047 ns
on its estimates, and each extraction found them 0.043 ns short again, so
the rounds did not help there.

top-eco-7 ran on top-route-9, the layout with the placed clock structure,
whose extraction showed no setup or hold miss before the ECO (+0.111 ns and
+0.028 ns). Its rounds were driven by antenna nets alone: 16 after the
route, then 5, 3 and 1 across the rounds.
