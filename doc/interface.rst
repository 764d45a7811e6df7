Interface
=========

The switch matrix has two clocks, ``clk`` (137.5 MHz) for the data path and
``fclk`` (75 MHz) for the AHB-Lite configuration port. They are asynchronous to
each other. Every port is sampled or driven on the rising edge of its clock.

This document is the reference for verification. Numbers that a testbench needs
are given here once. Sizes are given for ``SLOTS`` = 4, which is the value in
``swm_pkg``; every rule holds for any ``SLOTS`` from 2 to 8.

Sample and frame format
-----------------------

A sample is 16 bits wide: I in bits [15:8] and Q in bits [7:0], both two's
complement. Lane ``l`` of a port occupies bits ``[16*l+15:16*l]`` of the port's
data bus.

A lane carries one frame of ``SLOTS`` samples in ``SLOTS`` consecutive cycles.
Slot ``k`` of a frame is carried in cycle ``k`` of the frame. Frames follow each
other without gaps, so a port that is valid carries a frame start every
``SLOTS`` cycles. The sub-channel of a sample is its (port, lane, slot).

Data ports (``clk``)
--------------------

=====================  =====  ==========  ================================================
port                   dir    width       meaning
=====================  =====  ==========  ================================================
``ig<p>_data``         in     128         ingress port ``p`` (0 to 3), eight lanes
``ig<p>_valid``        in     1           all eight lanes of port ``p`` carry samples
``ig<p>_fstart``       in     1           the cycle carries slot 0 (only read with valid)
``eg<p>_data``         out    128         egress port ``p``, eight lanes
``eg<p>_valid``        out    8           one bit per egress lane
``eg<p>_fstart``       out    1           the cycle carries slot 0
``byp_in_data``        in     128         bypass bus from the demultiplexer
``byp_in_valid``       in     4           bypass valid bits
``byp_out_data``       out    128         bypass bus, two cycles later
``byp_out_valid``      out    4           bypass valid bits, two cycles later
=====================  =====  ==========  ================================================

An egress lane that is not valid carries zero data. After a compute reset every
valid and frame-start output is low and every data output is zero.

``eg<p>_fstart`` is high in every cycle in which the egress ports carry slot 0,
whether or not any lane is valid. It follows the frame phase described below,
so all four egress ports mark the same cycles.

The bypass bus is not interpreted. Bits 63:0 and valid bits 1:0 pass through
the south row of tiles and bits 127:64 and valid bits 3:2 through the north
row. Each tile holds one register on its half, so ``byp_out_*`` in cycle
``k + 2`` equals ``byp_in_*`` in cycle ``k``. A compute reset clears these
registers. After a compute reset the first bypass word passed is the one on
``byp_in_*`` in the cycle that follows the fourth ``clk`` edge after ``rst_n``
rises, and ``byp_out_*`` is zero until it leaves two cycles later.

Latency
-------

A sample that is on ``ig<p>_data`` in cycle ``k`` leaves on the egress port in
cycle ``k + 20 + D[p]``, where ``D[p]`` is the port's programmed delay (0 to
255). No input is ever stalled, so every port accepts a sample in every cycle.

Switching
---------

For each slot the block applies a connection map. Every egress lane (port
``q``, lane ``b``) either receives one ingress lane (port ``p``, lane ``a``)
with a gain ``g``, or is idle. Samples keep their slot: a sample in slot ``s``
leaves in slot ``s``.

The egress sample is computed for I and Q separately as::

    y = sat8((x * g + 64) >>> 7)

where ``x`` is the signed 8-bit input, ``g`` is the unsigned Q1.7 gain (0 to
255, so 128 is a gain of 1.0) and ``>>>`` is an arithmetic shift. ``sat8``
limits the result to -127 to 127, so a rounded product of -128 or less leaves
as -127 (``0x81``). The egress lane is valid when its source port was valid.
An idle egress lane is never valid.

A sample can be copied to several egress lanes (multicast). Copies are made in
the tile of the ingress port, so in one slot the lanes of one ingress port can
feed at most eight egress lanes in total. Maps that break this rule cannot be
expressed in the registers.

