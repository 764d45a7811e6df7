Top: global route and clock tree (top-grt-1 to top-grt-3, top-cts-1 and top-cts-2)
====================================================================================

Global route over the hardened blocks
-------------------------------------

The placed top of run top-place-6 overflowed by 67,249 in global routing.
A global route of that placement with two iterations (top-grt-1, a script
outside the flow) put 12,749 of the horizontal overflow and 8,533 of the
vertical overflow in routing cells of zero capacity over the tiles, and its
guides held no Metal5 over a tile's interior at all, although the tile's
LEF has obstructions on Metal1 to Metal4 only. The router's resource table
shows why: Metal5 had 1,227,468 resources with the tiles and SRAMs placed,
2,106,144 with the four tiles removed, and 1,640,799 with the 16 SRAMs
removed, so this OpenROAD counts no capacity on any layer over an instance
of a BLOCK master. Taking the tile's Metal4 obstruction out of its master
changed no figure; giving the master another class gave Metal5 its
2,106,144. The wires that cross a tile or an SRAM on Metal5 in the plan
(the east tiles' ingress lanes over the west tiles, the west tiles' egress
lanes over the east tiles, the west-edge buses over the SRAMs) were
therefore pushed round the macros, through the 40 um channel between the
tiles and the spine::

    top-grt-1 (2 iterations)   Metal2 6,443  Metal3 47,174  Metal4 3,272  Metal5 18,236  total 75,125
    top-grt-2 (10 iterations)  Metal2 0      Metal3 50      Metal4 475    Metal5 136     total 661

top-grt-2 is the same placement routed with the masters of the tiles and
SRAMs given another class for the initial route only. The SRAMs' own
obstructions have gaps on Metal2 to Metal4, so for that route they get
whole obstructions on those layers, 1 um short of the edge that holds their
pins. The class and the obstructions are restored before anything else
reads the database, and the detailed router works from the masters' own
obstructions. The grt stage does this for every level (the tile has no
block instance, and its rebuild gave the same database byte for byte).

The 661 left in top-grt-2 lay in front of the tiles' link edges, where each
tile has 300 Metal2 pins, up to one every 0.96 um. With Metal2 adjusted to
0.65 a 7.2 um routing cell there has 5 upright tracks for up to 8 pins. A
region adjustment of 0.3 over a 20 um band in front of each link edge made
the router count 13,807,862 Metal2 resources against 954,859 (-1346%), so
the top lowers its Metal2 adjustment to 0.45 everywhere instead. Where
congestion was left after its iterations, the router then dropped the clock
tree's non-default rules one net at a time and repeated all its iterations
for each, for over half an hour; the top's clock nets now carry no
non-default rule, and its global route allows the congestion left after 15
iterations, which the stage reports.

Clock tree
----------

The first clock tree of the top (top-cts-1) took the tile's settings: a
buffer every 100 um and the tree builder's default clusters for macro
sinks. The tree builder counts the 1,150 clock gates' clock pins with the
tiles and SRAMs as macro sinks (1,186 of them) and clustered them in fours
up to 1,784 um apart. The tree had about 20 buffer levels; registers were
clocked up to 5.91 ns after the clock port, the tiles' clock pins at
3.38 ns, and setup after repair was -2.030 ns.

top-cts-2 puts a buffer every 250 um and clusters macro sinks like
registers, 8 within 50 um. Arrivals at the registers (slow corner,
placement parasitics) lie between 3.89 and 5.28 ns. The tiles' clock pins
are reached at about 3.3 ns, early by about their own insertion delay
(1.35 ns at the slow corner), and the SRAMs' clock pins at about 4.9 ns,
later than the mean register arrival, not 0.4 ns ahead of it as the plan
asks. After repair, hold is met at both corners (+0.100 ns fast) and the
worst functional setup paths are SRAM reads into the lane registers
(-0.32 ns), which the late SRAM clocks cause.

SRAM clocks ahead of the registers
----------------------------------

A hook of the clock tree stage (``flow/swm_top/cts_post.tcl``) moves each
SRAM's two clock pins to a new buffer beside the SRAM, fed from the nearest
net up its branch that arrives early enough. On the top-cts-2 tree (mean
register arrival 4.964 ns at the slow corner, target 4.564 ns) the SRAMs
were clocked at 4.419 to 4.773 ns instead of 4.770 to 5.150 ns.

Detailed routing on the 260 um spine (top-route-1)
--------------------------------------------------

The first detailed route of the top (from top-grt-3, 544 global overflow)
did not converge and was stopped after ten iterations::

    iteration   0      1     5     8     9
    markers     22561  8343  3505  3269  3261

    Viol/Layer      Metal2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0      0      2      0     61      0
    Metal Spacing        0     22      0     70      0    280
    Short                1     20      0   2072     15    718

