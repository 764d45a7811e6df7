Top: the SRAMs on the fixed outline (top-place-7 to top-grt-7)
==============================================================

The specification now fixes the top's outline at 2,968.80 x 2,290.68 um
(at most 6,801,000 um2). Until this run the flow used the smallest 1.3 : 1
outline that held all 16 SRAMs, 3,197.28 x 2,464.56 um, 15.9% more area.

The first arrangement gave each SRAM column its own 40 um channel and a
40 um halo all round, 257.28 um a column, and kept a 40 um strip north of
the north tile row. On the fixed outline that left::

    snapped die                  2969.76 x 2290.68 um, 15 SRAM places for 16 SRAMs, tile rows do not fit
    west region 1315.6 um wide holds 5 R90 columns of 257.28 um (29.2 um left)
    core height 2275.6 um against 2284.2 um for two tile rows, their strips and the 400 um spine

We turned every second column round and put the columns back to back in
pairs. The west macro of a pair is placed MXR90 with its pins facing west,
the east one R90 with its pins facing east, and the pair shares a 10 um gap
behind it where there are no pins. The six columns then need four channels
instead of six, and each channel, 125.76 um wide, faces the pins of at most
two columns. A macro keeps 30 um clear of cells on its pin side and 20 um at
its ends. The first channel is also the west strip. The north strip went,
since no tile pin faces north, and the spine took the height that the two
rows leave, 427.14 um. The floorplan stage prints::

    fixed outline                2968.80 x 2290.68 um = 6.801 mm2
    Arrangement: 18 SRAM places for 16 SRAMs in 3 back-to-back pairs, channels 125.76 um, gaps between rows 83.53 um
      tile rows at 60.48 and 1379.70 um, spine 427.14 um high, tile columns at 1373.28 and 2159.52 um

The first arrangement tried on the outline passed global route, so no other
was needed:

===========================  ==============  ==============  ==============
figure                       top-grt-5       top-grt-6       top-grt-7
===========================  ==============  ==============  ==============
die                          3,197 x 2,465   2,969 x 2,291   2,969 x 2,291
global route overflow        90              8               34
Metal5 overflow              n/a             3               n/a
global route runtime         about 20 min    33 s            n/a
cell area after repair, um2  815,996         802,654         796,845
hold, fast corner            +0.017          +0.093          +0.024
===========================  ==============  ==============  ==============

top-grt-6 kept the grid's via stacks over the SRAMs only within 60 um of
each macro's ends. A review of that change (R9 in the design review)
estimated up to 3.7 mV of drop along a macro's own grid that sign-off's
analysis does not resolve, so top-grt-7 keeps a stack on every fourth bar as
well (1,920 of 5,120 vias), and its overflow rose from 8 to 34.

The floorplan check passes every item but utilization, which it measures
over the keep-outs that the floorplan really places: 29.4% at floorplan and
33.8% placed, against 46%. Counted as the specification's calculation counts
it, with 40 um halos round every SRAM, the same cells come to 48.4% of the
core. The narrower halos on the pin sides and ends leave more area to cells
than the calculation assumed. This stays open in ``signoff/pending``.

Setup at the tree and at global route was repaired with scan_en held low,
as in func mode. Before, the scan enable was timed at the functional period
and led the repair list at -1.88 ns (top-grt-5). The stage reports still show
the setup figure with the enable free (-1.986 ns at top-grt-6), whose worst
paths are that enable into the AHB slave's held write data, a path that no
mode times. The functional setup after placement was +0.154 ns.
