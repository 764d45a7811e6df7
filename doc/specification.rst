Specification
=============

The switch matrix connects the demultiplexer of the payload processor to its
multiplexer. It takes four beam ports of eight lanes each on its west edge,
delays every port so that the slot boundaries of all four line up, and switches
every sub-channel to any of the 32 egress lanes on its east edge, with a gain on
each. A lane carries a frame of ``SLOTS`` time slots with one sub-channel in
each, so the 32 lanes carry 32 x ``SLOTS`` sub-channels. The block moves 32
samples in every cycle and never stalls. The demultiplexer's bypass bus passes
through it unchanged.

The switching network is a three-stage folded Clos network of registered 2 x 2
switches. The four tiles hold its first and third stages and the top holds the
middle stage between them. Connection maps are routed by the reference model, so
the block only stores switch settings and applies them slot by slot. The ports
and registers are given in the interface specification.

Sizes
-----

=======================  ===========================================================
item                     size
=======================  ===========================================================
lanes                    32 in and 32 out, in four ports of eight
slots per frame          ``SLOTS``, 4 as built, 2 to 8 accepted
sub-channels             32 x ``SLOTS``, so 128 as built
sub-channel rate         137.5 / ``SLOTS`` Msps, so 34.4 Msps as built
throughput               32 samples per cycle, without a stall
delay per port           0 to 255 cycles, in 16 two-port 256 x 32 SRAMs
cells (estimate)         about 17,000 per tile and 14,000 in the top's own logic,
                         so 31,000 unique and 82,000 placed
=======================  ===========================================================

``SLOTS`` is a parameter of the package. It sets the frame length, the depth of
every map and gain store, the width of the slot count and of ``frame_slot``, and
the value of the ID register. The lane rate, the network, the latency and every
port but the scan ports stay the same for every value, and only the stores
grow. Each slot adds 272 flip-flops to a tile (136 bits in each bank) and 96 to
the middle stage, which makes ``SLOTS`` the parameter that moves the size most. The outline below is computed for
``SLOTS`` = 4, so another value needs a new outline.

Units
-----

The block is hardened as two levels. ``swm_tile`` is hardened once and placed
four times, and ``swm_top`` holds everything else.

====================  ========  ==================  ==================================================
unit                  level     placed              content
====================  ========  ==================  ==================================================
feeder (4)            top       west strip and      input register, four SRAMs with their write and
                                SRAM channels       read addressing, D = 0 bypass register, capture
                                                    register, 256-deep flip-flop delay line for valid
                                                    and frame start, alignment check
frame control         top       spine               reference slot count, ``frame_slot`` and
                                                    ``frame_swap`` to the tiles and the middle stage,
                                                    ``frame_sync`` to the tiles and the feeders,
                                                    swap sequencing
configuration         top       slave at the south  AHB-Lite slave on ``fclk``, handshake to the
                                edge, the rest in   compute domain, control and status registers,
                                the spine           store bus
store bus pipeline    top       spine               one register stage out to the tiles and the
                                                    middle stage and one on each read return
middle stage          top       spine               eight 4 x 4 Benes networks with their map stores
                                                    and slot lines
tile (4)              tile      two rows of two     input register, copy stage, ingress and egress
                                                    8 x 8 Benes networks, gain stage, map and gain
                                                    stores, frame shift register, one bypass
                                                    register
wrappers              both      with their users    SRAM, clock gate, two-flop synchronizer, reset
                                                    synchronizer
====================  ========  ==================  ==================================================

A sample of ingress port ``p`` enters feeder ``p``, waits out the port's delay
and enters tile ``p``. The tile's copy stage and ingress network put it on one of
the tile's eight up links, and up link ``j`` of every tile goes to middle switch
``j`` in the spine. The middle switch sends it down to the tile of its egress
port ``q``, whose egress network, gain stage and output register put it on the
egress lane. A multicast is copied inside the ingress tile, so the lanes of one
port can feed at most eight egress lanes in a slot.

Each store has a pending bank, which the registers read and write, and an active
bank, which switches the traffic. Both are flip-flops. Per slot a tile stores a
copy select of four bits per lane, 20 switch bits for each of its two networks
and an 8-bit gain per egress lane. A middle switch stores 6 bits per slot.

Switching network
-----------------

The 32 x 32 network is a three-stage folded Clos network. Its first and third
stages are the 8 x 8 Benes networks of the four tiles, and its middle stage is
eight 4 x 4 Benes networks in the spine. Each Benes network is built from
registered 2 x 2 switches.

A 2 x 2 switch takes two lane words, ``a`` (upper) and ``b`` (lower), and a
select bit. With the bit at 0 it passes them straight (upper out ``a``, lower out
``b``); at 1 it crosses them (upper out ``b``, lower out ``a``). Its outputs are
registered.

A stage of an N-lane network has N/2 switches. Switch ``i`` of a stage takes
stage inputs ``2i`` and ``2i+1`` and drives stage outputs ``2i`` (upper) and
``2i+1`` (lower). Between stages the lanes are rewired as in the tables below,
where ``in[k+1][p] = out[k][q]`` means that input ``p`` of stage ``k+1`` is
output ``q`` of stage ``k``.

8 x 8 network (five stages, bit ``4k+i`` for switch ``i`` of stage ``k``):

=========== ==========================================================
after stage wiring, for j = 0 to 3 (h = 0, 1 and m = 0, 1 where used)
=========== ==========================================================
0           ``in[1][j] = out[0][2j]``, ``in[1][4+j] = out[0][2j+1]``
1           ``in[2][4h+m] = out[1][4h+2m]``, ``in[2][4h+2+m] = out[1][4h+2m+1]``
2           ``in[3][4h+2m] = out[2][4h+m]``, ``in[3][4h+2m+1] = out[2][4h+2+m]``
3           ``in[4][2j] = out[3][j]``, ``in[4][2j+1] = out[3][4+j]``
=========== ==========================================================

Stage 0 takes the network's inputs in order and stage 4's outputs are the
network's outputs in order. This is the recursive Benes network: stage 0 sends
the upper output of each switch to the upper 4 x 4 half and the lower output to
the lower half, stages 1 to 3 are those two halves, and stage 4 joins output
``j`` of each half.

