Releases
========

Release 1.3
-----------

Release 1.3 is commit 85c78a0. It is release 1.2 with the symmetric
saturation of the gain stage (-127 to +127), made as a metal-only ECO on
release 1.2's layouts from the tiles' spare cells (specification,
Symmetric saturation; ``runs/tile_eco.rst``). The commits after it change
documents and records and add the script of the ECO's picture only, so its
release notes stand in those later commits.

The ECO connects 112 spare gates in each tile and routes their 299 nets
with every other wire held. No cell is added, moved or removed, the base
layers, pins and outline of the tile stay as released, and the tile's
abstract is unchanged. The top's own layout is the released one, and its
GDS is streamed again with the ECO'd tile inside. Everything else stays as
released: the RTL in ``rtl/`` (the lock holds it to 08d1bf0), the bench,
model, cases, constraints and flow, and the layouts that ``make`` builds,
which are release 1.2's byte for byte. The RTL, model, case and bench
changes are the patches in ``eco/``, which make applies to a copy under
``build/eco/src``.

=============  ================================  ======================  ========================
level          layout                            sign-off run            verdict
=============  ================================  ======================  ========================
swm_tile-eco   eco-tile-1 on tile-sp-6           eco-tile-so-2           SIGNOFF PASS, 28 checks
swm_top-eco    top-eco-18 with the ECO'd tiles   eco-top-so-3            SIGNOFF PASS, 30 checks
=============  ================================  ======================  ========================

The ECO'd tile keeps the released tile's slack (setup +0.361 ns, hold
+0.078 ns), and the top with it keeps the top's (setup +0.265 ns, hold
+0.005 ns). The own checks pass with the ECO'd tile: scan shift through the
tile and through the top, flat timing, compute-clock skew (0.577 ns), the
link report and model timing (eco-checks-1, eco-scan-top-1,
eco-model-timing-2). ``make handoff`` writes the ECO's views in
``build/handoff/eco`` beside the release's.

``make signoff`` in a fresh clone of the release commit with an empty build
tree (run clean-5, 3 h 27 min on eight cores of a shared machine) passed
all 27 of its steps. It rebuilt both levels and the ECO'd tile to the same
databases, DEF, netlists and GDS byte for byte as the layouts above, and
the ECO's hand-off set too, except for the date line of the parasitics and
the source paths that Yosys writes into the ECO's synthesized netlist. It
gave SIGNOFF PASS at both levels of the release (30 and 31 checks) and for
both ECO configurations (29 and 31 checks, each with its record check).
``signoff run --release`` passes on all four configurations on the build of
the main tree at commit 5860951 (runs tile-rel-3, top-rel-3, eco-tile-rel-1
and eco-top-rel-1). ``make ci`` in a fresh clone of the release commit
passed, 9 passed and 0 failed.

Open at this release: the ECO's spares sit up to 420 um from the registers
that they feed (mean 235 um), against the 100 um that the spare rule keeps
for a cluster. 84 spares have outputs that cannot be reached without
moving other wires, and the gain stage's own clusters could not carry all
112 gates without them. The README lists the other weaknesses, which
are release 1.2's.

Release 1.2
-----------

Release 1.2 is commit 3709d1b. Its layouts are built by commit 582cb1c,
and the commits after 582cb1c up to the release change documents, records
and the pending list only. The RTL is that of release 1.0 (frozen at
08d1bf0).

Against release 1.1 it adds spare cells in both levels (388 in the tile and
617 in the top, in clusters on a regular grid, every register within 100 um
of one), times the top on tile views tabled over input slew with the
derates, estimates the top's clock distribution at the layers that it is
routed on and balances the routed clock again on extracted wires, extracts
the ECO stage's parasitics at sign-off's corner scale, puts diodes on long
nets into the tiles' west edge and on the output port buffers that a tile
drives, routes the top globally with no overflow, reroutes loads that
extraction leaves outside their net, and judges the top's utilization as
the specification's outline calculation counts it (``runs/runs.rst`` and
the records named there).

=========  ===============================  =======================  ==========================
level      layout                           sign-off run             verdict
=========  ===============================  =======================  ==========================
swm_tile   tile-sp-6 (scripts of 388f20a)   tile-so-11               SIGNOFF PASS, 29 checks
swm_top    top-eco-18 (scripts of 582cb1c)  top-so-13                SIGNOFF PASS, 30 checks
=========  ===============================  =======================  ==========================

The tile's inputs are the same at 388f20a and 582cb1c. Every own check
passes on these layouts, each with its bad input failing: the floorplan and
scan targets, scan shift, four-state simulation, flat timing, compute-clock
skew (0.577 ns at the slow corner), the link report, model timing and the
stricter antenna deck (no net over 220). ``signoff/pending`` holds no item.
The top's setup slack rose from +0.187 ns to +0.265 ns and its hold slack
fell from +0.014 ns to +0.005 ns (``runs/top_clock_spread.rst``).

``make signoff`` in a fresh clone of commit 582cb1c with an empty build
tree (run clean-4, 2 h 39 min on a shared machine) rebuilt both levels to
the same databases, DEF, netlists and GDS byte for byte as the layouts
above, and passed 22 of its 23 steps. The one miss was the top's sign-off
on its record check alone: at 582cb1c, ``runs/signoff.csv`` still held the
figures of top-so-11, more than 2% off. With the clone moved to the release
commit 3709d1b, whose ``runs/signoff.csv`` holds top-so-13's figures, the
top's whole sign-off run in that clone on the same build gave SIGNOFF PASS
with 31 checks (run clean-4-top-so), setup +0.265 ns and hold +0.005 ns.
``make ci`` in a fresh clone of commit 47400e5 (empty HOME) passed, 9
passed and 0 failed.

