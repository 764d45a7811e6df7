Runs
====

Each row is one run of the flow or of the sign-off command, in the order
they were made. Slack is in ns at the slow corner for setup and the fast
corner for hold, with 5% OCV and 0.22 ns setup uncertainty. Placement and
clock-tree figures use the flow's own parasitic estimate; sign-off figures
use extracted parasitics. Area is the standard-cell area in um2.

==============  ========  ===============  =========  =======  ======  ========  ===  =======  =======
run             level     stage reached    setup WNS  TNS      hold    overflow  DRC  area     commit
==============  ========  ===============  =========  =======  ======  ========  ===  =======  =======
synth-1         tile      synthesis        n/a        n/a      n/a     n/a       n/a  295,827  0948572
synth-1         top       synthesis        n/a        n/a      n/a     n/a       n/a  477,394  0948572
tile-place-1    tile      placement        +1.005     0        +0.087  n/a       n/a  352,213  0948572
tile-place-2    tile      placement        +0.692     0        +0.086  n/a       n/a  358,190  f616700
tile-cts-1      tile      clock tree       +0.322     0        +0.099  n/a       n/a  407,864  f616700
tile-cts-2      tile      clock tree       +0.274     0        +0.100  n/a       n/a  388,400  f616700
tile-grt-1      tile      global route     +0.236     0        +0.064  0         n/a  388,541  f616700
tile-route-1    tile      GDS              n/a        n/a      n/a     0         0    388,547  f616700
tile-so-1       tile      sign-off         +0.271     0        +0.065  0         0    388,547  f616700
bench-1         top       bench            n/a        n/a      n/a     n/a       n/a  n/a      a9662b2
tile-so-2       tile      sign-off, PASS   +0.271     0        +0.065  0         0    388,547  96e2579
bench-2         top       bench            n/a        n/a      n/a     n/a       n/a  n/a      08d1bf0
tile-so-3       tile      sign-off, PASS   +0.271     0        +0.065  0         0    388,547  08d1bf0
top-place-1     top       placement        -7.39      -2,275   -0.155  51,711    n/a  656,054  n/a
top-place-2     top       placement        -9.60      -18,910  -0.306  73,020    n/a  662,544  n/a
top-place-3     top       placement        -1.057     -4.38    -0.306  78,814    n/a  671,751  n/a
top-place-4     top       placement        -1.024     -11.16   -0.307  79,237    n/a  671,780  bf69f54
top-place-5     top       placement        -1.024     -11.16   -0.307  n/a       n/a  671,780  a58c22f
top-so-1        top       sign-off, FAIL   n/a        n/a      n/a     n/a       n/a  n/a      e58ee76
top-place-6     top       placement        -0.936     -34.92   -0.305  67,249    n/a  671,998  4d2b06a
tile-so-4       tile      sign-off, PASS   +0.271     0        +0.065  0         0    388,547  d9500ca
top-grt-2       top       global route     n/a        n/a      n/a     661       n/a  671,998  d9500ca
top-cts-1       top       clock tree       -2.030     -167.2   +0.093  n/a       n/a  843,222  n/a
top-cts-2       top       clock tree       -1.781     -166.1   +0.100  n/a       n/a  829,137  d9500ca
top-grt-3       top       global route     -2.004     -110.7   -0.235  544       n/a  829,137  4682fff
top-route-1     top       detailed route   n/a        n/a      n/a     3,261     n/a  829,137  4682fff
top-cts-3       top       clock tree       -1.627     -106.6   +0.077  n/a       n/a  827,040  e80197e
top-grt-4       top       global route     -1.551     -79.94   +0.061  806       n/a  831,213  e80197e
top-route-2     top       detailed route   n/a        n/a      n/a     2,362     n/a  831,213  e80197e
top-route-3     top       detailed route   n/a        n/a      n/a     1,604     n/a  831,213  1e1bab9
top-cts-4       top       clock tree       -1.880     -149.8   +0.098  n/a       n/a  810,971  bf8914d
top-grt-5       top       global route     -2.019     -163.1   +0.017  90        n/a  815,996  bf8914d
top-route-4     top       detailed route   n/a        n/a      n/a     319       n/a  815,996  bf8914d
top-route-5     top       detailed route   n/a        n/a      n/a     889       n/a  n/a      d2ed9eb
top-so-2        top       sign-off, FAIL   -1.810     -23.23   -0.080  520       59   823,774  99ea6d5
top-so-3        top       sign-off, FAIL   -1.810     -23.23   -0.080  520       59   823,774  3d3750d
top-place-7     top       placement        -0.994     -3.84    -0.307  n/a       n/a  641,617  ecb1b24
top-cts-5       top       clock tree       -1.662     -108.1   +0.100  n/a       n/a  796,839  ecb1b24
top-grt-6       top       global route     -1.986     -128.1   +0.093  8         n/a  802,654  ecb1b24
top-place-8     top       placement        -0.994     -3.84    -0.307  n/a       n/a  641,617  2c98b7f
top-cts-6       top       clock tree       -1.663     -145.7   +0.100  n/a       n/a  793,673  2c98b7f
top-grt-7       top       global route     -1.625     -128.5   +0.024  34        n/a  796,845  2c98b7f
top-route-6     top       stopped          n/a        n/a      n/a     n/a       n/a  796,845  2c98b7f
top-place-9     top       placement        -0.994     -3.84    -0.307  n/a       n/a  641,617  594a60e
top-cts-7       top       clock tree       -1.789     -150.5   +0.099  n/a       n/a  800,646  594a60e
top-grt-8       top       global route     -1.729     -146.0   +0.076  2         n/a  805,245  594a60e
top-route-7     top       detailed route   +0.090     0        -0.027  0         n/a  808,533  594a60e
top-eco-5       top       ECO              +0.098     0        -0.043  0         n/a  n/a      e396319
top-so-4        top       sign-off, FAIL   +0.098     0        -0.029  0         0    811,300  e396319
top-eco-6       top       ECO, 3 rounds    +0.098     0        -0.043  0         n/a  n/a      07c19d4
top-place-10    top       placement        -0.994     -3.84    -0.307  n/a       n/a  641,617  3095784
top-cts-8       top       clock tree       -0.451     -33.05   +0.100  n/a       n/a  715,948  3095784
top-grt-9       top       global route     -0.373     -28.26   +0.061  2         n/a  719,210  3095784
top-route-8     top       detailed route   +0.124     0        +0.028  8         n/a  722,024  3095784
top-place-11    top       placement        -0.994     -3.84    -0.307  n/a       n/a  641,617  3095784
top-cts-9       top       clock tree       -0.531     -17.95   +0.100  n/a       n/a  717,383  3095784
top-grt-10      top       global route     -0.245     -2.53    +0.100  0         n/a  720,057  3095784
top-route-9     top       detailed route   +0.111     0        +0.028  0         n/a  722,980  3095784
top-eco-7       top       ECO, 3 rounds    +0.109     0        +0.050  0         n/a  724,971  3095784
top-so-5        top       sign-off, FAIL   +0.109     0        +0.049  0         0    724,971  3095784
tile-so-6       tile      sign-off, PASS   +0.229     0        +0.089  0         0    389,842  9f7786f
tile-place-3    tile      placement        +0.495     0        +0.086  n/a       n/a  358,202  f19d325
tile-cts-3      tile      clock tree       +0.245     0        +0.100  n/a       n/a  387,676  f19d325
tile-grt-2      tile      global route     +0.078     0        +0.097  0         n/a  389,815  f19d325
tile-route-2    tile      GDS              n/a        n/a      n/a     0         0    389,842  f19d325
tile-so-5       tile      sign-off, PASS   +0.229     0        +0.089  0         0    389,842  fd4d346
handoff-1       both      hand-off views   -1.813     n/a      -0.080  n/a       n/a  n/a      7751665
top-eco-1       top       ECO, failed      -1.796     -22.55   -0.103  n/a       n/a  823,774  n/a
top-eco-2       top       ECO, failed      -1.796     -22.55   -0.103  n/a       n/a  823,774  3ff5881
top-eco-3       top       ECO, failed      -1.796     -22.55   -0.103  n/a       n/a  823,774  n/a
top-eco-4       top       ECO, stopped     -1.796     -22.55   -0.103  501       n/a  823,774  c23a1e9
bench-3         top       bench, mutants   n/a        n/a      n/a     n/a       n/a  n/a      4c226d5
bench-3         tile      bench, mutants   n/a        n/a      n/a     n/a       n/a  n/a      4c226d5
tile-so-7       tile      sign-off, PASS   +0.229     0        +0.089  0         0    389,842  96adca8
top-cts-10      top       clock tree       -0.529     -17.76   +0.099  n/a       n/a  717,766  93c4eae
top-grt-11      top       global route     -0.196     -0.555   +0.100  2         n/a  720,916  93c4eae
top-route-10    top       detailed route   +0.260     0        +0.043  0         n/a  723,947  93c4eae
top-eco-8       top       ECO, 3 rounds    +0.222     0        -0.021  0         n/a  729,608  93c4eae
top-so-6        top       sign-off, part   +0.222     0        +0.001  0         n/a  n/a      93c4eae
top-eco-9       top       ECO, stopped     +0.217     0        -0.028  n/a       n/a  n/a      f72ac10
top-eco-10      top       ECO, 2 rounds    +0.217     0        +0.010  0         n/a  730,209  b63d4fd
top-so-7        top       sign-off, part   +0.217     0        +0.028  0         n/a  n/a      b63d4fd
top-eco-11      top       ECO, 2 rounds    +0.217     0        +0.010  0         n/a  730,140  5dc93e0
top-so-8        top       sign-off, PASS   +0.217     0        +0.028  0         0    730,140  5dc93e0
tile-rel-1      tile      release, PASS    +0.229     0        +0.089  0         0    389,842  54c5e42
top-rel-1       top       release, PASS    +0.217     0        +0.028  0         0    730,140  54c5e42
repro-1         both      GDS, same bytes  n/a        n/a      n/a     n/a       n/a  n/a      c1b6153
clean-1         both      make signoff     +0.217     0        +0.028  0         0    730,140  0022ec0
top-eco-12      top       ECO, 2 rounds    +0.233     0        +0.006  0         n/a  739,005  n/a
top-so-9        top       sign-off, FAIL   +0.233     0        +0.024  0         0    739,005  n/a
top-eco-13      top       ECO, 3 rounds    +0.187     0        -0.003  0         n/a  742,349  e4a0846
top-so-10       top       sign-off, PASS   +0.187     0        +0.014  0         0    742,349  e4a0846
tile-rel-2      tile      release, PASS    +0.229     0        +0.089  0         0    389,842  445d9aa
top-rel-2       top       release, PASS    +0.187     0        +0.014  0         0    742,349  445d9aa
top-eco-14      top       ECO, same bytes  +0.187     0        -0.003  0         n/a  742,349  2eafe37
clean-2         both      make signoff     +0.187     0        +0.014  0         0    742,349  e4a0846
tile-sp-1       tile      GDS              +0.085     0        +0.084  0         0    393,034  7ad5084
views-old       top       timing only      +0.187     0        +0.014  n/a       n/a  742,349  39aa24c
views-new-1     top       timing, FAIL     -0.039     -0.075   +0.014  n/a       n/a  742,349  39aa24c
views-new-2     top       timing only      +0.187     0        +0.014  n/a       n/a  742,349  c6ed5c5
top-grt-12      top       global route     +0.197     0        +0.011  3         n/a  722,641  15f336b
top-grt-13a     top       global route     +0.199     0        +0.008  0         n/a  722,641  15f336b
top-grt-13b     top       global route     +0.199     0        +0.013  0         n/a  722,641  15f336b
top-grt-13c     top       global route     +0.197     0        +0.012  1         n/a  722,641  15f336b
top-grt-13      top       global route     +0.199     0        +0.008  0         n/a  722,641  6890abb
tile-so-8       tile      sign-off, FAIL   n/a        n/a      n/a     0         0    n/a      ffc6c6d
tile-sp-2       tile      placement        n/a        n/a      n/a     n/a       n/a  n/a      180e8fd
tile-sp-3       tile      GDS              +0.004     0        +0.083  0         0    393,487  febe79c
tile-so-9       tile      sign-off, FAIL   +0.361     0        +0.079  0         0    393,510  e3461c8
tile-sp-4       tile      GDS              n/a        n/a      n/a     0         0    n/a      9b3952c
top-sp-3        top       stopped          +0.185     0        +0.075  0         n/a  n/a      fcc1f43
clean-3         both      stopped          n/a        n/a      n/a     n/a       n/a  n/a      fcc1f43
tile-so-10      tile      sign-off, FAIL   n/a        n/a      n/a     0         0    n/a      fcc1f43
tile-sp-5       tile      GDS, FAIL        n/a        n/a      n/a     0         1    n/a      e868fcd
tile-sp-6       tile      GDS              +0.004     0        +0.083  0         0    393,514  ef0ce85
tile-so-11      tile      sign-off, PASS   +0.361     0        +0.078  0         0    393,514  388f20a
eco-trial-1     tile      ECO trial        +0.652     0        +0.089  0         0    n/a      7ad5084
top-grt-14      top       global route     -0.457     -37.48   +0.075  0         n/a  738,444  388f20a
top-route-12    top       detailed route   n/a        n/a      n/a     0         n/a  738,444  388f20a
top-eco-15      top       ECO, 3 rounds    +0.132     0        +0.008  0         n/a  761,943  388f20a
top-so-11       top       sign-off, PASS   +0.132     0        +0.008  0         0    761,943  388f20a
top-cts-11      top       clock tree       +0.194     0        +0.100  n/a       n/a  720,711  a77a86d
top-grt-15      top       global route     -0.531     -42.08   +0.034  0         n/a  743,429  a77a86d
top-route-13    top       detailed route   n/a        n/a      n/a     0         n/a  743,429  a77a86d
top-eco-16      top       ECO, stopped     n/a        n/a      n/a     0         n/a  n/a      21ed270
top-eco-17      top       ECO, 3 rounds    +0.250     0        +0.005  0         n/a  771,280  dd4143f
top-so-12       top       sign-off, FAIL   +0.250     0        +0.005  0         0    771,280  dd4143f
top-eco-18      top       ECO, 4 rounds    +0.265     0        +0.005  0         n/a  770,770  582cb1c
top-so-13       top       sign-off, PASS   +0.265     0        +0.005  0         0    770,770  582cb1c
clean-4         both      sign-off, 22/23  +0.265     0        +0.005  0         0    770,770  582cb1c
clean-4-top     top       sign-off, PASS   +0.265     0        +0.005  0         0    770,770  3709d1b
eco-tile-1      tile      ECO              +0.303     0        +0.078  n/a       0    n/a      6231ecb
eco-tile-so-1   tile ECO  sign-off, FAIL   +0.361     0        +0.078  0         0    393,514  6231ecb
eco-tile-so-2   tile ECO  sign-off, PASS   +0.361     0        +0.078  0         0    393,514  6599052
eco-top-so-3    top ECO   sign-off, PASS   +0.265     0        +0.005  0         0    770,770  2e08ba8
clean-5         both      sign-off, 27/27  +0.265     0        +0.005  0         0    770,770  85c78a0
tile-rel-3      tile      release, PASS    +0.361     0        +0.078  0         0    393,514  5860951
top-rel-3       top       release, PASS    +0.265     0        +0.005  0         0    770,770  5860951
eco-tile-rel-1  tile ECO  release, PASS    +0.361     0        +0.078  0         0    393,514  5860951
eco-top-rel-1   top ECO   release, PASS    +0.265     0        +0.005  0         0    770,770  5860951
bench-rtl-1     top       bench            n/a        n/a      n/a     n/a       n/a  n/a      f94674a
tb-so-6         top       bench, FAIL      n/a        n/a      n/a     n/a       n/a  n/a      a8a9dee
tb-so-7         top       bench            n/a        n/a      n/a     n/a       n/a  n/a      a8a9dee
tb-so-8         tile      bench            n/a        n/a      n/a     n/a       n/a  n/a      a8a9dee
bench-slots-1   top       bench, 2 to 8    n/a        n/a      n/a     n/a       n/a  n/a      a8a9dee
tile-fp-1       tile      GDS              +0.229     0        +0.096  0         0    n/a      f94674a
tile-so-12      tile      sign-off, FAIL   +0.330     0        +0.084  0         0    398,910  f94674a
top-fp-1        top       stopped          +0.303     0        +0.048  0         n/a  n/a      eb3ca28
top-fn-1        top       function         n/a        n/a      n/a     n/a       n/a  n/a      6a3ff53
tile-fp-2       tile      GDS              +0.069     0        +0.089  0         0    n/a      3d11c36
tile-so-13      tile      sign-off, PASS   +0.393     0        +0.091  0         0    396,650  3d11c36
top-fp-2        top       GDS              +0.090     0        +0.028  0         0    756,300  3d11c36
top-so-14       top       sign-off, FAIL   +0.090     0        +0.028  0         0    756,300  3d11c36
top-fp-3        top       GDS              +0.081     0        +0.029  0         0    756,302  340180d
top-so-15       top       sign-off, PASS   +0.126     0        +0.029  0         0    756,302  340180d
checks-1        both      checks, FAIL     +0.126     0        +0.029  0         0    756,302  340180d
top-fp-4        top       GDS              +0.081     0        +0.029  0         0    756,307  2c50edd
top-so-16       top       sign-off, PASS   +0.127     0        +0.028  0         0    756,307  2c50edd
checks-2        both      checks, PASS     +0.127     0        +0.028  0         0    756,307  2c50edd
ci-f9cff23      both      CI, 9 of 9       n/a        n/a      n/a     n/a       n/a  n/a      f9cff23
tile-rel-4      tile      release, PASS    +0.393     0        +0.091  0         0    396,650  f9cff23
top-rel-4       top       release, PASS    +0.127     0        +0.028  0         0    756,307  f9cff23
tile-so-14      tile      sign-off, PASS   +0.393     0        +0.091  0         0    396,650  f9cff23
==============  ========  ===============  =========  =======  ======  ========  ===  =======  =======