4 x 4 network (three stages, bit ``2k+i`` for switch ``i`` of stage ``k``):

=========== ==========================================================
after stage wiring, for j = 0, 1
=========== ==========================================================
0           ``in[1][j] = out[0][2j]``, ``in[1][2+j] = out[0][2j+1]``
1           ``in[2][2j] = out[1][j]``, ``in[2][2j+1] = out[1][2+j]``
=========== ==========================================================

The Clos wiring joins them. Output ``j`` of tile ``t``'s ingress network goes to
input ``t`` of middle switch ``j``, and output ``t`` of middle switch ``j`` goes to
input ``j`` of tile ``t``'s egress network. Ingress port ``p`` enters tile ``p``,
and egress port ``p`` leaves tile ``p``; lane ``l`` of the egress network's output
is egress lane ``l``.

Ahead of the ingress network, the copy stage of each tile drives each of its
eight outputs from any input lane of the tile or leaves it idle (COPY field).
An idle output carries a word that is not valid and is zero.

The gain stage multiplies egress lane ``l`` by its gain for the slot, rounds
half up and saturates to the symmetric range -127 to +127, as the interface
section on switching gives. We leave out -128 because it has no positive
counterpart, and a later stage that negates or conjugates the sample would
overflow on it. For example, a sample of -128 at the gain of 1.0 (``0x80``)
rounds to -128 and leaves as -127 (``0x81``). A sample of -100 at the gain of
1.5 (``0xc0``) rounds to -150 and leaves as ``0x81`` too.

Frame timing
------------

Every stage works on the slot of the sample that it holds. Each switch select,
copy select and gain is a register of its own, loaded from the active bank one
cycle before the sample of that slot reaches the stage, so that it is stable
for the whole cycle in which the stage switches that sample.

The top's frame control keeps the phase. It counts the slot of the reference
port's sample in that port's input register and corrects the count at once when
that register holds a valid frame start. In every cycle it registers two
outputs to the tiles. ``frame_slot`` (``SLOT_W`` bits) is the slot of the
sample that the tiles' ``in_data`` carries in the next cycle, which is the count
less the reference port's delay, modulo ``SLOTS``. ``frame_sync`` is high when
that slot is 0. After a compute reset the first ``frame_sync`` marks the first
sample taken, and nothing marks a frame start before it. ``frame_swap`` goes out
with the ``frame_sync`` that a swap request waits for.

The slot of a sample is therefore fixed in the cycle in which it leaves its
delay line for the tiles, from the corrected phase, and it travels with the
sample. Each tile walks ``frame_slot``, ``frame_sync`` and ``frame_swap`` down
one shift register (``swm_tile_frame``) with a tap for each stage, so that each
stage's select registers load the setting of the slot of the sample that
reaches the stage in the next cycle. No stage counts slots on its own. The
middle stage takes ``frame_slot`` and ``frame_swap`` only. Slot 0 reaches the
inputs of column ``k`` of a middle switch (``k`` = 0 to 2) 8 + ``k`` cycles
after ``frame_sync``, and each middle switch keeps its own seven-cycle line of
``frame_slot`` and ``frame_swap`` for its three columns, so its slot nets never
fan out beyond that switch.

The gain stage's ``out_fstart``, which leaves as ``eg<p>_fstart``, is the walked
``frame_sync``. It is high only for a slot 0 that the phase gives.

For the reference port at delay ``D``, a sample in its input register in cycle
``c`` is on the tiles' ``in_data`` in cycle ``c + 2 + D``. At ``D`` = 0 the frame
control therefore has one cycle between the input register and ``frame_slot``,
and the tile has one cycle between ``frame_slot`` and loading the sample's slot
into its copy selects.

Counted from the ingress port, with a sample on ``ig<p>_data`` in cycle ``k``:

===========================================  ======  ================
register                                     cycles  holds it in
===========================================  ======  ================
ingress input register                       1       ``k + 1``
SRAM write, or the bypass register at D = 0  1       ``k + 2``
programmed delay                             D
SRAM read capture (drives ``in_data``)       1       ``k + 3 + D``
tile input register                          1       ``k + 4 + D``
copy stage                                   1       ``k + 5 + D``
ingress network, 5 stages                    5       ``k + 10 + D``
middle network, 3 stages                     3       ``k + 13 + D``
egress network, 5 stages                     5       ``k + 18 + D``
gain product                                 1       ``k + 19 + D``
round, saturate and output register          1       ``k + 20 + D``
===========================================  ======  ================

Latency
-------

The register stages in the table above add up to 20 + D cycles from the ingress
port to the egress port. The specification's limit is 22 cycles beyond D, which
leaves two spare cycles. We keep them in reserve and do not spend them on the
layout. No register stage sits outside the tiles on the egress side, so the west
tiles' egress lanes must reach the east edge straight from the tile's output
register, across the east tile, within the output budget. The bypass bus is a
separate path with exactly one register in each tile it crosses. Those two
stages belong to the bus's owner, so the distance cannot be absorbed there
either.

Swapping maps
-------------

A write to SWAP with bit 0 set sends a one-cycle request to frame control, which
marks the next ``frame_sync`` with ``frame_swap``. Every stage of the tiles and
the middle stage then takes its new settings as that frame reaches it, so the
swap travels with the frame. A frame is switched by one map from its slot 0 to its last slot, while
the frame ahead of it is still switched by the old map further down the pipeline.

A stage swaps at the edge at which its select registers load slot 0 of the
marked frame, which is one cycle before the stage registers the frame's first
sample. At that edge the active bank takes the pending bank, and the select
registers take slot 0 from the pending bank directly. They must not read it from
the active bank, because that bank only changes at the same edge and would still
give the old slot 0. Slot 1 onwards then comes from the new active bank.

For example, take ``SLOTS`` = 4 and a tile that sees ``frame_sync`` with
``frame_swap`` in cycle ``c``. Slot 0 of the marked frame is in the tile's input
register in cycle ``c + 2``. At the edge that starts cycle ``c + 2`` the copy
stage's active bank takes the pending bank and its copy selects take pending
slot 0, so the copy stage switches slots 0 to 3 of that frame with the new map.
The first ingress network stage does the same one edge later, and so on down to
the gain stage.