Release 1.3's ECO is built on these layouts, and ``make signoff`` runs it
after the release's steps.

Release 1.1
-----------

Release 1.1 is commit 39aa24c. It differs from release 1.0 in
the top's ECO stage only: a diode under the Metal2 track of each of the
tiles' 1,476 link pins, a diode beside each of the 382 SRAM inputs whose
nets reach Metal4 or Metal5, and the SRAMs' 560 tie cells moved back beside
their pins (``runs/top_antenna_strict.rst``). The kit's antenna deck made
stricter now passes on the top, and the top's utilization is the one open
item. The RTL, constraints, tile and tile views are those of release 1.0.

=========  ===============================  =======================  ==========================
level      layout                           sign-off run             verdict
=========  ===============================  =======================  ==========================
swm_tile   tile-so-5 (scripts of fd4d346)   tile-so-7                SIGNOFF PASS, 30 checks
swm_top    top-eco-13 (scripts of e4a0846)  top-so-10                SIGNOFF PASS, 30 checks
=========  ===============================  =======================  ==========================

``signoff run --release`` passes on both levels at commit 445d9aa (runs
tile-rel-2 and top-rel-2), with 30 checks for the tile and 31 for the
top. ``make signoff`` in a fresh clone of commit e4a0846 with an empty
build tree (run clean-2, 2 h 47 min on eight cores) rebuilt both levels
to the same databases, DEFs, netlists and GDS byte for byte as these
layouts, gave SIGNOFF PASS at both levels, and passed 21 of its
22 steps; the one miss is the top's utilization in the floorplan check.
The commits after e4a0846 change comments, documents and records only,
and the ECO stage run again on the shortened comments gave the same bytes
(run top-eco-14). ``make ci`` in a fresh clone of commit 3170992 passed
(9 passed, 0 failed).

Against release 1.0 the top's setup slack at sign-off fell from +0.217 ns
to +0.187 ns, its hold slack from +0.028 ns to +0.014 ns, and the flat
clock spread rose from 0.669 ns to 0.690 ns of the 0.7 ns allowed; the
README lists these margins as weaknesses.

Release 1.0
-----------

Release 1.0 of eryngium-swm is commit 0022ec0. It holds the
frozen RTL (unchanged since commit 08d1bf0), the testbench and reference
model, the constraints of both levels and modes, the flow that builds the
tile and the top from RTL to GDS with its ECO stage, the sign-off
configurations, the tile's committed views and the documents.

Both levels are signed off on the layouts that this commit builds:

=========  ===============================  =======================  ==========================
level      layout                           sign-off run             verdict
=========  ===============================  =======================  ==========================
swm_tile   tile-so-5 (scripts of fd4d346)   tile-so-7                SIGNOFF PASS, 30 checks
swm_top    top-eco-11 (scripts of 5dc93e0)  top-so-8                 SIGNOFF PASS, 30 checks
=========  ===============================  =======================  ==========================

At release 1.0 the figures of the README's targets table came from these
runs and from the project's own checks on the same layout. The commits after 5dc93e0
change documents, records and the pending list only, so every flow stage
of both levels has the same inputs at the release commit.

Contents
~~~~~~~~

=====================  ==================================================================
item                   where
=====================  ==================================================================
RTL                    ``rtl/``, ``designs/`` (frozen)
testbench, model       ``tb/``, ``model/``, ``tests/cases``
constraints            ``constraints/``, by level and mode
flow                   ``Makefile``, ``flow/``
sign-off               ``signoff/``, with the specification's limits and the open items
tile views             ``views/swm_tile``: LEF, Liberty views by corner, timing models by
                       mode and corner
documents              specification, interface, integration notes, link and latency
                       report, design review
records                ``runs/``: run table, records of decisive runs, pictures
=====================  ==================================================================

GDS, netlists, SPEF and the stand-alone SDC of both levels are built by
``make handoff`` from the final databases and are not kept in the
repository.

Open at this release
~~~~~~~~~~~~~~~~~~~~

Two of the project's own targets are missed and stand in ``signoff/pending``:
the top's utilization (29.4% against 46%) and the kit's antenna deck made
stricter (14 nets over a ratio of 220, most of them inside the tiles next to
their link edges). The README lists them with the known weaknesses.

Reproducing
~~~~~~~~~~~

``make signoff`` from a clean checkout of the release commit rebuilds both
levels, runs both sign-off runs and the own checks. It takes several hours
and was not run whole for this release. ``make`` of both levels in a fresh
clone of commit c1b6153, which differs from the release commit only in
records and documents, with an empty build tree (run repro-1, 78 minutes) gave every database, netlist, DEF, GDS and tile view the same byte
for byte as the layouts named above, so the sign-off runs on them apply
unchanged; the sign-off runs themselves were not repeated on the clone. ``signoff run
--release`` passes on both levels at commit 54c5e42 (runs tile-rel-1 and
top-rel-1 in ``runs/runs.rst``), and the release commit differs from it only
in documents and records. ``make ci`` in a fresh clone of 54c5e42 passed
(9 passed, 0 failed).
