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

Changes since the review
------------------------

Frame control and the compute side of the configuration unit now sit in the
spine instead of at the south edge, because the top's first placements put
about 386 nets through the 40 um channel between the tiles of a row (see the
specification's floorplan section and run top-place-4). This change has not
yet had a review of its own.

The spine is 400 um high instead of about 260 um, because at 260 um its cells
took 67 % of its rows and the detailed router could not clear the wiring in
front of the tiles' link edges (run top-route-1). The die keeps its size; the
south strip under the tiles grows. This change has not had a review of its
own either, nor has the north row's rise of 5.04 um (run top-grt-5), which
puts its link edge inside a routing cell as the south row's is.