Until the last stage has swapped, STATUS shows the swap as busy and the
configuration unit holds store writes and further SWAP writes with wait states.
A store write let through earlier would reach the pending bank of a stage that
has not swapped yet, and that stage would take it one swap too early.

Frame phase
-----------

Frame control keeps one frame phase for the whole block. Each sample takes its
slot from the phase as it leaves its delay line, as the section on frame timing
gives, and keeps it down to the egress port. A correction of the phase
therefore cuts the frame then in progress short. Samples of every port that are
still in their delay lines are switched by the corrected phase, a sample already
past its delay line keeps its slot, and the first ``eg<p>_fstart`` of the
corrected phase comes with its first slot 0. A stage swaps when the marked
slot 0 reaches it, so a correction never leaves a frame switched by a mix of
maps.

We take the frame start at the input register, not where it leaves the delay
line, because the delayed frame start reaches the tiles too late to switch the
frame that it marks. For example, take ``SLOTS`` = 4, every delay at 0 and a
phase that is two slots off when traffic starts. The reference port's first
frame start is on ``ig0_fstart`` in cycle ``k`` and in its input register in
cycle ``k + 1``, where frame control corrects its count. It raises
``frame_sync`` in cycle ``k + 2``, the tiles' ``in_data`` carries slot 0 in
cycle ``k + 3``, and the copy selects load slot 0 at the edge that starts cycle
``k + 4``, in time for the first frame. The delayed frame start leaves the
delay line with its sample in cycle ``k + 3``, so a ``frame_sync`` derived from
it could not come before cycle ``k + 4``, two cycles late. Slot 0 of the first
frame would then be switched by slot 2's map, and every port, aligned or not,
would flag an alignment error because its frame start would disagree with the
old phase.

In the same example the samples on ``in_data`` in cycles ``k + 1`` and
``k + 2`` have left their delay lines as slots 0 and 1 of the old phase, and
they keep those slots. The egress ports therefore carry slot 0 in cycle
``k + 18``, slot 1 in cycle ``k + 19`` and the corrected slot 0 in cycle
``k + 20``, and ``eg<p>_fstart`` is high in cycles ``k + 18`` and ``k + 20``.

The alignment check itself stays at the delay lines, because that is where the
ports must agree. Each feeder compares the frame start of every valid sample that
leaves its delay line with the phase and sets its port's bit in
``STATUS.ALIGN_ERR`` when they disagree.

Memories
--------

Each feeder delays its port's 128 data bits in four
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros of 702.83 x 136.97 um, two lanes to a
macro. Port A writes the input register's word at the write pointer in every
cycle, and port B reads at the write pointer minus D, so the word comes back D
cycles after it was written. The valid and frame-start bits travel alongside in a
256-deep flip-flop delay line, because a compute reset must clear them and the
SRAM cannot be cleared. A word whose valid bit is low leaves with zero data.

The macro's pins are used as follows.

=================================  ===========================================
pins                               connection
=================================  ===========================================
``A_CLK``, ``B_CLK``               ``clk``
``A_MEN``, ``A_WEN``               write enable
``A_ADDR``, ``A_DIN``              write pointer and input register's word
``B_MEN``, ``B_REN``               read enable, low while D = 0
``B_ADDR``, ``B_DOUT``             read address and capture register
``A_REN``, ``B_WEN``, ``B_DIN``    tied low
``A_BM``, ``B_BM``                 tied to all ones
``A_DLY``, ``B_DLY``               tied high, as the macro requires
BIST inputs (``*_BIST_*``)         tied inactive
=================================  ===========================================

At D = 0 port B would read the address that port A writes at the same edge, and
the macro has no conflict handling. D = 0 is therefore served by a bypass
register, and port B is disabled while D = 0. D = 1 to 255 come from the SRAM. A
new D is applied to the read address, the tag read and the bypass select
together, each with the SRAM's one-cycle read offset, so that no word read at a
colliding address is ever marked valid. Without this, a change from 0 to 5 in
traffic would let the capture register take a word read at the address being
written and mark it valid.

At the slow corner the read takes about 5.3 ns of the 7.27 ns period, and the
address and data pins need about 1.0 ns of hold. We place the capture registers
against the ``B_DOUT`` pins, which may drive only 64 fF, and schedule the SRAM
clock pins about 0.4 ns ahead of the mean register arrival. The early clock gives
the read 0.4 ns more and takes 0.4 ns off the hold that the input pins need.
About 2 ns then remain for the ``B_DOUT`` wire, the select against the bypass
register and the capture register's setup. The offset counts inside the skew
target. Note that the kit's fast model of the macro is characterized at -55 C,
not at the cells' -40 C. We use it for the fast corner as it is.

The SRAMs are not on the scan chains, and their BIST ports are tied off, so the
block's scan test does not cover them.

Clocks and modes
----------------

``clk`` (7.272 ns) runs the data path and every register of the compute
domain. ``fclk`` (13.333 ns) runs only the AHB-Lite slave and its side of the
handshake. The two are asynchronous. The block is timed in two modes.

======  ===========  ===========  =============  ===========  ======================
mode    ``clk``      ``fclk``     ``test_mode``  ``scan_en``  use
======  ===========  ===========  =============  ===========  ======================
func    7.272 ns     13.333 ns    0              0            operation
shift   40 ns        40 ns        1              1            loading the chains
======  ===========  ===========  =============  ===========  ======================

Every clock has 220 ps of setup and 50 ps of hold uncertainty in both modes.
Setup and hold are met at the slow corner (1.08 V, 125 C) with OCV, and hold at
the fast corner too. The port budgets are listed by edge in the integration
notes.

Configuration crossing
----------------------

Every register of the register map sits in the compute domain, so each transfer
that the slave accepts crosses by a four-phase request and acknowledge handshake. The slave
holds the address, write data and direction in its own registers and raises
request. The compute side sees request through a two-flop synchronizer, copies
the held fields into its own registers in the cycle in which it sees request
rise, performs the access and raises acknowledge, with read data in a register of
its own. The slave sees acknowledge through its synchronizer, ends the transfer
and drops request, and the compute side drops acknowledge when request falls.
One transfer is in flight at a time.

