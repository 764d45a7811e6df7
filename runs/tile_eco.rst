Metal-only ECO: symmetric saturation from the tile's spare cells (eco-tile-1 to clean-5)
=============================================================================================

The gain stage now saturates to -127 to +127 (specification, Symmetric
saturation). The change reaches bit 0 of each lane's I and Q output register
of ``swm_gain_stage``, 16 registers a tile, which load D0 | (D == ``0x80``)
from their own D nets. It was made as a metal-only ECO on the release 1.2
tile (tile-sp-6, commit 388f20a), with ``make eco-tile`` at commit 6231ecb.

Patch and spares
----------------

``eco/swm_tile_saturation.tcl`` reads the routed tile, finds the 310 unused
spare gates and maps each register's function onto seven of them, choosing
among 82 formulations of two-input steps. The first form (eco-trial-1) chose
spares by distance alone and let the router move about 300 neighbour nets.
Two changes were needed:

- 84 spares have their output pin's one access point under another net's
  Metal2, and the router could not reach them without moving that wire (53
  to 140 markers in the first tries, all on such pins). They are left out,
  each listed in the report with the net that covers it.
- With those gone, spares by distance scattered lanes 0 and 1 over 640 um
  and setup missed by 0.617 ns. The plan now scores the longest wire path
  from a D net to its register, plus 0.3 of the total wire, and plans the
  worst register again with another while that shortens the path.

``eco/swm_tile_saturation_route.tcl`` routes the new nets in a scratch
session from the patched DEF, in which every other net stands as fixed
special wiring (given a direction and the COREWIRE shape type, without which
the router widened the held boxes and reported about 50 false spacing
markers) and as a global-routing obstruction. Its wires are copied back
into the database op by op and checked against the scratch session. Nets
still over the antenna rule are routed again on Metal2 and Metal3 only, so
that each Metal3 piece stays joined to its driver.

::

    eco saturation: 310 unused spare gates
    eco saturation: 84 of them left out, their outputs under other nets' wires
    eco saturation: pass 1 routed 299 nets up to Metal4, 0 router markers
    eco saturation: pass 2 routed 4 nets up to Metal3, 0 router markers
    spares used: 112, distance mean 235.3 um, max 419.9 um
    Other nets whose wires changed: 0 of 21211
    antenna violations: 0 (4 nets over the rule after pass 1, routed again without Metal4)
    fill cells in place: 28556 of 28556

``img/tile_eco.png`` (``make eco-picture``, on the database of eco-tile-1)
shows the ECO'd tile with the 112 spares and the 248 signal nets on their
pins highlighted. All of them lie in the east half of the tile, over the
gain stage and its output registers.

.. image:: img/tile_eco.png

The spares sit up to 420 um from the register that they feed, while the
spare rule keeps a cluster within 100 um of every register. The gain
stage's own clusters could not carry all 112 gates once the blocked outputs
were left out, and the plan took spares from clusters further out.

=================================  ===============  ===============
slack (ns), script's extraction    released tile    ECO'd tile
=================================  ===============  ===============
setup, func, slow                  +0.303           +0.303
hold, func and shift, fast         +0.078           +0.078
D pins of the 16 registers, setup  +3.725 to 4.309  +1.930 to 3.140
D pins of the 16 registers, hold   +0.277 to 0.385  +0.428 to 0.996
=================================  ===============  ===============

Sign-off of the tile
--------------------

``make eco-tile-signoff`` runs ``eco/swm_tile_eco.toml`` from the patched
copy, whose ``eco_rtl`` holds the patched RTL and whose ``rtl`` stays as
released. Its ``[frozen]`` table keeps the base layers, pins, pin order and
outline of the released tile. The first run (eco-tile-so-1) failed the
frozen group on its ``except`` entry for the spares: the spares keep their
cells and places, so the entry matched no change, and the tool fails such an
entry. The entry was removed. The second run (eco-tile-so-2, with
``--record``) gave::

    SIGNOFF PASS swm_tile-eco: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record

with equivalence of the ECO's netlist and the patched RTL's, the patched
bench, coverage and mutants on the patched RTL, setup +0.361 ns and hold
+0.078 ns, and the goals of no cell added, removed or moved and at most 300
nets rerouted. The lock is not applicable there, because the copy has no
locked files beside it; the copy's ``rtl`` is the released RTL, which the
lock holds in the project.