tile-place-1 and tile-place-2 are from before the clock tree, with ideal
clocks, and so are the top's placements; their setup column has the scan
enable free, as the flow repairs, and the functional figure with it held is
in the top's record (-0.029 ns at top-place-5). Route overflow at the top
is from a global route run as a report on the placed database. The top's
runs before top-place-4 were made from scripts that changed between them,
so they name no commit. top-so-1 is a whole sign-off run of the placed top:
lock, design, size, bench, coverage, mutants (28 of 30 and 20 of 20) and
goals (32 samples per cycle, 20 cycles of latency) pass, levels fails
because the top has no final database, and every check that needs the
routed layout is open in ``signoff/pending``. The pending row for levels was
added after it. tile-so-4 is the tile rebuilt from synthesis after the flow's global route
and streaming changed: the same final.odb and final.v byte for byte, a GDS
that differs only in its header's timestamps, and SIGNOFF PASS with 28
checks. From top-cts-1 on, the top's setup column has the scan enable free,
as the flow repairs; its worst paths are the tiles' scan_en pins, which are
timed at 40 ns in shift mode. The functional figures are in
``top_routing.rst``. The overflow column of top-route-1 to top-route-3 holds the detailed
router's markers when each was stopped: after ten iterations for the first
two, after thirteen for top-route-3, which was stopped in its fourteenth. top-cts-3 and
top-grt-4 are on the 400 um spine; top-grt-4's top-level route figures
come from the stage's own report, after hold repair.
top-cts-4 to top-route-5 are on the placement of commit bf8914d, with
the north row 5.04 um higher and the SRAMs' ties shared; top-route-4 was
stopped by antenna repair before it wrote a database, and the overflow
column of top-route-4 and top-route-5 holds the router's markers at the
stage's end. top-so-2 is the whole sign-off run of top-route-5's layout; its
overflow column holds sign-off's count of the router's markers and its DRC
column the kit's deck, and its record is ``top_signoff.rst``. top-so-3 is the
same layout run again with ``--record`` after the pending rows were brought
up to date and the unread AHB-Lite attributes listed: 24 checks pass, six are
open, and record failed only on its own pending row, which is now gone.
tile-place-3 to tile-so-5 are the tile rebuilt from its floorplan with the
link edge of ``tile_link_edge.rst``: its north pins spread over Metal2 and
Metal4, its straps and core short of that edge and a diode at every input.
tile-so-5 was run with ``--record`` and renewed the tile's rows of
``runs/signoff.csv``.
top-place-7 to top-grt-7 are on the outline that the specification fixes,
with the SRAM columns in back-to-back pairs (``top_outline.rst``); top-grt-7
keeps more of the grid's via stacks over the SRAMs than top-grt-6. top-route-6
on that placement was stopped after a few minutes, when the tile of tile-so-5
was ready, so that the top's route would use it. top-place-9 to top-eco-5
are the same floorplan on the tile of tile-so-5, with the flow's own clock
tree. top-route-7's router ended its first pass with no marker (15,715 in
its first iteration) and one round of antenna repair left 7 nets; its slack
columns come from the ECO stage's extraction before any change, with scan_en
held (func). top-eco-5 is the ECO stage on top-route-7: 113 buffers and 6
resizes for slew, capacitance and fanout, 25 hold buffers, one copy of a
clock driver, 342 nets routed again with no marker, 2 antenna nets left.
top-so-4 is the whole sign-off run of top-eco-5's layout: routing, drc, lvs
and electrical pass but for their stale pending rows, slack misses hold by
0.029 ns on one SRAM data pin at the fast corner, antenna on two nets, and
ir stopped because its source points lay on the old outline's straps.
top-eco-6 is the ECO stage in rounds on top-route-7: each round's hold repair
judged two SRAM data pins mended on estimated wires, and each round's
extraction found them 0.043 ns short again, so three rounds ended where one
had; after three antenna rounds in each, no net was left over the rule. top-place-10 to top-route-8 carry the
top's placed clock structure (``top_clock_tree.rst``) with the grid's stacks
on every fourth SRAM bar. top-route-8 left 8 markers, all of one clock
distribution net on Metal5 against four of those stacks in the middle of the
bottom SRAM row, and its ECO was stopped. top-place-11 to top-route-9 keep
the stacks at the macros' ends only (review row R9) and route with no marker.
top-eco-7 is the ECO stage in rounds on top-route-9: 154 cells added and 4
resized, 214 nets routed again, no marker, one antenna net left. top-so-5 is
the whole sign-off run of its layout with ``--record``, which renewed the top's
rows of ``runs/signoff.csv``: 28 checks pass, antenna is open on one net and
clocks fails on the clock slew at the typical corner. Its area column is the
standard-cell area that sign-off reports. tile-so-6 is the tile of tile-so-5
run again in the main build tree, where the top's levels check reads it.
Setup at the tree and at global route is with scan_en free, as before; the
slack columns of the routes come from the ECO stage's extraction before any
change, in func mode. The placement report gives the same figures for
top-place-9 to top-place-11.
handoff-1 is ``make handoff`` on the tile of tile-so-4 and the top of
top-route-5, with the scripts of commit 7751665: both levels' GDS,
netlists, SPEF at three corners (equal to sign-off's parasitics but for the
date line) and stand-alone SDC by mode, the tile's LEF and Liberty, which
are committed in ``views/swm_tile`` and pass sign-off's rebuilt check (4 of 4),
and the top's LEF. Its slack columns are the top's own worst paths when the
hand-off views alone are timed with the tiles' Liberty models (make
model-timing), 0.003 ns from flat timing. Across the tile boundaries the
models differ from flat timing by up to 0.489 ns, which fails that check's
0.1 ns margin (``signoff/pending``, integration notes).
top-eco-1 to top-eco-4 are runs of the ECO stage on top-route-5's database;
their slack is the stage's own extraction before any change, and the
overflow column of top-eco-4 holds the router's markers after its eighth
iteration, when the run was stopped (record ``top_eco.rst``).
tile-so-1 is the whole sign-off run of the routed tile; its DRC
column is the kit's KLayout deck (862 rules, density not checked), and its
verdict was OPEN on the checks that need a passing bench (the bench did not
pass until bench-1).
bench-3 is the lock, design, bench, coverage and mutant groups of each level
with the new reset runs: every run passes, coverage stays at 100 % of lines
and branches, and 27 of 30 and 20 of 20 mutants are caught at the top, 29 of
30 and 19 of 20 in the tile (``bench_resets.rst``). Sign-off's gate-level
runs of the tile pass with this bench too (24 of 24).

