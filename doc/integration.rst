Integration notes
=================

The switch matrix is delivered as one hard block, ``swm_top``, which contains
four placed copies of the hardened ``swm_tile`` and sixteen two-port SRAMs. It
sits between the demultiplexer on its west side and the multiplexer on its
east side, and it is configured over AHB-Lite from its south edge. Its ports
and registers are specified in the interface specification.

The tables between the ``generated`` markers of this file are written by
``make integration-doc`` (``flow/scripts/handoff_integration.py``) from the
final databases and the last whole sign-off runs, and name the run that made
them. Whether that layout is signed off, and what is still open, is stated
in the README.

Outline and layers
------------------

.. generated outline

The die is 2,968.80 x 2,290.68 um (6.80 mm2) and the core
runs from (7.68, 7.56) to (2961.12, 2283.12) um (layout of top-fp-4, commit 2c50edd).
The tiles and SRAMs are placed as follows, with corners in um from the die's
lower left:

=========================  ===========  ==================  ==================
block                      orientation  lower left          upper right
=========================  ===========  ==================  ==================
``u_tile0``                R0           (1371.36, 60.48)    (2118.72, 952.56)
``u_tile1``                R0           (2158.56, 60.48)    (2905.92, 952.56)
``u_tile2``                MX           (1371.36, 1379.70)  (2118.72, 2271.78)
``u_tile3``                MX           (2158.56, 1379.70)  (2905.92, 2271.78)
16 SRAMs (8 MXR90, 8 R90)               (132.96, 7.56)      (1235.69, 2283.12)
=========================  ===========  ==================  ==================

.. end of generated outline

Signals route on Metal1 to Metal5 in the top and on Metal1 to Metal4 inside
the tiles. The top crosses the tiles and the SRAMs on Metal5 only. TopMetal1
(vertical) and TopMetal2 (horizontal) carry the power grid and nothing else.
The SRAMs block Metal1 to Metal4 over their whole outline.

.. generated layers

Signal wire length by layer in mm, from sign-off's routing check in top-so-16 and tile-so-13:

=========  =======  =========
layer          top  each tile
=========  =======  =========
Metal1         0.0        0.0
Metal2     1,104.7      333.2
Metal3     1,320.0      458.2
Metal4       792.5      267.5
Metal5     1,831.9        0.0
TopMetal1      0.0        0.0
TopMetal2      0.0        0.0
=========  =======  =========

.. end of generated layers

Pins
----

Every signal pin is on the die edge.

.. generated pins

Positions are the pin centres along the edge in um, counted in y from the
die's bottom on the west and east edges and in x from its left on the
south and north edges. A bus spans the range given, with its bits
interleaved with those of the other buses in the same range.
There are 1,551 signal pins: 652 on the west edge, 219 on the south edge, 680 on the east edge, and none on the north edge.