The block stores switch settings, not connection maps. The reference model
(``model/swm_model.py``) turns a connection map into register values with the
looping algorithm, and the network that those values set up is given in the
specification's section on the switching network.

Frame phase and alignment
-------------------------

The block keeps one frame phase for all ports. The phase follows the
reference port (``CONTROL.REF_PORT``, port 0 after reset). When the reference
port's input carries a valid frame start in a slot other than the one that the
phase expects, the phase is corrected at once, before that frame reaches the
switch, so the frame that carried the frame start is switched by the right
slots from slot 0 on. Samples of the other ports that were still in their
delay lines are switched by the corrected phase too. A sample that has left its
delay line keeps, in every later stage, the slot that the phase gave it there.

Without frame starts the phase runs on by itself, one slot a cycle. After a
compute reset it starts with the first sample taken as slot 0, so the block
switches by slot from the end of reset, with or without traffic, and
``eg<p>_fstart`` marks every ``SLOTS`` cycles from the cycle in which that
sample leaves.

The programmed delays must make the slot boundaries of all ports coincide at
the switch: a frame start at port ``p`` in cycle ``k`` must meet a frame start
of the reference port in cycle ``k + D[p] - D[ref]`` (modulo ``SLOTS``).
When a valid sample leaves a delay line with a frame start that disagrees with
the phase (a frame start where the phase is not at slot 0, or none where it
is), ``STATUS.ALIGN_ERR[p]`` is set. It stays set until software clears it.

Delay lines
-----------

``DELAY[p]`` sets the extra delay of port ``p`` in cycles, 0 to 255. A new value
takes effect on the sample that leaves the egress port 21 cycles after the
``clk`` cycle in which the compute side performs the write. From then on the
port's output is its input delayed by the new value, so a change in traffic
drops or repeats samples of that port but never marks a sample valid that was
not a valid sample of the port at the stated delay. Samples that were never written since
the compute reset leave as not valid with zero data.

Configuration port (``fclk``)
-----------------------------

=====================  =====  =====  ===========================================
port                   dir    width  meaning
=====================  =====  =====  ===========================================
``hsel``               in     1      slave select
``haddr``              in     16     byte address
``htrans``             in     2      IDLE, BUSY, NONSEQ, SEQ
``hwrite``             in     1      write
``hsize``              in     3      only 2 (32 bits) is supported
``hburst``             in     3      not used; every beat is taken on its own
``hprot``              in     4      not used
``hwdata``             in     32     write data
``hready``             in     1      bus ready
``hreadyout``          out    1      slave ready
``hrdata``             out    32     read data, zero outside a read's last cycle
``hresp``              out    1      0 OKAY, 1 ERROR
=====================  =====  =====  ===========================================

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE
and BUSY transfers get a zero-wait OKAY. A transfer gets a two-cycle ERROR
response, and has no effect, when any of these holds:

- ``hsize`` is not 2, or ``haddr[1:0]`` is not zero;
- the address is not in the register map below;
- the compute domain is in reset, as the slave sees it.

The two ERROR cycles follow the address phase at once.

Every other transfer crosses to the compute domain. The slave holds
``hreadyout`` low while it waits, then ends the transfer with OKAY and, for a
read, the data. At the rated clocks the data phase of a transfer that crosses
lasts at most 11 ``fclk`` cycles. A store or SWAP write that meets a swap in
progress also waits for the swap to end. A transfer that a compute reset meets
during its wait states ends with the two ERROR cycles after the wait states.
One transfer is in flight at a time.

Register map
------------

All registers are 32 bits wide and sit in the compute domain. Reserved bits
read as zero and ignore writes.