The held fields are stable from before request rises until acknowledge returns,
so they need no synchronizer of their own. They need only a bound on their
delay, which must stay shorter than the time that request takes through its
synchronizer. We use the four-phase form because both sides go back to idle
levels. A side that comes out of reset finds a level that it can finish against,
not a pulse that it may have missed.

A store access leaves the configuration unit on the store bus, passes one
register stage to the tiles and the middle stage, and its read data returns
through another, four cycles after the access left. Unselected units return
zero, so the returns are combined with an OR.

Resets
------

Both resets are asserted asynchronously, so every register of the domain clears
at once, with or without a running clock. Each is released through a two-flop
synchronizer on its own clock, so that no register leaves reset on a metastable
edge. The tiles take the compute reset from the top's synchronizer. Each side of
the handshake also sees a synchronized copy of the other side's reset, so the
slave can answer ERROR while the compute domain is in reset.

A compute reset clears every compute register, the reference port and both map
banks included, so the block leaves reset passing no traffic and with every
output defined. A fabric reset clears only the slave and its side of the
handshake, so a bus reset never disturbs the traffic.

Two groups of registers have no reset on purpose. The held address, data and
direction keep their values through a fabric reset, so a compute side that has
just seen request rise still copies the access that the master issued and never
a cleared or mixed one. The compute side's read-data register keeps its value
through a compute reset, so a slave that has already seen acknowledge takes the
correct data. Since the compute side copies the request in the cycle in which it
sees request rise, it never acts on a half-cleared request.

These choices give the outcomes of a transfer cut by a reset that the interface
specification lists, and the testbench accepts exactly those. A cut by a compute
reset ends as OKAY with the transfer's effect or as ERROR with no effect that
outlasts the reset, depending on how far the handshake had come. A cut by a
fabric reset gets no response, because the master is reset with the slave, and
the compute side performs the access completely or not at all. The slave cannot
know which, so software reads back what it wrote.

The minimum length of each reset, given in the interface specification, is set
by the slower clock. The reset must last until the other domain's synchronized
copy has seen it and the handshake has gone back to idle on both sides.

Floorplan
---------

The die is a rectangle about 1.3 times as wide as it is high. The four tiles
stand in two rows of two on the east side, the middle stage lies in a horizontal
spine between the rows, and the SRAMs stand on the west side. Tiles 0
(south-west) and 1 (south-east) are placed R0 and tiles 2 and 3 are placed MX,
so every tile's north edge, which carries the links, faces the spine. The channel
between the two tiles of a row is at most 40 um wide. The tile height is an even
number of rows (236), so that the tile fits the top's rows whether it is placed
R0 or MX.

=========  ==================================================================
tile edge  pins
=========  ==================================================================
west       ``in_data``, ``in_valid``, ``byp_in_data``, ``byp_in_valid``
east       ``out_data``, ``out_valid``, ``out_fstart``, ``byp_out_data``,
           ``byp_out_valid``
north      ``up_lane`` and ``down_lane`` (lane ``j`` near x = (j + 0.5)/8 of the
           width), ``frame_slot``, ``frame_sync``, ``frame_swap``, ``cfg_*``,
           ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
           ``scan_out``
=========  ==================================================================

The west and east pins stand on Metal3. The north edge carries 372 pins and
faces the spine, where every link wire of the top ends, so its pins are spread
to give those wires room. Link lane ``j`` takes the eighth ``j`` of the edge,
with its 17 up and 17 down link pins spread over it. Every other group takes
the eighth nearest its logic: ``cfg_wdata`` around 3/8 of the width, ``clk``
and the control pins around 1/2, ``cfg_rdata`` around 5/8 and scan chain
``c`` around (c + 0.5)/10. A group that falls on the border of two eighths is
split between them. Within its eighth each pin stands on a 0.48 um routing
track, evenly spaced, and the pins alternate between Metal2 and Metal4 along
the edge. Neighbouring pins are then 1.44 to 2.88 um apart, and two pins on
one layer at least 2.88 um (six tracks), so the top can reach each pin on its
own layer with free tracks on both sides of it.

The spine is 427.14 um high between the tile rows (the first plan had about 260 um) and runs across both tile columns. It holds the
middle stage, the store bus pipeline, frame control and the compute side of the
configuration unit, and only the AHB-Lite slave sits at the south edge, next to
its pins. The first plan kept frame control and the whole configuration unit at
the south edge. The top's first placement showed why that fails: about 386
nets then ran from the south edge to the spine and the tiles' north edges,
and past a tile the only upright path is the 40 um channel between the two
tiles of a row, about 166 tracks on Metal2 and Metal4. With the compute side
in the spine, only the crossing's held address, data and handshake (about 80
nets) and the test ports pass that way (125 nets in all, run top-place-4).
A 4 x 4 switch needs about 180 um of
spine length, so the eight switches cannot be gathered midway between the two
tile columns' link pins. Switch ``j`` is centred at (j + 0.5)/8 of the spine
length instead. The longest links then run about 800 um in one cycle. For
example, up link 7 of tile 0 leaves the tile at 15/16 of its width and meets
switch 7 at 15/16 of the spine, about 790 um further east. The 64 links carry 1,088 wires into the spine.

At 260 um the spine's cells stood at 67 % of its rows, and the detailed
router could not clear the links' wiring in front of the tiles' link edges:
after ten iterations 3,261 markers were left, most of them Metal4 shorts
within 70 um behind the link edges, where global routing had sent wires that
found no room in front of them (run top-route-1). The spine therefore takes
all the height that the two tile rows leave. The south row stands on the
40 um south strip, the north row against the core's top edge, since no tile
pin faces north there. Each row is then moved by whole rows until its link
edge lies 2 to 3 um inside one of the global router's 7.2 um routing cells
that lies mostly outside the tile, so that the router counts the link pins in
front of the tile and not inside it (run top-grt-5). That gives the rows at
y = 60.48 um and 1,379.70 um and a spine of 427.14 um, whose cells take
42.5 % of its rows after placement (run top-place-7).

