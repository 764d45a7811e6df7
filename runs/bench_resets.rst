Bench: resets cut into transfers, and the four mutant survivors (bench-3)
=========================================================================

We held the bench against the requirements on resets, the plan's section on
configuration, crossings and resets, and review findings R2 and R4. The
three reset runs had the right shape but left these gaps:

- The first access after a reset never used the first fclk edge after the
  release. The bench aimed at edges 2 and 4 after ``rst_n`` rose, 2 and 3
  after ``frst_n`` rose and 3 and 4 after both, and its edge count was one
  edge late whenever it had to wait, so the accesses really came on edges 2
  and 5, 2 and 4, and 4 and 5. Edge 1 (must be ERROR), edge 3 (either
  answer) and edge 4 (the first that must be OKAY) were never tried after a
  compute reset, and edge 3 never after a fabric reset or after both.
- Each reset started once in each fclk cycle of a transfer, at a random
  point, with one read and one write, 16 to 18 cuts in all. About half of
  the clk cycles of a crossing were never hit for a given direction.
- The two resets always fell and rose together. The specification's run
  list promised overlapping resets as well.
- A fabric reset only ever cut store writes. A cut register write stopped
  the run (``testbench: a fabric reset cut a register write``), so DELAY,
  CONTROL, STATUS and SWAP writes cut by ``frst_n`` were never tried, and
  after a fabric reset only the cut word was read back, not the compute
  registers that must survive it. Its start state was one store write, never
  a swap in progress.
- No store or SWAP write that waits out a swap was cut on purpose.
- R4 was covered by the scan shift simulation alone. No run pulsed a reset
  port while ``scan_en`` was high.

The sweep also turned up a fault of the bench itself. In test mode the sample
on the ports in the cycle in which ``rst_n`` rises is taken, but the model
counted it only when ``rst_n`` had risen before the model sampled that cycle,
so a misaligned first sample could set ``ALIGN_ERR`` without the model
allowing it. Seeds 2 and 5 of reset_compute failed that way on the old bench
too::

    ERROR [reset_compute] cycle 11178: STATUS.ALIGN_ERR[0] set, but port 0 left no misaligned sample

What was added
--------------

Each reset run now starts its reset, at the specified minimum of 60 ns, in
every clk cycle from one fclk cycle before a read's address phase to two
after its response, once with a read and once with a write. Before each cut
the start state is drawn again: a delay, sometimes the reference port, a
pending word, and in half the cases a swap in progress, so that a store or
SWAP write meets wait states when the reset comes. The target is a DELAY,
CONTROL, store, STATUS or SWAP word. After the release an access goes out on
fclk edges 1 to 4 in turn for ``rst_n``, 2 to 4 for ``frst_n`` and 3 and 4
for both, and the run fails if an edge is never reached. Then the target and
two more registers are read back, so a fabric reset must leave every compute
register as it was. In reset_both half the resets overlap: the second falls
5 to 50 ns after the first, and either may rise first.

A register write cut by a fabric reset is now held in doubt by the model.
A DELAY or CONTROL write allows both the old and the new value, in the
traffic checks as well, until it is read back. A cut STATUS clear allows the
bit either way. A cut SWAP allows frames on the old or the new map until one
frame shows which is active.

reset_fabric ends with six store or SWAP writes that a swap in progress holds,
each cut by ``frst_n`` and followed by a read on the first edge that the slave
takes. reset_both ends with both reset ports pulsed while ``scan_en`` is high
and both clocks are stopped. The clocks then run in test mode until the
synchronizers, which the pulse cleared, have refilled, and the run checks
that traffic, maps and registers carry on. With the design's ``scan_en``
tied low in a trial build, that run fails on the first egress frame::

    ERROR [reset_both] cycle 6911: egress port 0 lane 0, slot 2, map version 55: expected valid 1 I -81 Q 47 (ingress port 1 lane 5 cycle 6890, gain 84), got valid 0 I 0 Q 0

The delay run now also moves port 3 between delays of 0, 1 and 255 twelve
times in traffic. The bypass check now requires that a half of the bus,
once it carries its input after a compute reset, does so in every cycle.

Mutant survivors
----------------

Each of the four survivors of sign-off's mutant check got a test aimed at it.
None of them can be caught by traffic that the specification allows, for the
reasons in the table. We ran the new bench on sign-off's mutated RTL, built
the way its mutant check builds it, with each mutant switched on.

========  =========================================  ===================================================  ==================================================
mutant    change                                     test aimed at it                                     why no legal traffic shows it
========  =========================================  ===================================================  ==================================================
top 8     clock of delay-line tag 157 of port 3      delay: port 3 moved between 0, 1 and 255 at many     the tag takes the same value half a cycle early;
          inverted                                   write addresses                                      only a read of that address in that half cycle
                                                                                                          could see it, which happens only at D = 0, where
                                                                                                          the capture register takes the bypass register
