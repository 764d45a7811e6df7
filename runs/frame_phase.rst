Frame phase: early egress frame starts and the old slot count after a correction
================================================================================

Two faults of the frame phase showed at the ports of ``swm_top`` on the RTL of
release 1.3. After a compute reset ``eg<p>_fstart`` pulsed before the first
sample taken had left, in cycles r + 10, r + 14 and r + 18 at ``SLOTS`` = 4,
where the first frame start belongs in r + 22. After a phase correction at a
reference delay that is not a multiple of ``SLOTS``, the samples that were
still in their delay lines were switched by the old slot count: at
``SLOTS`` = 4 with DELAY 1, 5, 9 and 5, the sample that leaves in k + 20 took
slot 0's map and gain, and ``eg<p>_fstart`` was high in k + 20 and k + 21.

Both came from the slot counters of the stages. Each stage of a tile (copy
stage, both Benes networks, gain stage) and each middle switch counted slots on
its own, and only ``frame_sync`` set the count. ``frame_sync`` marks slot 0, so
after a correction it came DELAY[ref] mod ``SLOTS`` cycles late, and every
stage switched by its old count until then. After a reset the gain stage's
counter ran free from slot 0 and marked frame starts before the first
``frame_sync`` reached it; the free count met the first sync in phase only when
``SLOTS`` divides 16.

Fix
---

Frame control now registers ``frame_slot``, the slot of the sample that the
tiles' ``in_data`` carries next, beside ``frame_sync``. The tile walks
``frame_slot``, ``frame_sync`` and ``frame_swap`` down one shift register with a
tap for each stage, and each middle switch keeps its own seven-cycle line of
``frame_slot``. A sample therefore keeps the slot that the phase gave it as it
left its delay line, in every later stage, and no stage counts on its own.
The gain stage's frame start is the walked ``frame_sync``. Latency, throughput,
the swap rules and the alignment check are unchanged. The tile has six more
registers (3,372 clock pins), and the top's own logic 50 more (48 in the
middle switches' slot lines).

The tile gained the ``frame_slot`` input pins. Both tile SDCs constrain them
with the other control inputs, and the pin script places them with them.

Bench
-----

Two parts were added to the bench (``runs/runs.rst``, tb-so-6 to tb-so-8).
``phase_start`` checks ``eg<p>_fstart`` cycle by cycle after compute resets
alone and with the fabric reset, idle and in traffic. ``phase_correct``
corrects the phase at reference delays that are not multiples of ``SLOTS``,
with maps that differ in every slot, and checks every egress lane and
``eg<p>_fstart`` in each cycle up to and at the corrected slot 0. Sign-off takes
at most 12 bench runs, so they run after the parts of reset_phase and align.

On release 1.3's RTL (tb-so-6)::

    eg_fstart high in r+10 r+14 r+18 r+22 r+26 r+30 r+34, expected low up to
    r+21, high in r+22 and every 4 cycles after
    egress cycle k+20 (tiles k+3) must carry slot 3: its lanes fit slot(s) 0;
    eg0..3_fstart 1 1 1 1, expected 0

At DELAY0 = 15 the wrong cycles were k + 20 to k + 22, and at DELAY0 = 2 k + 20
and k + 21, DELAY[ref] mod ``SLOTS`` each time. ``STATUS.ALIGN_ERR`` stayed 0.
``make bench-slots`` runs both parts on copies of the sources at ``SLOTS`` = 2,
3, 5, 6, 7 and 8. It failed at every value on release 1.3's RTL and passes on
the mended RTL (bench-slots-1, 6 minutes). ``make bench-slots-bad`` runs it at
``SLOTS`` = 5 with a gain stage that marks its frame start from the slot alone,
and phase_start fails there as it must.

The bench part accepts either phase for the sample that reaches the tiles in
the cycle after the correction (k + 2), which has left its delay line by then.
The mended RTL gives it the old phase. Not run: a correction that meets a swap,
a DELAY write or a change of reference port, and the reference port's own
old-phase samples.

Mutants
-------

In the top (top-fn-1), survivors 6, 7, 8 and 27 of 30 remain. Survivors 6, 8
and 27 make the same changes as release 1.3's top survivors 7, 8 and 29. The
new one, survivor 7, leaves ``frame_slot`` out of the compute reset. Its value
is read only by the middle switches in the first cycle after the reset, for
samples taken before it, while both map banks of every stage are cleared, so
no port shows it in two-state simulation. We found no bench test that kills
it. The tile's survivors, 4 and 98, are release 1.3's 4 and 100.

Layouts
-------

