Design review
=============

The review was of the written plan of the switch matrix, read against the
requirements. Each finding is a concrete case, worked through the plan step by
step, that fails, and the plan was changed to fix it. Rows R1 to R7 come from the
first reading and rows S1 and S2 from a second reading of the fixed plan. Each
row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A swap in traffic with ``SLOTS`` = 4. Every stage's select registers
       load slot 0 of the new frame from the active bank at the same edge at
       which that bank takes the pending bank, so slot 0 is switched by the old
       map and slots 1 to 3 by the new one. Each changed route loses one sample
       and repeats another.
     - serious
     - A stage takes the pending bank into its active bank one cycle before
       it registers the frame's first sample, and at that edge its select
       registers load slot 0 from the pending bank.
     - bench run swap
   * - R2
     - A compute reset just after the compute side raises acknowledge of a
       read. The slave sees acknowledge, ends with OKAY and takes read data
       that the reset has cleared. Also a fabric reset after the compute side
       has seen request but before it reads the held address and data, which
       makes it perform a cleared or mixed access that the master never issued.
     - serious
     - The held address, data and direction and the compute side's read-data
       register have no reset, and the compute side copies the request in the
       cycle in which it sees it rise. A compute reset clears every compute
       register, the reference port included. A transfer cut by a compute
       reset ends as OKAY with its effect or ERROR with none.
     - bench run reset_compute, reset_fabric, reset_both
   * - R3
     - At D = 0 port B of the SRAM reads the address that port A writes at the
       same edge, and the macro has no conflict handling. On a change from 0 to
       5 in traffic the capture register takes a word read at the colliding
       address and its tag marks it valid.
     - minor
     - Port B is disabled while D = 0. A new D reaches the read address, the
       tag read and the bypass select together, each with the SRAM's one-cycle
       read offset.
     - bench run delay and the feeder's read-enable assertion
   * - R4
     - Scan shift with every flip-flop on a chain. The reset synchronizers'
       flip-flops carry shifted data, so the internal resets pulse and clear
       the domain in the middle of a shift.
     - minor
     - In test mode each reset synchronizer passes its reset port through,
       and shift holds both resets inactive.
     - scan shift simulation, bench run reset_both
   * - R5
     - The first die of 2,830 x 2,180 um leaves 1.66 mm\ :sup:`2` after the
       tiles and SRAMs for about 0.53 mm\ :sup:`2` of top cells, a utilization
       of 32 % instead of 46 %. The outline had been set by the SRAM columns,
       not by the utilization.
     - serious
     - The outline is computed from both utilizations and the 1.3 : 1 ratio
       with the synthesized areas, the top's counted over the core left after
       the tile and SRAM footprints and halos. The SRAMs are arranged to fit
       it, and a shortfall is shown with numbers before any other outline is
       used.
     - outline calculation in the specification and the floorplan check in CI
   * - R6
     - A 4 x 4 middle switch needs about 180 um of spine, so the eight
       switches cannot be gathered midway between the two columns' link pins,
       a span of 690 um. Spread along the spine, the longest link is about
       780 um, not 415 um.
     - minor
     - Switch ``j`` is centred at (j + 0.5)/8 of the spine length, frame
       control and the configuration unit stay out of the spine, and the links
       are budgeted for about 800 um.
     - routed link report
   * - R7
     - The west region of the first die is about 1,210 um wide, while six SRAM
       columns (822 um), their 60 um channels (360 um) and the west strip
       (about 38 um) need 1,219 um before halos.
     - minor
     - The SRAM channels are 40 um wide, no register strip is planned at the
       east edge, and the two spare latency cycles stay in reserve.
     - floorplan check in CI and the first floorplan's run record
   * - S1
     - A write cut by a fabric reset can meet neither of the two outcomes
       allowed for a cut transfer. The slave has been cleared, so it cannot
       tell whether the compute side acted and can give neither OKAY with the
       effect nor ERROR without it.
     - minor
     - A transfer cut by a fabric reset has no response, since the master is
       reset with the slave. The compute side performs it completely or not at
       all, so software reads back what it wrote.
     - bench run reset_fabric
   * - S2
     - The delayed frame start reaches the tiles too late to switch the frame
       that it marks. With every delay at 0 and the phase two slots off when
       traffic starts, slot 0 of the first frame is switched by slot 2's map,
       and ports that are aligned flag alignment errors.
     - serious
     - Frame control takes the reference frame start at the input register
       and derives the phase at the switch from it and the reference port's
       delay.
     - bench run align