top 29    a fabric reset no longer drops a write     reset_fabric: held store and SWAP writes cut by      the held write is made when the swap ends, which
          that waits out a swap                      ``frst_n``, read back on the first edge the slave    the specification allows; see below
                                                     takes
tile 4    the tile's store read-data register        reset_compute and reset_both: store reads cut in     the register loads zero in every cycle without a
          has no reset                               every clk cycle; a test-mode reset with the clock    read, so it differs only until the next clk edge,
                                                     stopped                                              while the compute side, whose request
                                                                                                          synchronizer leaves reset showing request high,
                                                                                                          cannot issue a read for several more edges
tile 100  first flop of the tile's reset             reset_compute, reset_both, reset_phase: bypass and   the tile leaves reset one cycle early; maps are
          synchronizer stuck at 1                    frame start from the first cycle after each reset    empty after a reset, and the bypass halves carry
                                                                                                          their input from 5 instead of 6 cycles after
                                                                                                          ``rst_n`` rises, a cycle that the interface
                                                                                                          specification leaves open
========  =========================================  ===================================================  ==================================================

For top 29 the held-write part of reset_fabric (seed 5) prints, for the
design and for the mutant::

    design: held store write cut by a fabric reset in cycles 5810 to 5818: SWAP answered in cycle 5799, read on fclk edge 3 from cycle 5822,  OKAY, write dropped
    mutant: held store write cut by a fabric reset in cycles 5810 to 5818: SWAP answered in cycle 5799, read on fclk edge 3 from cycle 5822,  OKAY,    write made

Both are outcomes that the interface specification allows for a transfer cut
by ``frst_n``, and all four store writes of the run read back consistently.
The mutant could only be seen if the next transfer's request reached the
compute side before the swap ended, because the late write would then
acknowledge that request. In that run the swap ended 2 to 8 clk cycles after
``frst_n`` fell, and the next request reached the compute side 10 to 18
cycles after the swap had ended, as a debug build of the same run that
printed the compute side's swap busy and synchronized request showed. A reset of 60 ns (8.25 clk cycles), the
slave's two or three fclk edges to leave reset and the request's synchronizer
add up to about 17 clk cycles, while a held write can only wait out the last
few cycles of a swap that lasts at most ``SLOTS`` + 22 cycles.

For tile 100, the bypass restart of every compute reset in reset_compute
(seed 4) is 6 cycles after ``rst_n`` rises on the design and 5 on the mutant
(33 resets in functional mode; the two resets in test mode give 2 cycles on
both). Catching it would need the specification to give that cycle.

Results
-------

=====================================  ======================  ======================
figure                                 bench-2 (08d1bf0)       bench-3
=====================================  ======================  ======================
runs passing, top and tile             12 of 12                12 of 12
resets cut into transfers per run      16 to 18                30 to 34, plus 6 held
first access edges after a reset       2 and 5                 1 to 4 (compute), 2 to 4
                                                               (fabric), 3 and 4 (both)
bench time, all runs (rtl simulation)  13.8 s                  11.4 s
lines and branches covered, top        100 %, 100 %            100 %, 100 %
top mutants caught, all and control    28/30, 20/20            27/30, 20/20
tile mutants caught, all and control   29/30, 19/20            29/30, 19/20
=====================================  ======================  ======================

The bench-2 figures are from sign-off's run of the top at commit 3d3750d
(top-so-3), whose RTL and bench are those of 08d1bf0, and the tile's run
tile-so-3. The bench-3 figures are from ``signoff run ... --only
lock,design,bench,coverage,mutants`` on each level at commit 4c226d5 (run
bench-3 in the run table). The tile's
coverage is 100 % of lines and branches too, and its bench time 8.2 s. The
two bench times come from runs on different loads of the machine.

Top mutant 7 (``~abort`` stuck at 0 in the compute side's ``running``) is a
survivor again. bench-2 counted it as caught, but only through the test-mode
fault of the bench described above: its one failing run was reset_compute,
seed 4, with ``STATUS.ALIGN_ERR[0] set, but port 0 left no misaligned
sample``. With the mutant, ``running`` lasts one cycle, and the compute side
copies the still-raised request again in the next cycle, so a held write is
retried until the swap ends and a fabric reset still stops it. The only other
change is that a store read may be issued a second time in the cycle after
it completes, which returns the same data before the slave has dropped
request. We found no traffic that the specification allows in which that
shows at a port. The top still passes the mutant bars (27 of 30 against 26).

Not done
--------

Sign-off's gate-level runs of the tile pass with the new bench (24 of 24,
the synthesized and the final netlist, run so-gates-tile at commit
db93190). The top's gate-level runs were not repeated, because this working
copy has no top netlist. ``make ci`` was not run as a whole; its function
groups are the bench-3 runs above. The bench still accepts a transfer at edge 3 after ``frst_n`` rises
as taken, because the simulated synchronizer always releases on edge 2,
while the interface specification allows edge 3 either way. The data path's
first sample after a compute reset is checked through the frame phase, the
alignment status and the bypass bus only, since the maps are empty until a
swap that comes many cycles later.