=========  ===========  ======  ======================================================
address    name         access  content
=========  ===========  ======  ======================================================
0x0000     ID           RO      0x5357_0100 plus ``SLOTS``
0x0004     CONTROL      RW      [1:0] REF_PORT, reset 0
0x0008     STATUS       RO/W1C  [0] SWAP_BUSY (RO); [7:4] ALIGN_ERR, write 1 to clear
0x000C     SWAP         WO      write with bit 0 set to swap the maps; reads as 0
0x0010     DELAY0       RW      [7:0] delay of port 0 in cycles, reset 0
0x0014     DELAY1       RW      as DELAY0, port 1
0x0018     DELAY2       RW      as DELAY0, port 2
0x001C     DELAY3       RW      as DELAY0, port 3
0x1000     TILE stores  RW      tile ``t``, slot ``s``, field ``f`` at
                                0x1000 + 0x100 t + 0x20 s + 4 f, for s < SLOTS and f < 5
0x2000     MIDDLE       RW      middle switch ``j``, slot ``s`` at
                                0x2000 + 0x20 j + 4 s, for j < 8 and s < SLOTS
=========  ===========  ======  ======================================================

Addresses of a slot at or above ``SLOTS`` are not in the map. Writes to ID
and to STATUS bit 0 are ignored and end with OKAY.

The tile store fields, one word each per slot:

=====  ==================  ==========================================================
field  name                content
=====  ==================  ==========================================================
0      COPY                lane ``l`` in bits [4l+3:4l]: bit 3 enable, bits 2:0 source lane
1      INGRESS_BENES       bit 4k+i: switch ``i`` of stage ``k`` of the ingress 8x8 network
2      EGRESS_BENES        bit 4k+i: switch ``i`` of stage ``k`` of the egress 8x8 network
3      GAIN_LOW            gain of egress lane ``l`` (0 to 3) in bits [8l+7:8l]
4      GAIN_HIGH           gain of egress lane ``l`` (4 to 7) in bits [8(l-4)+7:8(l-4)]
=====  ==================  ==========================================================

A MIDDLE word holds, in bits [5:0], bit 2k+i for switch ``i`` of stage ``k`` of
the 4x4 network. Bits 31:20 of the Benes fields and bits 31:6 of MIDDLE words
are reserved.

Maps and the swap
-----------------

Every store has a pending bank and an active bank. Register accesses read and
write the pending bank. The active bank switches the traffic. A compute reset
clears both banks, which passes no traffic.

A write to SWAP with bit 0 set copies every pending bank into its active bank.
The copy follows the data. The first frame whose slot 0 leaves the egress ports
20 or more cycles after the compute side performs the write uses the new maps
in every stage, slot 0 included, and every earlier frame uses the old maps in
every stage. No frame is switched by a mix of old and new settings. The new
maps reach the egress ports between 20 and ``SLOTS`` + 19 cycles after the
write, depending on where in the frame the write falls.

While a swap is in progress ``STATUS.SWAP_BUSY`` reads 1. It is set by the
SWAP write and cleared when the last stage has taken the new maps, about
``SLOTS`` + 20 ``clk`` cycles later.

Requests that meet
------------------

============================================  =====================================================
case                                          outcome
============================================  =====================================================
store write while SWAP_BUSY                   wait states until the swap ends, then the write goes
                                              to the pending bank for the next swap
SWAP write while SWAP_BUSY                    wait states until the swap ends; then, with bit 0
                                              set, a second swap
store read while SWAP_BUSY                    served at once from the pending bank
ALIGN_ERR set and cleared in one cycle        the bit stays set
DELAY write in traffic                        as in the section on delay lines
CONTROL.REF_PORT write in traffic             the phase follows the new port from its next frame
                                              start; other ports may flag alignment errors
unsupported size, unaligned or unmapped       ERROR, no effect
any transfer while the compute domain         ERROR, no effect
is in reset
============================================  =====================================================

Resets
------

``rst_n`` resets the compute domain and ``frst_n`` the fabric domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer on their own clock. Each must be held low for at least 60 ns,
which is 4.5 ``fclk`` periods and 8.25 ``clk`` periods, so that the other
domain sees it.