tile-so-7 is the tile's whole sign-off run at commit 96adca8 with the bench
of bench-3, in the main build tree: SIGNOFF PASS with 30 checks, the same
figures as tile-so-6. top-cts-10 to top-eco-11 are the top's tree stage
with a buffer behind each clock gate of more than two registers, and the
ECO stage that sets the SRAM clock advance on extracted wires
(``top_eco.rst``, ``top_clock_tree.rst``). The route's slack columns come
from the ECO stage's extraction before any change, in func mode.
top-so-6 and top-so-7 are sign-off runs of the clock, slack, electrical and
antenna checks only, on the layouts of top-eco-8 and top-eco-10: 2 and then 1
register clock pin over the typical-corner clock slew limit. top-eco-9
stopped in its second round on an assertion in OpenSTA after a delay cell
was put on a net with extracted parasitics. top-so-8 is the whole sign-off
run of top-eco-11 with ``--record``, which renewed the top's rows of
``runs/signoff.csv``: SIGNOFF PASS with 30 checks.
tile-rel-1 and top-rel-1 are ``signoff run --release`` on both levels at
commit 54c5e42, the same layouts: SIGNOFF PASS with 30 checks for the tile
(its rebuilt check now holds all ten committed views) and 31 for the top,
whose record check now compares with the figures of top-so-8.
repro-1 is ``make swm_tile-routed swm_tile-views`` and then ``make
swm_top-routed`` in a fresh clone of the release commit with an empty build
tree, on 4 and 8 threads as the flow pins them (25 and 53 minutes). Every
stage's database, the DEFs, netlists, GDS and the tile's views came out the
same byte for byte as those that tile-so-7 and top-so-8 signed off. The
sign-off runs and the own checks were not repeated on the clone.
clean-1 is ``make signoff`` in a fresh clone of commit 0022ec0 with an
empty build tree, pinned to eight cores: both levels to GDS, the hand-off,
both whole sign-off runs and every own check with its bad input, in 2 h 12
min. Both GDS came out the same byte for byte as those of tile-so-7 and
top-so-8, both sign-off runs gave SIGNOFF PASS (30 checks for the tile, 31
for the top), and 20 of the 22 steps passed. The two that failed are the
open items of that commit: the top's utilization in the floorplan check
and the stricter antenna deck (14 nets over 220). Its figures are those of
top-so-8.
top-eco-12 and top-eco-13 are the ECO stage on top-route-10 with antenna
diodes at the tiles' link pins and the SRAMs' tie cells moved back beside
their pins; top-eco-13 also puts each link pin's diode under the pin's
Metal2 track and a diode at each SRAM input whose net reaches Metal4 or
Metal5 (``top_antenna_strict.rst``, ``top_eco.rst``). Their slack columns
are the stage's extraction after its last round. top-eco-12 was run from
the working tree on 0022ec0, in a form that was not committed. top-so-9 is
the whole sign-off run of top-eco-12: every check passed but record, since
the wire length fell by 5.1% when the tie nets were shortened. top-so-10
is the whole sign-off run of top-eco-13 with ``--record``, which renewed
the top's rows of ``runs/signoff.csv``: SIGNOFF PASS with 30 checks. The
stage's own extraction read hold at -0.003 ns on one SRAM data pin after
its third and last round; sign-off reads +0.014 ns there.
tile-rel-2 and top-rel-2 are ``signoff run --release`` on both levels at
commit 445d9aa, on the layouts of tile-so-5 and top-eco-13: SIGNOFF PASS
with 30 checks for the tile and 31 for the top. top-eco-14 is the ECO
stage run again after its antenna script's comments were shortened: its
database, DEF, netlist and GDS are the same byte for byte as those of
top-eco-13, so the sign-off runs of top-eco-13 stand for it.
clean-2 is ``make signoff`` in a fresh clone of commit e4a0846 with an
empty build tree, pinned to eight cores, in 2 h 47 min: both levels'
databases, DEFs, netlists and GDS came out the same byte for byte as those
of tile-so-5 and top-eco-13, both sign-off runs gave SIGNOFF PASS (30
checks for the tile, 31 for the top, whose record check compared with the
figures of top-so-10), and 21 of the 22 steps passed. The one that failed
is the floorplan check, on the top's utilization. Its figures are those of
top-so-10.
tile-sp-1 is the tile with spare cells (``spare_cells.tcl``), built with the
views tabled over slew; its setup and hold are the global route's, and its
route ended with no marker. views-old, views-new-1 and views-new-2 are
sign-off's timing groups alone on the layout of top-eco-13 with the old tile
views, the new views with both test straps free, and the new views with
test mode held low (``top_tile_views.rst``). top-grt-12 is the top with spare
cells, the new views and double spacing on its clock distribution: three
Metal5 edges stayed one wire over at the foot of the spine, so its route was
stopped. top-grt-13a to top-grt-13c are the global route stage run again on
the same tree database in a scratch folder, with 30 congestion iterations,
with a Metal5 adjustment of 0.10, and with the double spacing on the trunk
and the first tree level only; top-grt-13 is the first of them in the flow
at eight threads. tile-so-8 is the whole sign-off run of tile-sp-1: every
check that ran passed but structure and constrained, which failed on the
clock pins of the 14 spare flip-flops, tied low at the time; it was stopped
after gatesim, and the spare flip-flops now hang on the clock.
tile-sp-2 ran the detailed placement stage alone and gave the same bytes:
the spare script filtered the flip-flops' pins on SIGNAL, which skips CLK,
a CLOCK pin, so the clock pins stayed open. tile-sp-3 connects them by
their type and adds a second cluster in each square of the gain stage's
output registers, after eco-trial-1 (below) needed 112 gates there; its
setup and hold are the global route's, and its route ended with no marker.
tile-so-9 is its whole sign-off run: every check passed but parasitics,
where OpenRCX left one load of a spare tie net (``spare_c53_buf_1_1/A``)
outside the net, on a routed and LVS-clean wire; routing that net again
gave the same wires. tile-sp-4 moved that load to the other tie of its
cluster in the final stage and routed both nets again, which also moved
about 300 other nets. top-sp-3 and clean-3 (``make signoff`` in fresh
clones of e3461c8 and then fcc1f43) were started on the tiles of tile-sp-3
and tile-sp-4 and stopped when the tile changed; top-sp-3's setup and hold
are its global route's functional repair. tile-so-10, the sign-off run of
tile-sp-4, failed antenna on one of the moved nets (net47, ratio 234 on
Metal3 against 200) and was stopped. tile-sp-5 removed the spare cell
instead, which left the via of its wire without the pin's Metal1 (M1.d,
0.09 um2 minimum area, in sign-off's routing and DRC checks on that tile).
tile-sp-6 moves the load again and repairs antennas after the route, as the
route stage does: sign-off's placement, structure, antenna, parasitics,
routing, LVS and DRC checks passed on it. tile-so-11 is its whole sign-off
run with ``--record``: SIGNOFF PASS with 29 checks.
eco-trial-1 is a first form of the metal-only ECO of the next change, on the
tile of tile-sp-1 in a scratch folder: the new bit 0 of each of the 16
output registers, D0 | (D7 & ~(D6 | D5 | D4 | D3 | D2 | D1)), built from
seven spares a register (112 in all, 250 um from their register on average
and up to 450 um), routed with no marker but seven nets over the antenna
rule, one of them a bypass net that the ECO did not touch. Its slack is the
stage's own extraction after the change. A SAT proof in Yosys and an
exhaustive simulation showed each of the 16 cones equal to the patched
function, and failing against it on the base netlist.
top-grt-14 to top-so-11 are the top with spare cells on the tile of
tile-sp-6 and the views of commit 388f20a (``top_spares.rst``). The global
route left no overflow; its setup column has the scan enable free and
shows paths from ``scan_en`` into the fabric clock's flip-flops that no
mode times, while its functional repair ended at +0.185 ns. The route left
13 nets over the antenna rule for the ECO stage, whose columns are its own
extraction, now at sign-off's scale. top-so-11 is the whole sign-off run
with ``--record``: SIGNOFF PASS with 30 checks. On the same layout the
project's own checks pass but two: clock skew (1.077 ns at the slow
corner) and the stricter antenna deck (4 nets over 220).