Some cases were traced without finding a fault: the latency of 20 + D for every
D from 0 to 255, the Clos wiring with full permutations and with multicast
through the copy stage, gain rounding and saturation, exactly two bypass
registers on each half of the bus, the SRAM figures against the kit, the track
demand in the spine and on Metal5, the pin counts against the edge lengths, and
the split of the IR drop between the levels.

A later change to the architecture is reviewed in the same way and adds its rows
here.

Changes since the first review
------------------------------

Three changes to the architecture came from the top's layout runs. Frame
control and the compute side of the configuration unit moved into the spine,
because the top's first placements put about 386 nets through the 40 um
channel between the tiles of a row (run top-place-4). The spine grew from
about 260 um to the height that the two tile rows leave (427.14 um), because
at 260 um its cells took 67 % of its rows and the detailed router could not
clear the wiring in front of the tiles' link edges (run top-route-1), and each
tile row is placed so that its link edge lies 2 to 3 um inside a routing cell
outside the tile (run top-grt-5). The SRAMs stand in back-to-back pairs of
columns on the outline that the specification fixes, and their via stacks
to TopMetal1 were thinned to free Metal5 over them.

These changes were reviewed in the same way, from the requirements and the
specification alone, and gave the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R8
     - The specification did not say how the top's grid joins a tile. The
       tile's straps are vertical Metal4 and TopMetal1 is vertical too, so a
       TopMetal1 strap over a strap would join it along its whole 892 um, and
       the stack's Metal5 pad would be a wall that no horizontal Metal5 wire
       of the top can cross. The east tiles' ingress lanes and the west
       tiles' egress lanes would have no way across.
     - serious
     - TopMetal2, which runs horizontally, joins the tile's straps where it
       crosses them, so each stack is 4 um long and one comes every 75.6 um.
       Over a tile the TopMetal1 pairs lie midway between the tile's strap
       pairs, clear of them. The specification's power grid section states
       this now.
     - run top-route-6 (Metal5 over the tiles), the grid's connection check
       in the pdn stage
   * - R9
     - With via stacks to TopMetal1 only within 60 um of an SRAM's ends, the
       580 um between them is fed along the macro's own grid. A
       one-dimensional estimate from the kit's layout gives 3.7 mV of drop on
       VDD! at the control block, about a quarter of the top's share, and
       sign-off's analysis ties all pin shapes of a macro together, so it
       would not see it.
     - serious
     - A stack on every fourth bar in between (1,920 of 5,120 vias) took the
       estimate under 0.1 mV, but the clock distribution's wire across the
       bottom SRAM row then met four of those pads, and the router left 8
       markers there (top-route-8). The stacks stay at the ends only, and the
       estimate of the macro's own drop (3.7 mV, 0.31 % of 1.2 V) is added to
       sign-off's IR figure for the top. The sum stays within the top's share
       of 1.5 %.
     - sign-off's IR check of the top with the estimate added in the README;
       the weakness that the analysis does not resolve a macro's own grid
       stays listed there
   * - R10
     - The SRAM has three supply pins (VDD!, VDDARRAY! and VSS!). VDD! covers
       only the 47 um of each bar next to the signal pins and VDDARRAY! only
       the 84 um behind, so a TopMetal1 pitch of 75.6 um could miss the VDD!
       band of a column.
     - minor
     - The macro grid has one TopMetal1 pair 30 um and one 105.6 um from the
       macro's lower left corner, which cross both bands in either
       orientation, and the flow connects all three pins by name. The
       specification's power grid section names the pins and the offsets.
     - the grid's connection check in the pdn stage, sign-off's IR and LVS
       checks
   * - R11
     - The west region's width did not add up from the figures given, and the
       specification named no origin for the columns, so their positions
       could not be checked.
     - minor
     - The specification gives the origin (the core's west edge at 7.68 um)
       and every column's and tile's x position. The floorplan check tests
       the channels on the placed database.
     - make check-floorplan

Cases traced without a fault in this reading: the height of the two tile rows,
their halos, the south strip and the spine against the core; the link edges at
2.16 um and 2.70 um inside their routing cells; 544 link wires across the
spine's worst cut against about 1,780 tracks; the longest link of about
0.95 mm in one cycle; the areas of the channels (the first about 28 % full
with the input registers and port buffers, the others about 17 %); the SRAM
read with about 1.1 ns to spare and its input hold of about 1.0 ns; the write
path of about 1,140 um from the first channel; the west input and east output
budgets while the clock's insertion delay stays under about 2.5 ns at the slow
corner; and Metal5 demand over the SRAMs and the tiles.