=================  ==================  ==================
figure             tile-fp-1           tile-fp-2
=================  ==================  ==================
utilization set    0.520               0.522
die                750.24 x 892.08 um  747.36 x 892.08 um
die area           669,274 um2         666,705 um2
setup, sign-off    +0.330 ns           +0.393 ns
hold, sign-off     +0.084 ns           +0.091 ns
sign-off           tile-so-12, FAIL    tile-so-13, PASS
=================  ==================  ==================

tile-fp-1 missed only the die-area goal (at most 667,000 um2). The cell area at
the floorplan grew to 334,922 um2, and 52.0% of it gave eight sites more than
the limit allows, so the tile's utilization setting moved to 52.2%, inside the
outline's 52 +/- 1% (52.9% of the core, which the link-edge rows shorten).

The top was laid out three times on the new RTL. top-fp-1 ran on tile-fp-1
and was stopped in its ECO stage when tile-fp-2 replaced that tile. top-fp-2,
on tile-fp-2, closed timing in the ECO stage's four rounds, but its sign-off
run top-so-14 failed the electrical check on two nets that every round had
left over their limits on extracted wires::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst _28725_/B1 3.659 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place17663/X 620.7 fF (at most 600)

The first is a 1,200 um net of the reset bypass from an o21ai_1 at the south
edge to the spine, and the second a buf_2 that drives ``u_tile3/in_valid``.
repair_design changed neither in any round. Each ECO round now resizes the
driver of every pin still over a limit after repair_design by one step, or,
where the kit has no stronger cell (o21ai_1), puts a buf_4 beside the driver
for the net's loads. In top-fp-3 round 1 buffered the reset-bypass net,
round 2 resized the buf_2 and round 3 buffered a ``request_write`` flop output
at 0.34 pF. Round 4 found no miss left.

================================  ==============  ================  ================
figure                            top-fp-1        top-fp-2          top-fp-3
================================  ==============  ================  ================
global route setup, slow          +0.234 ns       -0.350 ns         -0.350 ns
global route overflow             0               0                 0
ECO stage, first extraction       +0.303 ns       -0.283 ns         -0.283 ns
ECO stage, after                  stopped         +0.090, +0.028    +0.081, +0.029
slew and capacitance misses       n/a             4 pins, 1 pin     none
sign-off                          n/a             top-so-14, FAIL   top-so-15
================================  ==============  ================  ================

top-fp-3 is top-fp-2's route with the new ECO stage. The worst global-route
paths of that route run from ``scan_en`` into the fabric clock's scan enables,
which the functional constraints hold at 0, and the ECO stage's first
extraction read -0.283 ns on two functional endpoints, which its first round
mended.

top-so-15 gave SIGNOFF PASS on top-fp-3, but the stricter antenna deck
(checks-1) found one net over the ratio of 220 that may stand::

    OVER Ant.b Metal3 to TopMetal2: ratio 227.4 (Metal3 209, Metal2 15, Metal1 4), 2 gates at (2918.12, 1716.92), (2918.12, 1718.88)
    Net 4, OVER ratio 227.4 from Metal3: hold21640/A on net net5658

hold21640 is a hold buffer of the ECO stage's later rounds at the east edge,
and the stage's own diodes are placed in its first round. The top now has a
final stage of its own that puts a diode beside each pin it lists, legalizes
the diode alone and routes its net again with the level's route settings
(top-fp-4: 0 router markers). The strict deck then passed with 9 nets between
200 and 218.2 (checks-2).

Result
------

========================================  ==============  ==============
figure                                    release 1.3     top-so-16
========================================  ==============  ==============
top setup, func, slow                     +0.265 ns       +0.127 ns
top hold, fast                            +0.005 ns       +0.028 ns
tile setup and hold                       +0.361, +0.078  +0.393, +0.091
top power at the bench workload           345 mW          341 mW
compute-clock spread, slow                0.577 ns        0.590 ns
stricter antenna deck, nets over 200      6               9
top mutants caught, all and control       27/30, 20/20    26/30, 20/20
========================================  ==============  ==============

The present column is top-so-16 with tile-so-13. top-so-16 (SIGNOFF PASS, 30
checks, with ``--record``) and tile-so-13 (SIGNOFF PASS, 30 checks) are the
sign-off runs of the present layouts, and
checks-2 ran every own check of ``make signoff`` on them with its bad input:
floorplan and scan targets, scan shift, four-state reset simulation, flat
timing, clock skew, the link report, the tile's LEF antennas, the stricter
antenna deck and model timing. Every one passed, and every bad input failed
as it must. ``make bench-slots`` and ``make bench-slots-bad`` ran on the same
RTL before (bench-slots-1). ``make signoff`` was not run in a fresh
clone on these layouts.