top-cts-11 to top-so-13 are the top built again from its tree stage on the
same tile, after the clock spread and stricter antenna misses of top-so-11
(``top_clock_spread.rst``). The tree stage now estimates the clock
distribution at Metal4 and Metal5, and the ECO stage sets the taps, the
tiles' clock and the SRAM advance on the extracted tree. top-eco-16 was the
first form of that step and was stopped in its first round. top-so-12 failed
the electrical group alone, on five slew and six capacitance misses that
top-eco-17's third round left; top-eco-18 runs until none is left. On the
layout of top-eco-18 every own check passes, with a compute-clock spread of
0.577 ns and no net over 220 in the stricter antenna deck.

clean-4 is ``make signoff`` in a fresh clone of 582cb1c with an empty build
tree: the same databases, DEF, netlists and GDS byte for byte as the main
tree's, and 22 of 23 steps passed; the top's sign-off missed only its
record check, since ``runs/signoff.csv`` at 582cb1c held top-so-11's
figures. clean-4-top is the top's whole sign-off in that clone after it was
moved to the release commit 3709d1b. eco-tile-1 is ``make eco-tile``, whose
columns are the ECO script's own extraction. eco-tile-so-1 failed its frozen
check on an ``except`` entry that matched no change. eco-top-so-1 and
eco-top-so-2 were stopped: the tool refuses a frozen start that is the final
database itself, so the top's start is now the released DEF. The ECO
sign-off runs were made with ``--record`` (``tile_eco.rst``).