=====  =================  ====  =========  ======  =========  =======
edge   ports              pins  direction  layer   from (um)  to (um)
=====  =================  ====  =========  ======  =========  =======
west   ``byp_in_data``     128  input      Metal3      13.02  2277.66
west   ``byp_in_valid``      4  input      Metal3     124.32  2166.36
west   ``ig1_data``        128  input      Metal3     242.76   684.60
west   ``ig1_valid``         1  input      Metal3     687.96   687.96
west   ``ig1_fstart``        1  input      Metal3     691.32   691.32
west   ``ig0_data``        128  input      Metal3     694.68  1136.52
west   ``ig0_valid``         1  input      Metal3    1140.30  1140.30
west   ``ig0_fstart``        1  input      Metal3    1143.66  1143.66
west   ``ig3_data``        128  input      Metal3    1147.02  1588.86
west   ``ig3_valid``         1  input      Metal3    1592.22  1592.22
west   ``ig3_fstart``        1  input      Metal3    1596.00  1596.00
west   ``ig2_data``        128  input      Metal3    1599.36  2041.20
west   ``ig2_valid``         1  input      Metal3    2044.56  2044.56
west   ``ig2_fstart``        1  input      Metal3    2047.92  2047.92
south  ``scan_in``          58  input      Metal2    1236.96  2959.20
south  ``scan_out``         58  output     Metal2    1240.32  2960.16
south  ``fclk``              1  input      Metal2    1381.44  1381.44
south  ``frst_n``            1  input      Metal2    1389.12  1389.12
south  ``hsel``              1  input      Metal2    1396.32  1396.32
south  ``haddr``            16  input      Metal2    1404.00  1516.80
south  ``htrans``            2  input      Metal2    1524.48  1531.68
south  ``hwrite``            1  input      Metal2    1539.36  1539.36
south  ``hsize``             3  input      Metal2    1547.04  1561.92
south  ``hburst``            3  input      Metal2    1569.60  1584.48
south  ``hprot``             4  input      Metal2    1592.16  1614.72
south  ``hwdata``           32  input      Metal2    1621.92  1855.20
south  ``hready``            1  input      Metal2    1862.88  1862.88
south  ``hreadyout``         1  output     Metal2    1870.56  1870.56
south  ``hrdata``           32  output     Metal2    1877.76  2111.04
south  ``hresp``             1  output     Metal2    2118.72  2118.72
south  ``rst_n``             1  input      Metal2    2133.60  2133.60
south  ``clk``               1  input      Metal2    2138.88  2138.88
south  ``test_mode``         1  input      Metal2    2158.56  2158.56
south  ``scan_en``           1  input      Metal2    2178.72  2178.72
east   ``byp_out_data``    128  output     Metal3     105.00  2227.68
east   ``byp_out_valid``     4  output     Metal3     259.14  2073.54
east   ``eg0_data``        128  output     Metal3     506.52   905.10
east   ``eg1_data``        128  output     Metal3     507.78   906.36
east   ``eg0_valid``         8  output     Metal3     553.56   908.04
east   ``eg1_valid``         8  output     Metal3     554.82   909.30
east   ``eg0_fstart``        1  output     Metal3     707.28   707.28
east   ``eg1_fstart``        1  output     Metal3     708.54   708.54
east   ``eg2_valid``         8  output     Metal3    1424.22  1778.70
east   ``eg3_valid``         8  output     Metal3    1425.48  1779.96
east   ``eg2_data``        128  output     Metal3    1427.58  1825.74
east   ``eg3_data``        128  output     Metal3    1428.84  1827.00
east   ``eg2_fstart``        1  output     Metal3    1624.98  1624.98
east   ``eg3_fstart``        1  output     Metal3    1626.24  1626.24
=====  =================  ====  =========  ======  =========  =======

.. end of generated pins

Clocks
------

=========  ==================  ===========  ===============================================
clock      functional mode     shift mode   source
=========  ==================  ===========  ===============================================
``clk``    137.5 MHz           25 MHz       the processor's compute clock, against which
                                            the neighbours' ports are timed
``fclk``   75 MHz              25 MHz       the fabric clock of the AHB-Lite bus,
                                            asynchronous to ``clk``
=========  ==================  ===========  ===============================================

Both clocks enter at the south edge. The block builds its own trees. The
chip's tree must deliver each clock to its pin, and it must allow for the
insertion delay below, because the block's port registers are clocked that
much later than the pin.

.. generated insertion

The arrival of the rising edge at each clock pin, midway between its early
and late times, from flat timing of the final netlists with sign-off's
parasitics of top-fp-4, commit 2c50edd, in ns from the clock port:

========  ======  ===============  =====  ========  =====  ======
clock     corner  sinks             pins  earliest   mean  latest
========  ======  ===============  =====  ========  =====  ======
``clk``   slow    top registers     6179     2.352  2.448   2.674
``clk``   slow    tile registers   13484     2.460  2.632   2.733
``clk``   slow    SRAM clock pins     32     2.143  2.186   2.234
``clk``   fast    top registers     6179     1.024  1.081   1.165
``clk``   fast    tile registers   13484     1.090  1.160   1.204
``clk``   fast    SRAM clock pins     32     0.960  0.982   1.018
``fclk``  slow    top registers       85     0.750  0.761   0.779
``fclk``  fast    top registers       85     0.330  0.334   0.339
========  ======  ===============  =====  ========  =====  ======

.. end of generated insertion

Port budgets
------------

=====================================================  ======  ========  =========================
ports                                                  edge    clock     budget (functional mode)
=====================================================  ======  ========  =========================
``ig<p>_data``, ``ig<p>_valid``, ``ig<p>_fstart``      west    ``clk``   input 2.9 ns
``byp_in_data``, ``byp_in_valid``                      west    ``clk``   input 3.3 ns
``eg<p>_data``, ``eg<p>_valid``, ``eg<p>_fstart``      east    ``clk``   output 3.6 ns
``byp_out_data``, ``byp_out_valid``                    east    ``clk``   output 3.3 ns
AHB-Lite, ``hsel`` to ``hresp``                        south   ``fclk``  input and output 6.7 ns
``rst_n``, ``test_mode``, ``scan_en``, chains 0 to 56  south   ``clk``   25% of the period
``frst_n``, chain 57                                   south   ``fclk``  25% of the period
=====================================================  ======  ========  =========================