The SRAMs stand R90 in six columns of three, in back-to-back pairs. The west
macro of a pair is placed MXR90 with its pins facing west and the east one R90
with its pins facing east, and the two share a 10 um gap behind them where
there are no pins. Each pin side therefore faces a logic channel of 125.76 um,
and every channel takes the pins of at most two columns. The first channel
lies along the west edge and also holds the port buffers and the input
registers, and the last one lies in front of the west tiles and holds the
drivers of their ingress lanes. The rows stand flush with the core's bottom
and top edges and in the middle, 83.53 um apart. Positions count from the die's
lower left corner, and the core starts 7.68 um in from the west edge and
7.56 um up from the south edge. Each macro keeps 30 um clear
of cells on its pin side and 20 um at its ends. A port's four SRAMs lie
together on the side of its tile's row: port 0 in the south and middle rows of
the first pair, port 1 in the south row of the other two pairs, port 2 in the
north row of the first two pairs and port 3 in the middle and north rows of the
last pair. The middle places of the second pair stay empty, and the feeders'
logic fills that space.

Tiles route on Metal1 to Metal4 and have their supply pins on their Metal4
straps. The top routes on Metal1 to Metal5 and keeps TopMetal1 and TopMetal2 for
its grid. Over a tile or an SRAM the top routes on Metal5 only, horizontally.
This carries the east tiles' ingress lanes over the west tiles, the west tiles'
egress lanes over the east tiles, and the west-edge buses over the SRAMs.
Buffers for these wires are placed in the channels.

Outline
~~~~~~~

The outline is computed from the synthesized areas and fixed at RTL freeze. The
tile's utilization is its cell area over its core. The top's utilization is its
own cell area over the core that is left after the tile and SRAM footprints and
their halos. The calculation takes the core as the whole die, because the block
has no supply ring of its own. The narrow margin that the flow leaves at the die
edge is within the accuracy of the estimates.

The die area follows from the top's utilization, and the die from its aspect
ratio.

.. math::

   W H = \frac{A_P}{U_P} + 4 (W_T + 2h)(H_T + 2h) + 16 (W_S + 2h)(H_S + 2h),
   \qquad W = \sqrt{r \, W H}, \qquad H = W / r

The tile's core is :math:`W_T H_T = A_T / U_T`. Two tiles and the spine must fit
the die's height, so the tile takes the height that fits, rounded down to an even
number of rows, and its width follows. What is left on the west side is the
SRAMs' region.

.. math::

   H_T \le \frac{H - H_M}{2} - 2h, \qquad W_T = \frac{A_T}{U_T \, H_T},
   \qquad W_W = W - 2 W_T - c - 2h

The SRAMs must fit that region. An R90 column takes :math:`H_S + 2h + c_S` of
width and an R90 macro :math:`W_S + 2h` of height. The macros that lie R0 go in
pairs facing one shared channel, each pair :math:`2(H_S + 2h) + c_S` high and
:math:`W_S + 2h` wide, in the height that the R90 rows leave.

.. math::

   n_{col} = \left\lfloor \frac{W_W - s}{H_S + 2h + c_S} \right\rfloor,
   \qquad n_{row} = \left\lfloor \frac{H}{W_S + 2h} \right\rfloor,
   \qquad n = n_{col} \, n_{row} + n_{R0} \ge 16

The table holds every number of the calculation. The estimates are those before
the first synthesis. The tile's area is the first tile estimate of about
790 x 940 um at 52 %, and the top's is the sum of its units. The synthesized
areas replace them when that run has been made, and the derived rows are then
worked out again.

======================  ==================================  ===========================  ===============
symbol                  quantity                            estimate before synthesis    source
======================  ==================================  ===========================  ===============
:math:`A_T`             tile cell area                      386,000 um\ :sup:`2`         tile synthesis
:math:`A_P`             top's own cell area                 530,000 um\ :sup:`2`         top synthesis
:math:`U_T`             tile utilization                    0.52                         fixed
:math:`U_P`             top utilization                     0.46                         fixed
:math:`r`               die width over height               1.3                          fixed
:math:`W_S \times H_S`  SRAM at R0                          702.83 x 136.97 um           macro LEF
:math:`h`               halo around a tile or an SRAM       5 um                         floorplan
:math:`H_M`             spine height                        260 um                       floorplan
:math:`c`               channel between tiles               40 um                        fixed maximum
:math:`c_S`             SRAM channel on the pin side        40 um                        floorplan
:math:`s`               west strip                          40 um                        floorplan
row                     standard cell row                   3.78 um                      kit
:math:`W H`             die area                            5.868 mm\ :sup:`2`           derived
:math:`W \times H`      die                                 2,760 x 2,125 um             derived
:math:`W_T \times H_T`  tile                                805 x 922 um (244 rows)      derived
:math:`W_W`             west region                         1,100 um                     derived
:math:`n_{col}`         R90 columns, 187 um each            5                            derived
:math:`n_{row}`         R90 rows, 713 um each               2                            derived
:math:`n_{R0}`          R0 places, pairs of 334 um          4, in the 699 um left        derived
:math:`n`               SRAM places                         14 of 16                     derived
pitch                   west and east edge pins             3.3 and 3.1 um               derived
======================  ==================================  ===========================  ===============

With the estimates the die comes to about the first estimate of 2,750 x 2,100 um.
The first tile estimate of 790 x 940 um does not fit, because two such tiles, their
halos and the spine need 2,160 um of height. The tile therefore becomes a little
wider and lower. A third R90 row misses the height by 14 um, and the west region
holds 14 of the 16 SRAMs, so the first estimate falls two SRAMs short.

We repeated the calculation with the synthesized areas (run synth-1, after
scan replacement) in the floorplan stages, which print it. The tile's own
outline comes from its area alone, and the flow's halos are wider than the
estimate's: 10 um round a tile and 40 um round an SRAM, because global routing
of stacked SRAMs with narrower halos failed on this kit. The SRAM columns are
257.28 um each (halo, macro, halo and the 40 um channel).