Scan shift through the ECO'd tile's ten chains passed (eco-scan-1).

The top with the ECO'd tile
---------------------------

``make eco-top`` writes the ECO'd tile's abstract and Liberty views, one
session each, and stops unless the abstract equals the released one; it
did. The released top's DEF is then streamed with the ECO'd tile's GDS. The
top's configuration ``eco/swm_top_eco.toml`` reads the released top's
database (as a copy), the new GDS and the ECO'd tile's views and sign-off
report, and freezes the top's netlist, placement, base layers, pins and
outline against the released top. Its first two runs were stopped, because
the tool refuses a frozen start that is the final database itself; the
start is now the released DEF. eco-top-so-3 gave::

    PASS  frozen       6 of 6 items passed, 234 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS swm_top-eco: 30 passed; not applicable: lock, rebuilt, faults, record

with setup +0.265 ns and hold +0.005 ns as in release 1.2, and 346 mW at
the workload (345 mW released). ``make eco-checks`` (eco-checks-1) then
passed flat timing in both modes at both corners, the compute-clock skew
(0.577 ns slow, 0.306 ns fast) and the link report over the released top
with four ECO'd tiles.

Scan shift through all 58 chains of the released top with four ECO'd tiles
passed as well (eco-scan-top-1, now part of ``make eco-checks``)::

    PASS shift: 58 chains, 794 steps, all 26368 bits out after exactly their chain's length

Model timing with the ECO'd tile's models, one a mode and corner from its
database and the ECO sign-off's parasitics, stayed within 0.1 ns of flat
timing at every tile boundary in both modes at both corners
(eco-model-timing-1, now part of ``make eco-checks``).

Hand-off
--------

``make handoff`` now writes the ECO's set beside the release's, in
``build/handoff/eco`` (eco-handoff-1, 1 min 46 s on the built ECO). The
ECO'd tile's GDS, netlists, parasitics at three corners, SDC by mode,
abstract, Liberty views and timing models are made by the same scripts as
the release's. The top's set is the released one with the GDS streamed
again. The tile's hand-off parasitics equal the ECO sign-off's except for
the date line, and model timing now reads these models. It passed again
in both modes at both corners (eco-model-timing-2)::

    PASS model_timing.shift.fast: the top with the tiles' models is within 0.100 ns of flat timing at every tile boundary

Mutants of the patched copy
---------------------------

The ECO sign-off drew its mutants on the patched RTL (eco-tile-so-2). One
of them falls in the changed comparison, ``rounded < -127`` stuck at 0
(mutant 1), and one in the positive saturation beside it, a stuck bit of
the ``0x7f`` value (mutant 12). The bench caught both. The two survivors are
outside the change. They are the configuration read data without reset
(mutant 5) and the first reset synchronizer stage stuck at 1 (mutant 100),
the same changes as the release's tile survivors 4 and 100
(``bench_resets.rst``), drawn under other numbers because the patched RTL
differs::

    PASS  coverage     3 of 3 items passed, 594 s
    PASS  mutants      2 of 2 items passed, 703 s
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Fresh clone
-----------

``make signoff`` in a fresh clone of 85c78a0 with an empty build tree
(clean-5, 3 h 27 min) built release 1.2 and then the ECO, and ran the four
sign-off runs and every own check. The ECO'd tile's database, DEF, netlist
and GDS, the top's GDS with it and every file of the ECO's hand-off set came
out byte for byte as the main tree's, except that the parasitics differ in
their date line and the ECO's synthesized netlist in the source paths that
Yosys writes into it. From its log::

    SIGNOFF PASS swm_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS swm_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS eco-bench: the patched bench passes on the patched RTL and fails on the released RTL
    SIGNOFF PASS swm_tile-eco: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS swm_top-eco: 31 passed; not applicable: lock, rebuilt, faults
    27 passed, 0 failed

The ECO runs there have one check more than eco-tile-so-2 and eco-top-so-3,
because the record check now finds their figures in ``runs/signoff.csv``.
``signoff run --release`` passed on both ECO configurations as well
(eco-tile-rel-1 and eco-top-rel-1).