A probe of the same database with a marker report after each iteration put
the Metal4 shorts inside the tiles, within 70 um behind their link edges
(1,200 of them with the tile's own obstruction), on the links (``down_lane``,
the middle switches' ``in_lane``) and the configuration bus, and most of the
Metal2 markers across the spine. The spine's cells took 67% of its rows.
Global routing, short of room in front of the 300 link-edge pins of each
tile, had sent wires onto Metal4 behind the edge, where the detailed router
can only short them. The spine is now 400 um high (about 44% of its rows),
with the die unchanged; the south strip under the tiles grows.

On the 400 um spine (top-cts-3, top-grt-4)
------------------------------------------

After the tree and its repair (top-cts-3), with ``scan_en`` held at 0 as in
sign-off's func mode, setup at the slow corner is +0.164 ns and hold at the
fast corner +0.021 ns, with placement parasitics (a script outside the
flow on ``cts.odb``). The mean register arrival is 4.423 ns at the slow
corner, and the SRAMs' target 4.023 ns.

Global routing (top-grt-4) left 806 overflow, 338 of its edges with no
capacity in the routing cells just inside the north tiles' link edge. Those
tiles' link-edge pins lie 0.18 um below a boundary of the router's 7.2 um
cells and are counted in the cells inside the tile, so each net to such a
pin overflows one edge there. The top's grt settings move the routing grid's
origin up by 3.6 um to take the pins out of those cells; the router printed
the new origin (GRT-0023, ``(0, 3600)``), but its congestion report still has
cells on multiples of 7.2 um from the die's origin and the same 806 overflow,
so this OpenROAD did not apply it. The setting stays in the scripts as run.
After the incremental route of timing repair, hold is met at both corners
(+0.061 ns fast) on global-route parasitics.

Detailed routing on the 400 um spine (top-route-2, top-route-3)
---------------------------------------------------------------

top-route-2, from top-grt-4 with the flow's 64 iterations, was stopped after
ten, since its markers fell by about 50 an iteration. top-route-3 is the
route stage with the top's route settings (15 iterations, then one round of
antenna repair, going on with the markers left), from the same database.
Its markers by iteration (0 is the first)::

    0 21049   1 6438   2 5500   3 2581   4 2503   5 2457   6 2412
    7 2362    8 2336   9 2239  10 2119  11 1771  12 1604

    after iteration 12:
    Viol/Layer      Metal2 Metal4   Via4 Metal5
    Cut Spacing          0      0      2      0
    Metal Spacing        1     15      0    247
    Short                0    788      0    551

The last iterations took 6, 9 and 22 minutes. Iteration 13 was still
running when the run was stopped, so the top has no
route.odb, GDS or sign-off run. Two causes are left to work on. The Metal4
shorts are where top-route-1's probe put them, behind the tiles' link edges,
and the north tiles' link-edge pins are counted inside the tiles by the
global router (see top-grt-4), whose guides then run into the tile. The
Metal5 markers of top-route-3 (798) were not located. In top-route-1's probe
(the 260 um spine, after its second iteration) 1,016 of the 1,067 Metal5
markers were against VDD or VSS, for example at x = 115.9 and 121.9 um over
the first SRAM column: the TopMetal1 pair that the SRAMs' macro grid puts
30 um into each SRAM, whose via stacks down to the SRAM's Metal4 supply bars
have Metal5 pads. The wires that cross the SRAMs on Metal5 run into them.
The global router reads a supply net's wires but not its vias, so it does
not count those pads; they are the next thing to give it, for example as
Metal5 obstructions over the stacks during the initial route.

Three causes taken out (top-cts-4, top-grt-5, commit bf8914d)
--------------------------------------------------------------

Three probes of top-cts-3's database (scripts outside the flow) found where
the global router's picture of the top was wrong:

- The north row's link-edge pins (see top-grt-4). The floorplan now raises
  the north row by 5.04 um, to y = 1437.66 um, so that its link edge lies
  2.34 um inside a 7.2 um routing cell, as the south row's does.
- The SRAMs' constant pins. The netlist clean-up gives each constant pin a
  tie cell of its own, 4,096 in all, and the SRAMs' 40 um halos keep them
  away from the pins. In top-cts-3's placement 2,908 of them stood 550 to
  600 um from their pin, most in the channel of the next SRAM column, so
  that their nets crossed that column on Metal5; the nets named in the
  overflow over the south-east SRAM column were such ties (for example
  ``B_DIN[0]`` of ``g_feeder[1]``'s third SRAM, tied from x = 1,563 um to a
  pin at x = 1,254 um). The floorplan now gives each group of eight
  constant pins along an SRAM's pin edge one tie cell, started beside the
  group: 4,064 ties became 528.