======================  ==================================  ===============================
symbol                  quantity                            after synthesis
======================  ==================================  ===============================
:math:`A_T`             tile cell area, scan netlist        333,207 um\ :sup:`2`
:math:`W_T \times H_T`  tile die at 52 %                    746.40 x 892.08 um (236 rows)
:math:`A_P`             top's own cell area, scan netlist   581,838 um\ :sup:`2`
:math:`A_P / U_P`       top core at 46 %                    1.265 mm\ :sup:`2`
:math:`W H`             die area                            6.779 mm\ :sup:`2`
:math:`W \times H`      die, snapped to sites and rows      2,968.80 x 2,290.68 um
:math:`n`               SRAM places                         15 of 16
======================  ==================================  ===============================

The first arrangement fell one SRAM short of this outline. It gave every
column its own 40 um channel and a 40 um halo on each side, 257.28 um in all,
and the west region of 1,315.6 um held five such columns. It also kept a
40 um strip north of the north row, so the tile rows with the 400 um spine
missed the height by 8.4 um. The back-to-back pairs take 6 x 136.97 um of
macros, three 10.08 um gaps and four channels of 125.76 um, 1,355.6 um in
all, which is the whole width west of the tiles' halo. The outline of
2,968.80 x 2,290.68 um is therefore used as computed, and it is now one of
the specification's limits.

======================  ==================================  ===============================
symbol                  quantity                            on the outline
======================  ==================================  ===============================
:math:`W \times H`      die                                 2,968.80 x 2,290.68 um
:math:`W_W`             west of the tiles' halo             1,355.60 um
:math:`c_S`             channel on a pair's pin side        125.76 um
gap                     behind a pair                       10.08 um
row gap                 between SRAM rows                   83.53 um
:math:`H_M`             spine between the tile rows         427.14 um
:math:`n`               SRAM places                         18 for 16
======================  ==================================  ===============================

=======================  =====================  ===============================
column                   x of the macro (um)    pins facing
=======================  =====================  ===============================
1                        133.44                 west (MXR90)
2                        280.80                 east (R90)
3                        543.36                 west (MXR90)
4                        690.72                 east (R90)
5                        952.80                 west (MXR90)
6                        1,100.16               east (R90)
tiles 0 and 2            1,373.28
tiles 1 and 3            2,159.52
=======================  =====================  ===============================

The macro rows stand at y = 7.56, 793.92 and 1,580.29 um.

The floorplan check judges the top's utilization as the calculation counts
it. The scan netlist's own cells, 578,979 um\ :sup:`2` when worked out from
the synthesized netlist as the floorplan stage does it, stand over the die
less four tile footprints with 10 um halos and 16 SRAM footprints with 40 um
halos, 1,283,386 um\ :sup:`2`. That is 45.1 %, within one point of 46 %,
just as the tile's 52.9 % is within one point of 52 %. The scan netlist
counts one tie cell for each constant pin, as synthesis leaves them, and the
floorplan then merges the SRAMs' ties to at most eight pins each, so the
floorplan database itself holds 553,316 um\ :sup:`2` (43.1 % of the same
area). The check prints that figure as well. These figures are those of
tile-fp-2 and top-fp-3.

The density over the keep-outs that the floorplan actually places is much
lower, 29.2 % at floorplan and about 34 % once placed, and the check prints it
with no limit. The reason is that the calculation keeps 40 um clear all round
every SRAM, while the floorplan keeps 30 um on its pin side, 20 um at its ends
and 10 um behind each back-to-back pair, so about 612,000 um\ :sup:`2` more
of the die is open to cells than the calculation assumed. We did not block
that area to raise the density, because the open core is what lets the
feeders, the SRAMs' hold delay and the spine's repeaters find room.

Power grid
----------

The top's grid is TopMetal2 running horizontally over TopMetal1 running
vertically across the die. Over each tile and each SRAM a macro grid joins it to
the tile's Metal4 straps and to the SRAM's supply pins. The tile's straps run
vertically, so TopMetal2 joins them where it crosses them, with a stack 4 um
long every 75.6 um, and over a tile the TopMetal1 pairs lie midway between
the tile's strap pairs, clear of them. A stack whose Metal5 pad ran along a
whole strap would leave the top no way across the tile on Metal5.

The SRAM has three supply pins on Metal4 bars, which run horizontally once
the macro is rotated: VDD! on the 47 um of each bar next to the signal pins,
VDDARRAY! on the 84 um behind and VSS! across the whole macro. Its macro grid
has one TopMetal1 pair 30 um and one 105.6 um from the macro's lower left
corner, which cross both VDD bands in either orientation. Every stack to the
bars leaves a Metal5 pad in the way of the top's wires across the SRAM, so
stacks stand only within 60 um of the macro's ends. The middle of the macro
is fed along its own bars, which a one-dimensional estimate from the kit's
layout puts at 3.7 mV on VDD! at the control block. Sign-off's analysis
ties all pin shapes of a macro together and does not see that drop, so it is
added to the top's figure. The processor's grid continues into
the block at its edges, so the sources for static IR analysis of the top are the
ends of the TopMetal1 and TopMetal2 straps. For the tile alone the sources are
its Metal4 strap pins, where the top's grid lands.

The tile's grid is the kit's Metal1 rails under Metal4 straps, 2.2 um wide
in VDD and VSS pairs at a pitch of 75.6 um, which are the tile's supply pins.
The straps run from the south edge to the core's top rail and stop 18.14 um
short of the north edge. There the core itself stops five rows (18.9 um)
short of the edge instead of two, and a hard placement blockage keeps its top
row free of cells, so the first 22.68 um behind the link pins hold only wires.
The three rows that the core gives up raise the tile's utilization at
floorplan from 52.2 % to 52.9 %. The tile's abstract blocks Metal2 to Metal4
over the band above the strap ends only where the tile's own wires lie, so
the top's router can finish its link wires inside it.

The drops of the two levels add, so the limit of 3 % per rail is shared as 1.5 %
in the tile and 1.5 % in the top. The figures come from the sign-off run of each
level, with the activity of the workload run.

Clock tree
----------