clean-5 is ``make signoff`` in a fresh clone of 85c78a0 with an empty build
tree, 3 h 27 min on eight cores. All 27 steps passed, the ECO's included,
and the databases, DEF, netlists and GDS of both levels and of the ECO'd
tile came out byte for byte as the main tree's. Its four sign-off runs gave
SIGNOFF PASS with the record check (tile 30 checks, top 31, tile ECO 29,
top ECO 31). eco-handoff-1 is the first ``make handoff`` that wrote the
ECO's set, and eco-model-timing-2 is model timing on it. tile-rel-3,
top-rel-3, eco-tile-rel-1 and eco-top-rel-1 are ``signoff run --release``
on the four configurations, on the build of the main tree.

bench-rtl-1 is the bench on the mended frame phase before its new parts
were written. tb-so-6 is the bench with the frame-phase parts on release 1.3's
RTL, where reset_phase and align fail, and tb-so-7 and tb-so-8 the same bench
on the mended RTL at both levels. bench-slots-1 is ``make bench-slots``. The
GDS rows of tile-fp-1 and tile-fp-2 give the flow's global-route figures.
tile-fp-1 failed only the die-area goal in tile-so-12. top-fp-1 was a first
top on tile-fp-1, stopped in its ECO stage once tile-fp-2 replaced that tile;
its columns are the ECO stage's first extraction. top-fn-1 is the top's
function groups (lock, design, bench, coverage, mutants). top-fp-2 is the
top on tile-fp-2; its GDS columns are the ECO stage's last extraction, and
top-so-14 failed the electrical check on two nets over their slew and
capacitance limits (and the record check on the moved figures). top-fp-3
is the same route with the ECO stage that resizes or buffers such drivers,
and top-so-15 gave SIGNOFF PASS on it. checks-1 is every own check of make
signoff on top-fp-3 with each bad input: all passed but antenna-strict, with
one net at a ratio of 227.4. top-fp-4 adds the final stage's diode for that
net, top-so-16 is its whole sign-off with ``--record`` (SIGNOFF PASS, 30
checks), and checks-2 is every own check again, all passing. ci-f9cff23 is
``.ci/run`` in a fresh clone. tile-rel-4 and top-rel-4 are ``signoff run
--release`` on both levels (SIGNOFF PASS, 30 and 31 checks), and tile-so-14
is the tile's whole sign-off with ``--record``, so that ``signoff.csv`` holds
the new tile's figures too. The record of these runs is ``frame_phase.rst``.

