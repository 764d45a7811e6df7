Integration notes
=================

The switch matrix is delivered as one hard block, ``swm_top``, which contains
four placed copies of the hardened ``swm_tile``. It sits between the
demultiplexer on its west side and the multiplexer on its east side, and it is
configured over AHB-Lite from its south edge. Its ports and registers are given
in the interface specification.

Clocks
------

=========  ==================  ===========  ==============================================
clock      function mode       shift mode   source
=========  ==================  ===========  ==============================================
``clk``    137.5 MHz           25 MHz       the processor's compute clock, against which
                                            the neighbours' ports are timed
``fclk``   75 MHz              25 MHz       the fabric clock of the AHB-Lite bus,
                                            asynchronous to ``clk``
=========  ==================  ===========  ==============================================

Both clocks enter at the south edge. The block builds its own trees and meets its
skew target internally, so the chip's tree only has to deliver each clock to its
pin. The port budgets below are counted from the clock at the block's pin.

Resets
------

``rst_n`` and ``frst_n`` are active low and may be asserted at any time, without
regard to either clock. Each is released through a synchronizer inside the
block, so the release need not be timed to anything. Each must be held low for at
least the minimum length that the interface specification gives in its section
on resets, and both clocks must run during that time, because each domain
watches the other's reset through a synchronizer on its own clock. The two resets
are independent and may be released in either order. The interface specification
also gives the clock edge at which each domain leaves reset.

After a compute reset the block passes no traffic. Software must write the maps
and swap them in before any egress lane is valid. In test mode the resets go
straight from the ports to the registers, so the tester drives them directly.

Port groups
-----------

==================================================  ======  ========  ========================
ports                                               edge    clock     budget
==================================================  ======  ========  ========================
``ig<p>_data``, ``ig<p>_valid``, ``ig<p>_fstart``   west    ``clk``   input 2.9 ns
``byp_in_data``, ``byp_in_valid``                   west    ``clk``   input 3.3 ns
``eg<p>_data``, ``eg<p>_valid``, ``eg<p>_fstart``   east    ``clk``   output 3.6 ns
``byp_out_data``, ``byp_out_valid``                 east    ``clk``   output 3.3 ns
AHB-Lite, ``hsel`` to ``hresp``                     south   ``fclk``  input and output 6.7 ns
``rst_n``, ``frst_n``, ``test_mode``, ``scan_en``   south             25 % of the period
``scan_in``, ``scan_out``                           south             25 % of the period
``clk``, ``fclk``                                   south
==================================================  ======  ========  ========================

The budgets assume that an ``sg13g2_buf_4`` drives every input and that every
output sees 10 fF.

Bypass bus
----------

The bypass bus is not interpreted. It takes exactly two ``clk`` cycles from the
west edge to the east edge, with one register in each tile that its half
crosses. These two registers are stages of the demultiplexer's own pipeline and
must be counted there. A compute reset clears them, so the bus carries zeros
while the compute domain is in reset and until the first words after it have
passed both registers.

Scan and test
-------------

The 58 chains are shifted at 25 MHz on both clocks with ``test_mode`` and
``scan_en`` high. Their order on ``scan_in`` and ``scan_out`` is given in the
interface specification. Each chain stays inside one clock domain and holds at
most 450 flip-flops. The SRAM outputs are unknown to a capture cycle and must be
masked by the pattern generator.

Power
-----

The block's grid is TopMetal2 running horizontally over TopMetal1 running
vertically, and it expects the processor's grid to continue into it at its
edges, where its straps end. The static IR drop of 3 % per rail is the block's
own, counted from those strap ends, so the chip's grid must be budgeted on top of
it.

Hand-off views
--------------

``make handoff`` builds the tile's views from its routed database into
``build/handoff/swm_tile/``. The top's views follow the same pattern once the
top is routed. They are build outputs and are not kept in the repository.

=========  ====================================================================
view       content
=========  ====================================================================
GDS        the routed tile, streamed with the kit's layer map
LEF        the tile's abstract, written from its routed database, with the
           antenna areas of its signal pins
Liberty    one per corner: ``slow_1p08V_125C``, ``typ_1p20V_25C``,
           ``fast_1p32V_m40C``, each written in a session of its own
netlist    synthesized, and final after routing
SPEF       nominal, from the kit's extraction rules; sign-off scales its
           capacitance by 1.12 for the slow corner and 0.88 for the fast one
SDC        one per mode: ``func`` and ``shift``
=========  ====================================================================

The tile's abstract blocks Metal1 to Metal4 over the whole tile, except in the
band between the ends of its Metal4 straps and its north edge, where only the
tile's own wires block. A wire of the top that meets a link pin may end in that
band. Each signal pin carries its antenna areas, counted from the routed tile
and the kit's cell data. An input has the gate area that its net reaches
inside the tile (``ANTENNAGATEAREA``) and the diffusion area of the
``sg13g2_antennanp`` diode that the tile places beside it
(``ANTENNADIFFAREA``). An output has the diffusion area of its driver. The
top's antenna check and repair therefore count the tile's gates and diode on
every net that enters a tile.

The Liberty models are made for the tile only. Chip timing of the top reads
its final netlist and SPEF together with the tile's models.

Not covered
-----------

The sixteen SRAMs are not on the scan chains, and their BIST ports are tied off.
Neither the block's scan test nor a built-in test covers them, so the chip must
test them some other way or accept that they are untested. Capture at the
functional clock rate is not a timed mode.