``clk`` enters at the south edge in the channel between tiles 0 and 1 and runs
north to the spine as a trunk of strong buffers, at most 600 um apart, to a hub
at the spine's centre. The top builds the upper part of its tree itself. From
the hub one node drives the four tiles' clock pins, and a balanced tree of
``sg13g2_buf_16`` nodes, each at the middle of the taps below it, reaches one
tap for each region: every 400 um segment of the west strip, the SRAM
channels, the spine and the south strip (at most 64 clock pins each), each
SRAM and each clock gate with a tree behind it. The tree builder grows only
the leaves under each tap, in clusters of at most eight sinks, because the
kit's fanout limit of 8 binds clock nets too. A clock gate drives at most two
registers itself. Behind a gate with more, a ``sg13g2_buf_8`` at the
registers' centroid drives them, since the kit has one size of gate with a
test enable and it cannot hold the typical corner's 150 ps clock slew over
eight registers.

The taps are then balanced with pad buffers (``sg13g2_buf_8``, about 0.11 ns
each) against one target arrival at the slow corner. A tile's tap aims at the
middle of the tile's own register latency, so the tile's clock pin is reached
early by that latency, and an SRAM's tap aims 0.4 ns ahead of the mean
register arrival, as the section on memories explains. The balance estimates
the wires that clock no register directly at the average resistance and
capacitance of Metal4 and Metal5, which is where the router puts the long
ones. The kit's default clock wire (about 2.5 ohm and 0.145 fF a micron)
made the taps' estimates 0.3 to 1.1 ns late by branch, and the routed spread
came out at 1.077 ns. On the placed top the insertion delay is about 2.8 ns
at the slow corner.

The routed top is balanced once more in the ECO stage, on extracted wires.
Each tap of the top's registers gets pads in front of it, or loses pads of
the tree stage, so that its registers' midpoint lies in the middle of the
window from the SRAMs' place (the mean arrival less 0.4 ns) to the tiles'
latest register. The four tiles move together by up to four pads, by the
count that leaves the smallest spread. The SRAMs' clock pins then get pads
until they stand within half a pad (about 0.05 ns) of the 0.4 ns advance. A
clock gate whose register lies more than 100 um away gets a buffer beside
the gate. A tree that the builder grows from the port over the whole die
gave 4.3 ns and spread the top's registers over 0.9 ns (run top-so-2).

The skew target is 0.7 ns, measured flat over every register and SRAM clock pin
of both levels, with the SRAM offset counted inside it. ``fclk`` drives only the
slave and its side of the handshake. Its tree has the same taps, at most 32
pins each, under a root with four loads. In shift mode both clocks run through the same trees at 40 ns.

Scan
----

Every flip-flop is a scan flip-flop, and the chains are stitched after
synthesis. A chain stays inside one clock domain and holds at most 450
flip-flops. Each tile has ten chains (12 at ``SLOTS`` of 7 or 8) that start and
end at its own scan ports. The top adds 17 chains on ``clk`` and one on
``fclk``, and the top's scan ports carry all 58 (66 at ``SLOTS`` of 7 or 8) in
the order that the interface specification gives.

=================  ===========================  ======  =====================
level and domain   flip-flops, estimate before  chains  per chain
                   synthesis
=================  ===========================  ======  =====================
tile at 4 slots    about 3,400                  10      about 340
tile at 8 slots    about 4,500                  12      about 375
top, ``clk``       about 6,300                  17      about 370
top, ``fclk``      about 150                    1       about 150
=================  ===========================  ======  =====================

The estimates are counted from the units' contents, and the synthesis run of
each level replaces them.

Clock gates are ``sg13g2_slgcp_1`` cells behind the clock-gate wrapper, with the
test enable driven by ``scan_en``, so every gated register shifts. In test mode
each reset synchronizer passes its raw reset port through, and ``scan_en`` holds
both internal resets inactive during shift. Without this the synchronizers'
flip-flops, which are on the chains, would pulse the internal resets with the
shifted data and clear the domain in the middle of a shift. The SRAMs are not on
the chains, and their outputs are unknown to a capture cycle.

Spare cells
-----------

Both levels carry spare gates, so that a late change of function can be made
in the metal layers alone. The flow places them as clusters after global
placement, one in every square of a regular grid that holds a register, at
the square's centre or, where that lies on a macro or a keep-out, at the
register nearest to it. Every input is tied low by its own tie cells (at most
eight pins each), and the combinational spares and their ties are marked
``dont_touch``, so that repair leaves them alone. The spare flip-flops hang
on ``clk`` with their reset held, so that every register clock pin has a
clock, and they are left free of ``dont_touch``, which would stop the clock
tree builder. They stand outside the scan chains.

The rule is that spares make up 1 to 2.5 % of a level's logic cells, that
their mix includes scan flip-flops, and that every register has a cluster
within 100 um. The floorplan check reports the count, the share and the
largest distance, also for the tile's gain stage and the top's feeders and
middle stage.

=======  =========  ===========================================  ========  ==========  ===========
level    grid       cluster mixes                                clusters  spares      ties
=======  =========  ===========================================  ========  ==========  ===========
tile     7 x 8,     inv, buf, nand2, nor2, a21oi, mux2;          60        375         120
         104 um     nand2, nor2, and2, or2, o21ai, xor2; a scan
                    flip-flop in every other cluster of the
                    first mix
top      23 x 18,   inv, nand2, nor2, a21oi; buf, nand2, and2,   148       605         161
         128 um     o21ai; inv, nor2, or2, mux2; nand2, nor2,
                    xor2, inv; a scan flip-flop in every third
                    cluster of the first mix
=======  =========  ===========================================  ========  ==========  ===========

The squares that hold the gain stage's output registers get a second
cluster at the centre of those registers, because a change of rounding or
saturation lands there: a one-bit change in all 16 output registers took 112
gates in a trial. In the tile, 375 spares are 1.87 % of its 20,105 logic
cells, and no register is more than 74.3 um from a cluster (74.2 um in the
gain stage). In the top, 605 spares are 2.00 % of its 30,202 logic cells,
and no register is more than 93.3 um from a cluster (93.3 um in the feeders
and 89.9 um in the middle stage). The figures come from the floorplan check
on the placements of tile-fp-2 and top-fp-3 (``runs/runs.rst``).

Release 1.3's metal-only ECO
----------------------------

Release 1.3 took the symmetric range as a metal-only ECO on the routed tiles of
release 1.2. Bit 0 of each lane's I and Q output register there loads
D0 | (D == ``0x80``) through seven two-input gates built from the tile's spare
cells, 112 in a tile, and only the new nets are routed. The present layouts are
built from RTL that saturates symmetrically, so they need no ECO. The ECO's
scripts, patches and sign-off configurations stay in ``eco/``, outside the build
and CI, and run at commit 85c78a0, the commit of release 1.3.