A compute reset clears every compute register: the data path and its valid
bits, the delay-line tags, the frame phase, the delays, CONTROL, STATUS, the
swap state and both banks of every store. While it lasts, and until the slave
has seen it end, every transfer ends with ERROR. The first ingress sample
taken is the one on the port in the cycle that follows the second ``clk`` edge
after ``rst_n`` rises, which is registered at the third edge. The slave's view of
the compute reset ends on the second or third ``fclk`` edge after ``rst_n``
rises, so a transfer that starts in that window may end either way.

A fabric reset clears only the slave and its half of the crossing. The
compute registers and the traffic are untouched. The slave leaves reset on the
second or third ``fclk`` edge after ``frst_n`` rises, so a master starts its
first transfer after the third edge. A transfer presented earlier is not
taken.

A transfer cut by a reset ends in one of these ways, and only these:

============================  =====================================================================
reset                         outcome
============================  =====================================================================
``rst_n`` during a transfer   OKAY, with the transfer's effect made before the reset and, for a
                              read, correct data; or ERROR, with no effect that outlasts the reset
``frst_n`` during a transfer  no response, since the master is reset with the slave; the compute
                              side performs the access completely or not at all, so software
                              reads back what it wrote
============================  =====================================================================

Test ports
----------

=====================  =====  =====  =================================================
port                   dir    width  meaning
=====================  =====  =====  =================================================
``test_mode``          in     1      scan test; reset synchronizers pass their port
``scan_en``            in     1      shift; holds both internal resets inactive
``scan_in``            in     58     chain inputs: 10 per tile, then 17 ``clk`` and
                                     1 ``fclk`` chains of the top
``scan_out``           out    58     chain outputs, in the same order
=====================  =====  =====  =================================================

In functional mode ``test_mode`` and ``scan_en`` are low. During shift
``rst_n`` and ``frst_n`` are held high. ``scan_en`` also holds every internal
reset inactive, so a reset port pulsed during shift clears only the two flops
of its own synchronizers, which are on a chain. The SRAMs are not on
the scan chains. At ``SLOTS`` of 7 or 8 each tile has 12 chains, so ``scan_in``
and ``scan_out`` are 66 bits wide.

Switch tile ports
-----------------

The tile is hardened once and placed four times. Its ports, all on ``clk``:

=====================  =====  =====  =================================================
port                   dir    width  meaning
=====================  =====  =====  =================================================
``clk``                in     1      compute clock
``rst_n``              in     1      compute reset from the top's synchronizer,
                                     synchronized again inside the tile
``in_data``            in     128    ingress lanes from the delay lines
``in_valid``           in     1      ingress port valid
``out_data``           out    128    egress lanes
``out_valid``          out    8      egress lane valid
``out_fstart``         out    1      egress slot 0
``byp_in_data``        in     64     bypass half
``byp_in_valid``       in     2      bypass valid half
``byp_out_data``       out    64     registered bypass half
``byp_out_valid``      out    2      registered bypass valid half
``up_lane``            out    136    ingress network outputs to the middle stage,
                                     lane ``j`` in [17j+16:17j] as {valid, sample}
``down_lane``          in     136    middle stage outputs to the egress network
``frame_slot``         in     2      slot of the sample that ``in_data`` carries in
                                     the next cycle (``SLOT_W`` bits)
``frame_sync``         in     1      ``in_data`` carries slot 0 in the next cycle
``frame_swap``         in     1      with ``frame_sync``: that frame starts the new maps
``cfg_valid``          in     1      store access
``cfg_write``          in     1      write
``cfg_addr``           in     6      8 s + f for slot ``s`` and field ``f``
``cfg_wdata``          in     32     write data
``cfg_rdata``          out    32     read data, two cycles after ``cfg_valid``, else zero
``test_mode``          in     1      as at the top
``scan_en``            in     1      as at the top
``scan_in``            in     10     chain inputs
``scan_out``           out    10     chain outputs
=====================  =====  =====  =================================================

Inside the tile, ``in_data`` is registered, copied, switched by the ingress
network and sent out on ``up_lane`` seven cycles after it enters. ``down_lane``
is switched by the egress network, multiplied by the gain, rounded and
registered, and leaves on ``out_data`` seven cycles after it enters.