In shift mode every port has 25% of the 40 ns period. An input budget is the
time from the clock edge to the data at the pin, and an output budget is the
time that the outside needs after the pin. Every input is assumed to be
driven by an ``sg13g2_buf_4`` and every output to see 10 fF.

The budgets count from the clock's arrival at the block's registers, not from
the clock pin. The stand-alone SDC of each mode names one register clock pin
as the ``-reference_pin`` of every port delay: the register of the top whose
arrival is nearest the mean of the top's own registers at every corner. The
table gives that register and the mean, in ns from the clock pin:

.. generated references

=====  ========  =======================================================================================  =====  =====  =====
mode   clock     reference register clock pin                                                              slow    typ   fast
=====  ========  =======================================================================================  =====  =====  =====
func   ``clk``   ``u_middle.g_switch[1].u_switch.g_stage[0].u_store.g_pending[3].word[0]$_DFF_PN0_/CLK``  2.448  1.568  1.081
func   ``fclk``  ``u_config.u_slave.request_wdata[4]$_DFFE_PP_/CLK``                                      0.761  0.485  0.334
shift  ``clk``   ``u_middle.g_switch[1].u_switch.g_stage[0].u_store.g_pending[3].word[0]$_DFF_PN0_/CLK``  2.448  1.568  1.081
shift  ``fclk``  ``u_config.u_slave.request_wdata[4]$_DFFE_PP_/CLK``                                      0.761  0.485  0.334
=====  ========  =======================================================================================  =====  =====  =====

.. end of generated references

Modes and scan
--------------

=========  =============  ===========  ==============================================
mode       ``test_mode``  ``scan_en``  use
=========  =============  ===========  ==============================================
func       0              0            normal operation on ``clk`` and ``fclk``
shift      1              1            loading and unloading the chains at 25 MHz
=========  =============  ===========  ==============================================

In functional mode both straps must be tied or driven low. During shift
``rst_n`` and ``frst_n`` must be held high, and ``scan_en`` holds every
internal reset inactive, so that shifting never pulses a reset. The 58 chains
are listed in the interface specification: 10 in each tile, then 17 on
``clk`` and one (chain 57) on ``fclk`` in the top. At ``SLOTS`` of 7 or 8
each tile has 12 chains, and the block has 66. Each chain holds at most 450
flip-flops. The SRAM outputs are unknown to a capture cycle and must be
masked by the pattern generator. Capture at the functional clock rate is not
a timed mode.

Resets
------

``rst_n`` and ``frst_n`` are active low and may be asserted at any time,
without regard to either clock. Each is released through a synchronizer
inside the block, so its release need not be timed. Each must be held low for
at least the minimum length that the interface specification gives in its
section on resets, and both clocks must run during that time, because each
domain watches the other's reset through a synchronizer on its own clock. The
two resets are independent and may be released in either order.

After a compute reset the block passes no traffic. Software must write the
maps and swap them in before any egress lane is valid. In test mode the
resets go straight from the ports to the registers, so the tester drives them
directly.

Bypass bus
----------

The bypass bus is not interpreted. It takes exactly two ``clk`` cycles from
the west edge to the east edge, with one register in each tile that its half
crosses. These two registers are stages of the demultiplexer's own pipeline
and must be counted there. A compute reset clears them, and the bus carries
zeros from the reset until the first word taken after it comes out, in the
cycle that the interface specification gives in its section on data ports.
The link and latency report gives the measured figures.

Power
-----

The block's grid is TopMetal2 running horizontally over TopMetal1 running
vertically. It expects the processor's grid to continue into it at its
edges, where its straps end.

.. generated grid

The sources are both ends of every TopMetal1 and TopMetal2 strap of the
top's core grid, 1 um inside the die edge, where the processor's grid is
to join the block's:

===  =========  =============
net  layer      source points
===  =========  =============
VDD  TopMetal1             68
VDD  TopMetal2             60
VSS  TopMetal1             68
VSS  TopMetal2             60
===  =========  =============

The 3% static drop per rail is shared out as 1.5% in each level, since
the drops of the tile and the top add:

===  ===============  =====  ================  =====  =====
net  top, top-so-16   share  tile, tile-so-13  share  sum
===  ===============  =====  ================  =====  =====
VDD  0.88% (10.6 mV)  1.5%   0.07% (0.794 mV)  1.5%   0.95%
VSS  0.90% (10.7 mV)  1.5%   0.07% (0.848 mV)  1.5%   0.97%
===  ===============  =====  ================  =====  =====

.. end of generated grid

The chip's own drop must be budgeted on top of these figures.

.. generated power

Sign-off's power in top-so-16, from the testbench's sustained workload
(``test=workload,seed=11``) in func mode at the ``typ_1p20V_25C`` corner. Each tile is
counted at the power of its own run (tile-so-13):

================  ==========
part              power (mW)
================  ==========
top's own cells         93.0
16 SRAMs               105.9
4 tiles                142.4
total, top-so-16       341.2
================  ==========

.. end of generated power

Hand-off views
--------------

``make handoff`` writes the views from the final databases into
``build/handoff/swm_tile`` and ``build/handoff/swm_top``. GDS, netlists and
SPEF are build outputs and are not kept in the repository. The tile's LEF and
Liberty are also committed in ``views/swm_tile`` by ``make handoff-commit``,
and sign-off's rebuilt check holds them to the ones built from the present
tile.

=========  ===========  ===========  ============================================================
view       tile         top          content
=========  ===========  ===========  ============================================================
GDS        yes          yes          the routed layout, the top with the tiles' and SRAMs' layouts
LEF        yes          yes          abstracts written from the routed databases
Liberty    yes                       ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``,
                                     each written in a session of its own corner, as the
                                     top's flow reads them, and one model for each mode
                                     and corner for chip timing
netlist    yes          yes          synthesized, and final after routing
SPEF       yes          yes          slow, typical and fast, extracted once with the kit's rules
                                     and scaled in capacitance by 1.12 and 0.88 for the slow and
                                     fast corners, as sign-off extracts them
SDC        yes          yes          ``func`` and ``shift``, stand-alone, every budget resolved
=========  ===========  ===========  ============================================================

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

Timing with the tile models
---------------------------

Chip timing may read the top's final netlist, SPEF and SDC with a tile model
in place of the tile's netlist. There is one model for each mode and corner
(``swm_tile_func_slow.lib`` to ``swm_tile_shift_fast.lib``), written by
``flow/scripts/handoff_tile_model.tcl``. Each keeps its mode's test straps,
so the functional model has no test-mode path such as ``rst_n`` through the
reset synchronizer's bypass to every flip-flop's reset. Every tile input
starts with a hold delay cell whose delay grows with the slew that the top's
wire brings, so the input setup and hold values are tables over the pin's
slew (0 to 2.5 ns), timed with the 5% derates in place. The libraries without
a mode in their name are the views that the top's own flow and sign-off read.
Their input checks are tabled over slew with the derates in the same way, but
they hold ``test_mode`` low and leave ``scan_en`` open, so that one view
carries the arcs of both modes and repair sees the shift paths' hold. They
are not meant for chip timing.

``make model-timing`` reads the top with the models and compares it with
flat timing of both netlists (``make flat-timing``), in both modes at the
slow and fast corners. The top's own paths must agree within 0.010 ns, since
only the choice of reference register differs. The worst slack across each
tile boundary, for each tile, direction and check, must agree within
0.100 ns. The figures below are in ns, the model's slack less the flat one:

.. generated model

From ``make model-timing`` on the views of top-fp-4, commit 2c50edd:

============  =========  ========  ==============  ==============
mode, corner  top setup  top hold  worst boundary  within margins
============  =========  ========  ==============  ==============
func, slow        0.000     0.000           0.020  pass
func, fast       -0.001     0.000           0.006  pass
shift, slow      -0.001     0.000           0.022  pass
shift, fast       0.001     0.000           0.007  pass
============  =========  ========  ==============  ==============

.. end of generated model

Where a row fails, chip timing must use the flat netlists. Note that the
check compares the worst slack at each boundary. The flat slack of a single
pin, read as a pin property, is at some pins up to 0.23 ns more optimistic
than a path report through the same pin, so single pins may differ by more
than the margin (the check lists them).

Not covered
-----------

The sixteen SRAMs are not on the scan chains, and their BIST ports are tied
off. Neither the block's scan test nor a built-in test covers them, so the
chip must test them some other way or accept that they are untested.