Targets
-------

=============================================  =================================  ==========================================
target                                         limit                              checked by
=============================================  =================================  ==========================================
setup, func and shift modes                    no negative slack at the slow      ``signoff`` timing, each level
                                               corner with OCV
hold, func and shift modes                     no negative slack at the slow and  ``signoff`` timing, each level
                                               fast corners with OCV
latency, ingress port to egress port beyond D  at most 22 cycles                  bench run workload
throughput                                     32 samples per cycle               bench run workload
``clk`` skew across the tiles and the top      at most 0.7 ns, flat               flat timing script on the routed levels
static IR drop per rail                        at most 3 %, as 1.5 % in the tile  ``signoff`` drop check, each level
                                               and 1.5 % in the top
tile-to-spine links and bypass bus             each of the 64 links closes setup  link report on the routed top
                                               and hold at both corners, and the
                                               bus keeps exactly one register
                                               per tile
=============================================  =================================  ==========================================

Every other check of the ``signoff`` command (slew, capacitance, fanout,
placement, routing, antennas, DRC and LVS among them) must pass too.

Verification
------------

The reference model is written in Python. It turns a connection map into
register values in three steps. Copies are placed on the ingress tile's copy
outputs, the looping algorithm gives every connection a middle switch, and the
same algorithm then sets each Benes network. The model gives the bit-exact
egress samples, gains included, and rejects maps that the registers cannot
express.

The self-checking testbench drives the top's ports and registers as the interface
specification gives them and checks every egress sample against the model. It is
written from the specifications, by an engineer who does not write the RTL. Its
runs are the following.

=================  ==================================================  ===============================================
run                stimulus                                            checks
=================  ==================================================  ===============================================
permute            random full permutations in every slot, random      every egress sample against the model
                   samples
multicast          random maps with copies, up to eight egress lanes   every sample, and idle lanes not valid and zero
                   per ingress port in a slot, and idle lanes
swap               swaps in traffic, store and SWAP writes while a     every slot of the first frame after each swap,
                   swap is busy, store reads while busy                slot 0 included, and the wait states
reset_compute      ``rst_n`` alone at its minimum length, in traffic,  outputs cleared and no traffic passed until
                   from a random start state that often has a swap in  new maps are swapped in, a cut transfer ends as
                   progress, in every clk cycle of a read and of a     OKAY with its effect or ERROR with none, the
                   write between the clocks, an access on each of the  answer on each edge, the bypass bus carrying its
                   first four fclk edges after the reset ends, and in  input in every cycle once it has restarted
                   test mode with the clock running and stopped
reset_fabric       ``frst_n`` in the same way, cutting store, DELAY,   traffic and compute registers untouched, a cut
                   CONTROL, STATUS and SWAP writes, and store and      transfer performed completely or not at all,
                   SWAP writes that a swap in progress holds           read back
reset_both         both resets together and overlapping, in the same   the rules of both runs above, and with
                   way, and both reset ports pulsed while ``scan_en``  ``scan_en`` high the maps, registers and traffic
                   is high with the clocks stopped                     unchanged
delay              D = 0, 1, 254 and 255, changes from 0 to 5, 5 to 0  every sample at its delay, no word from a
                   and 254 to 255 in traffic, and port 3 moved         colliding address marked valid, the feeder's
                   between 0, 1 and 255 twelve times                   assertion that the read enable is low while
                                                                       D = 0
ahb                every register and reserved bit, IDLE and BUSY      read data, responses and wait states
                   transfers, wrong sizes, unaligned and unmapped
                   addresses, back-to-back transfers
align              aligned and misaligned ports, the reference port    the first frame switched from its slot 0,
                   changed in traffic, every delay at 0 with the       ``ALIGN_ERR`` set on misaligned ports only,
                   phase two slots off when traffic starts, a clear    a bit set and cleared in one cycle stays set,
                   in the cycle of a new error, then phase             and after each correction every egress lane
                   corrections at a reference delay that is not a      and ``eg<p>_fstart`` in each cycle up to and
                   multiple of ``SLOTS``, with the other ports'        at the corrected slot 0 (slot of the sample
                   frames still in their delay lines                   as it left its delay line)
gain               gains 0, 1, 127, 128 and 255 against samples -128,  rounding half up and saturation, bit-exact
                   -1, 0 and 127, and random pairs
reset_phase        compute resets from a state with maps and traffic,  egress frame starts every ``SLOTS`` cycles
                   then traffic without frame starts, then compute     from the first sample taken after the reset,
                   resets alone and with the fabric reset, idle and    and ``eg<p>_fstart`` low in every cycle before
                   in traffic                                          that sample leaves
workload           all 32 lanes valid for many frames with every       ``FIGURE samples_per_cycle`` and
                   sub-channel switched, swaps included                ``FIGURE latency_cycles``, and the activity
                                                                       for power
=================  ==================================================  ===============================================

The bench runs at the package's ``SLOTS`` = 4. ``make bench-slots`` runs its two
frame-phase parts (``+test=phase_start`` and ``+test=phase_correct``) on copies of
the sources at ``SLOTS`` = 2, 3, 5, 6, 7 and 8. The other runs load cases that the
model writes for four slots, so they are not run there.

The tile has no testbench of its own. It is tested where it stands in the top's
testbench, every copy included, and one copy's instance gives its power. The
testbench also runs on the synthesized and final netlists, and the ``signoff``
command measures coverage and mutants on it. Short scripts of the
project cover the rest: a scan shift simulation through every chain of both
levels, a short four-state simulation in Icarus in which no control output is
unknown after reset, a flat timing run of both levels for the skew, and the link
report on the routed top.

Each level is signed off by the ``signoff`` command with its own configuration,
the tile first and then the top, at the specification's limits. CI runs the
command's lock, design and bench checks, the flow through global placement with
the early checks, and the floorplan and scan check. ``make signoff`` rebuilds both levels from a
clean checkout and runs the command and the scripts above. The design is signed
off when one such run passes at both levels.
