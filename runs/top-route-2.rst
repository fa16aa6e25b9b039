Top routing with its own scan chains
====================================

The top's 9,134 registers were swapped for scan flops at the floorplan and
stitched into eight chains after a first global placement, and the top was
routed again from the floorplan to GDS.
Scripts of commit 813e8e1, with ``make final-top gds-top image-top`` at
eight threads, on the tile's routed views (scripts of commit f4f09e5).
The whole sign-off ran once on this layout, with ``--record``.

Scan
----

Each register becomes the SDFH flop of its size and Vt under its own name,
with SE on scan_en.
The chains are stitched by clock domain.
The clock of every scan flop is traced back through buffers and clock gates
to its port, the flops of each clock are split west to east into equal
shares, and each share runs up and down strips 6 um wide.

.. code-block:: text

   scan_swap: 9134 flops now scan flops
   scan_stitch: chain 28 on clk_core holds 1292 flops in 4 strips, ends on u_pileup.g_set\[1\]...entry_q\[21\]$_DFF_P_
   scan_stitch: chain 33 on clk_core holds 1292 flops in 100 strips, ends on u_merger.g_row\[0\].entry_q\[0\]\[39\]$_DFF_P_
   scan_stitch: chain 34 on clk_core holds 1293 flops in 2 strips, ends on u_merger.clus_data\[127\]$_DFF_P_
   scan_stitch: chain 35 on clk_cfg holds 89 flops in 2 strips, ends on u_cfg_port.addr_q\[5\]$_DFFE_PP_

The first placement failed (GPL-0303): the new scan_out drivers belonged to
no fence, and no row outside the fences was free.
They now join the west fence, next to the pins above column 0.

With scan_en free in the layout steps, so that the shift paths get hold
repair, placement read -1.1 ns of setup from scan_en to the tiles' scan_en
pins.
The tile's Liberty view asks 1.15 to 1.33 ns of setup at scan_en, more
than the functional period, and the functional mode holds scan_en at 0.
The functional constraints now cut setup from scan_en in that branch only,
which sign-off never takes; the shift mode times the same paths at 10 ns.

``make scan-top`` shifted a pattern through all 36 chains of the routed
netlists, the tiles' 28 and the top's 8, and every chain came out intact
(6 min with Verilator, 37 s with the simulator's own front end).

Layout
------

Counting each register as its scan flop, the top's own cells grew from
4,991 to 5,596 um2, so the floorplan widened the logic strip from 43.2 to
48.384 um and the die to 686.016 x 216.270 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - notes
   * - placement
     - +52.6 ps
     - not timed at FF
     - ideal clocks, 196 port buffers
   * - clock trees and repair
     - +32.0 ps
     - +10.0 ps
     - 519 buffers on clk_core, 6 on clk_cfg, 1,341 hold buffers
   * - global route, repaired
     - +36.3 ps
     - +10.3 ps
     - no overflow, 1,764 more hold buffers
   * - detailed route
     -
     -
     - 0 violations, 27 s
   * - final, extracted
     - +41.2 ps
     - +10.0 ps
     - TNS 0 at both corners
   * - sign-off
     - +50.9 ps
     - +7.1 ps
     - FF hold in the shift mode; +9.8 ps in the functional mode

The SRAMs are clocked 59 to 83 ps ahead of the registers' mean at SS and
35 to 48 ps ahead at FF.
The Vt mix of the top's 44,647 final cells is RVT 77.5%, LVT 15.0% and
SLVT 7.5%.

Sign-off
--------

Every check passed.
The run ended in SIGNOFF FAIL only because the pending row of the missing
record had nothing left under it, and that row has since been removed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2675 s
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/run: nothing fails under the pending row egc_top:record:run: remove the row
   figures: ... setup_slack_ns=0.050871 hold_slack_ns=0.007105 ... power_mw=216.11

.. list-table::
   :header-rows: 1

   * - item
     - first routed top (top-route-1)
     - this run
   * - structure
     - 2 items fail, top chains missing
     - passed
   * - setup at SS
     - +37.9 ps
     - +50.9 ps, u_regfile.u_seed_excl.q[1] to u_seed_dispatch.s1_stored[0]
   * - hold at FF, functional
     - +8.9 ps
     - +9.8 ps, between two merger scan flops (QN to SI)
   * - hold at FF, shift
     - not stitched
     - +7.1 ps, scan_in[35] to u_cfg_port.wdata_q[9]
   * - drop, VDD and VSS
     - 0.83%, 1.37%
     - 0.83%, 1.50% (limit 1.6%)
   * - power at TT, workload run
     - 215.6 mW
     - 216.1 mW

Flat timing
-----------

``make flat-timing`` timed this layout with every tile's routed netlist
and SPEF in place of the tile's views, one corner a session.

.. code-block:: text

   flat: ss setup_wns_ps 5.8     (inside the tiles, the fit's determinant adder)
   flat: ss setup_top_ps 41.2
   flat: ff hold_wns_ps 7.8      (a port path)
   flat: ff hold_tile_ps 12.9
   flat: ff hold_top_ps 10.0

The worst setup path lies inside the tiles, where sign-off's views do not
look; it equals the tile's own flow figure.
Inside a tile, hold was no worse flat than alone.
The port budgets of the flat run count from a tile register's clock
arrival, 13.5 ps earlier than the top's, which moves the port paths by
that much.

Not done or not checked
-----------------------

- drc ran on 304 of the die's 1,518 windows, and 522,524 markers in 15
  rules that stock blocks also break are not judged.
- VSS drop is 1.50% against 1.6%, with little margin.
- One SPEF serves every corner, because the kit's extraction rules hold
  one RC model.
- Setup from scan_en is not timed in the layout steps of the functional
  mode; sign-off's shift mode times it.
- No Vt recovery was run.