Records
-------

- ``synthesis.rst``: cell counts of both levels and the choice of ``SLOTS``
- ``tile_scan_enable.rst``: the unbuffered scan enable found after placement
- ``tile_clock_tree.rst``: the clock buffer choice
- ``tile_signoff.rst``: the tile's whole sign-off runs, the second of which passes
- ``tile_link_edge.rst``: the tile's link edge made reachable for the top, with diodes and antenna areas at its pins
- ``top_signoff.rst``: the top's whole sign-off run of its routed layout and the own checks on it
- ``bench_gated_clock_race.rst``: why every bench run first failed
- ``bench_reset_phase.rst``: the egress frame start after a compute reset
- ``bench_resets.rst``: resets cut into transfers, and why the mutant survivors stay
- ``top_placement.rst``: the top's outline, its reset and scan-enable trees and its congestion
- ``top_outline.rst``: the SRAMs in back-to-back pairs on the fixed outline
- ``top_routing.rst``: the global router over hardened blocks, the top's clock tree, the SRAM clocks and the spine height
- ``top_eco.rst``: the ECO stage on the routed top, its stops and its repairs
- ``top_tile_views.rst``: the top timed on tile views tabled over slew, and the test-mode path that the first form showed
- ``top_spares.rst``: the top with spare cells and the new tile views, its sign-off and its two misses
- ``top_traces.rst``: the clock spread's rise and the ECO stage's hold reading in release 1.1, and their fixes
- ``tile_eco.rst``: the metal-only ECO of the symmetric saturation on the tile's spare cells, and the sign-off of both levels with it
- ``top_clock_spread.rst``: the tree stage's clock estimate, the ECO stage's balance on extracted wires and the diodes that closed the stricter antenna deck, for release 1.2
- ``frame_phase.rst``: the frame phase's early egress frame starts and old slot count, their fix, the bench parts that show them and the layouts of both levels again
- ``top_antenna_strict.rst``: the kit's antenna deck made stricter on the top's GDS of top-route-5, top-eco-7, top-eco-11, top-eco-12 and top-eco-13, and the diodes that made it pass