- The grid's via stacks. A count of the supply nets' vias on top-cts-3's
  database found 2,560 stacks over the SRAMs with Metal5 pads of 4.0 x 4.42
  and 4.0 x 2.81 um and 960 over the tiles of 2.2 x 4.0 um. Given to the
  router as obstructions of their own size, they took 1% off Metal5's
  resources and the router still sent its wires over the SRAMs (overflow
  952 against 806 without them); as bands across each macro (a wire on a
  track that a pad crosses cannot pass the macro) they took Metal5's
  derated resources from 2,073,465 to 1,752,560. The grt stage of the top now makes those 1,376
  bands for its routes, and the route stage takes them out again before
  detailed routing.

The rebuilt top (from the floorplan, commit bf8914d)::

    top-cts-4   after the tree and repair, scan_en free:  setup -1.880 ns (scan_en),
                hold +0.098 ns fast; scan_en held at 0 (placement parasitics):
                setup -0.101 ns (ig0_valid into port 0's input registers), hold +0.098 ns
    top-grt-5   overflow 90 (Metal2 1, Metal3 10, Metal4 35, Metal5 44), demand
                780,359 against 1,020,181 in top-grt-4; after repair, hold
                +0.017 ns fast; scan_en held at 0 (placement parasitics) setup
                -0.073 ns on input ports of port 2, whose paths carry three hold
                buffers of about 0.85 ns each

The 90 overflowing edges left lie in the spine. The functional misses are
input ports whose hold repair against the fast corner added delay that the
slow corner then misses by up to 0.1 ns.

Detailed routing after the fixes (top-route-4, commit bf8914d)
--------------------------------------------------------------

From top-grt-5 the detailed router went from 16,986 markers to 319 in its
fifteen iterations (36 minutes on 8 threads), against 21,049 and 1,604 after
thirteen in top-route-3::

    0 16986   1 3749   2 3138   3 512   4 455   5 431   6 419   7 418
    8 417     9 407   10 405   11 392  12 384  13 368  14 354   end 319

    Viol/Layer      Metal4 Metal5
    Metal Spacing        1      8
    Short              218     92

217 of the 219 Metal4 markers are wires of the top inside a tile, within
15 um of its link edge, on the tile's own Metal4 supply straps (for
example at x = 2,564.06 to 2,564.26 um, up to 3 um inside ``u_tile3``, on the
VDD strap at 175.22 to 177.42 um of the tile). No signal pin of the tile
lies under those straps; the router, out of room in front of the link edge,
ends such wires there. All 100 Metal5 markers are against the supply, in
pairs 75.6 um apart, 27 to 34 um and 103 to 110 um east of an SRAM's west
edge: wires that cross an SRAM on a track that a via stack of its grid
holds.

After the route, antenna repair (924 nets over the rule) stopped the stage
with ODB-0373: a diode was to join one of the nets of the top's own reset
and scan-enable buffer trees, which carry the do-not-touch flag. The stage
wrote no database. The route settings now take the flag off those nets
before routing (nothing but antenna repair changes the netlist after that
point), and stop after ten iterations, since the last six of top-route-4
took 25 minutes for 98 markers.

Detailed routing with antenna repair (top-route-5, commit d2ed9eb)
------------------------------------------------------------------

The route stage with ten iterations, one round of antenna repair and ten
more, from the same top-grt-5 database. The first ten iterations repeated
top-route-4's figures exactly (405 markers). Antenna repair then found 924
nets over the rule, put in 1,429 diodes, and the detailed router, which
routes every net again after such a change, came to 889 markers after its
second ten, with 20 nets still over the antenna rule::

    first pass   16986 3749 3138 512 455 431 419 418 417 407 405
    second pass  17790 2964 2386 1450 1317 1264 1206 1135 1084 996 889

    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing        9      1     20     24
    Short               37      6    594    198

By what the markers touch: 553 on Metal4 against a tile's obstruction or a
supply net, 221 on Metal5 against a supply net, 4 against an SRAM, and 111
between signal nets only (57 on Metal4, 46 on Metal2). The stage
wrote route.odb with these markers, and the final stage, the GDS and a whole
sign-off run followed.

A probe of the same database (a script outside the flow, on 4 threads) ran
the global route stage with antenna repair after the initial route instead
of after detailed routing, so that the detailed router would route once.
Repair inserted 1,141 diodes and 206 jumpers, and its incremental global
route stopped with GRT-0232 (routing congestion too high), since that route
does not allow the congestion that the initial route leaves. The top keeps
its antenna repair after detailed routing.

The first stream of this route stopped on four cells of the kit's SRAM
layout that are empty in the kit's own GDS; ``stream.py`` now accepts cells
that are empty in the macro GDS they come from (commit 1be3fff). The scan
shift simulation then stopped in Verilator on nets of the top's buffer
trees that carry the same name as their driving buffer, which Verilog does
not allow; the final stage now renames such nets (2,114 of them).
