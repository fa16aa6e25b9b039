Top placement
=============

First placement of the top's own logic with the fourteen tiles and eight
SRAMs fixed, on the placed tile's abstract (scripts of commit 5c669ca).
The outline is 680.832 x 216.270 um (3.15:1).

The first global placements left about 600 cells over the tiles and spilled
west logic into the east region, and legalization then moved cells by up
to 640 um.
Three changes cured it: fences for the west region and the east region
(the merger is found as the fan-in cone of clus_*), no buffering inside
global placement with setup repair after legalization, and a step that
moves back any cell left over a tile, which moved none in the last run.
Shared tie cells had pulled registers across the die, so their fanout is
repaired as well.

Worst paths before repair, all in the top's own logic:

.. list-table::
   :header-rows: 1

   * - slack
     - stages
     - path
   * - -212 ps
     - 16 to 18
     - u_pileup.multiplier to u_pileup.multiplicand and the pileup table
   * - -136 ps
     - 12
     - u_cfg_port.addr_q to rdata_q (register read mux)
   * - -135 ps
     - 16
     - SRAM rd_out to u_replay.state_q
   * - -131 ps
     - 12
     - u_pileup.job_active to multiplier

.. list-table::
   :header-rows: 1

   * - step
     - WNS (SS)
     - TNS
     - hold
   * - before repair
     - -211.6 ps
     - -71.8 ns
     - 
   * - after repair
     - +61.9 ps
     - 0
     - -19.8 ps (cfg_wdata inputs, no hold repair yet)

Utilization was 42.6% in the west region and 14.4% in the east.
The Vt mix was RVT 77.6%, LVT 15.0%, SLVT 7.4%.
The floorplan check passed, and both supply nets passed the connectivity
check.
Not run: clock tree, hold repair, routing.
