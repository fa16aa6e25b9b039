Top supply drop: VSS against VDD
================================

The routed top of commit d756299 dropped 1.50% on VSS and 0.83% on VDD in
its whole sign-off run (record top-route-2), against the top's share of
1.6%.
The grid is drawn alike for both rails, so the difference had to come from
the way the rails are fed or from a connection that one rail lacks.
This record finds the cause in the placement of the bump pads, moves them,
and measures both rails again on the same routed layout.

Cause
-----

Each rail has a 16 um pad every 50 um in x and y, and VSS is half a pitch
off VDD in both directions.
The source generator centred this array on the die, so that the VSS array
was the VDD array turned by 180 degrees.
On the 686.016 um die this put VDD's first column of pads 30.5 um from the
west edge and VSS's 55.5 um from it.
The west edge carries SRAM set A, the logic strip and SRAM set B, which
draw most of the top's own current, so VSS current from set A ran about
twice as far along M8 as VDD current did.
Widening the die by 6 um for the scan flops moved VSS's first column from
52.5 to 55.5 um, which is why VSS grew from 1.37% to 1.50% between the two
routed tops.

The sign-off's drop map shows it.
In the first 50 um of the die, the worst pin of each 25 um square read
5.2 to 10.5 mV on VSS and 1.1 to 5.8 mV on VDD.
Over the tiles both rails read at most 3.3 mV, each lowest under its own
pads (at column 3, where a VDD column stands, the tiles' pins read 0.9 mV
on VDD and 2.9 to 3.0 mV on VSS).
The mean drop over all pins was 2.24 mV on VSS and 1.01 mV on VDD.

.. code-block:: text

   build/signoff/egc_top/ir/VDD.log  Worstcase IR drop: 5.80e-03 V  Percentage drop: 0.83 %
   build/signoff/egc_top/ir/VSS.log  Worstcase IR drop: 1.05e-02 V  Percentage drop: 1.50 %
   VSS.current.csv  M9 54.63,179.60 to 55.14,180.10  3.797e-03 A  (top end of the pad at x 55.5, y 170.6)

The other candidates were read from the final DEF and the sign-off's
reports, and none differs between the rails by more than a few percent.

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - pads, source points
     - 52, 1,008
     - 52, 1,044
   * - source points off a strap of their rail
     - 0
     - 0
   * - M9 straps, 2 um
     - 106
     - 107
   * - M8 straps, 2 um
     - 33
     - 34
   * - M7 straps, 0.544 um
     - 128
     - 128
   * - M8 to M9 via arrays
     - 3,498
     - 3,638
   * - M7 to M8 via arrays
     - 4,224
     - 4,352
   * - M6 to M7 via arrays (tiles and core)
     - 4,755
     - 4,749
   * - M5 to M6 via arrays
     - 1,196
     - 1,171
   * - M4 to M5 via arrays (SRAM stripes)
     - 9,050
     - 9,050

Every SRAM's VSS pin appears in the drop map, and the solver found every
shape of each net connected (PSM-0040).
The SRAMs' M4 supply stripes alternate VDD and VSS at the same width.

Fix
---

``flow/top/power_sources.py`` now starts the array at the die's west edge
instead of its middle.
VDD's first column of pads stands against the west edge (centre at 8 um),
VSS's 25 um further east, and a VDD row lies on the die's middle
(centres at 8.135 + 50 k um), so that each rail is equally far from the
north and south edges.
``flow/top/pdn.tcl`` is unchanged.
The generator wrote the new [power] sources block of the top's sign-off
configuration from the committed floorplan DEF.

.. code-block:: text

   power_sources: VDD 1333 points on 106 M9 straps, pads from (8.000, 8.135) um
   power_sources: VSS 1008 points on 107 M9 straps, pads from (33.000, 33.135) um

.. list-table::
   :header-rows: 1

   * - rail
     - pad centres in x, before
     - pad centres in y, before
     - pad centres in x, after
     - pad centres in y, after
   * - VDD
     - 30.508 + 50 k (13)
     - 45.635 + 50 k (4)
     - 8 + 50 k (14)
     - 8.135 + 50 k (5)
   * - VSS
     - 55.508 + 50 k (13)
     - 20.635 + 50 k (4)
     - 33 + 50 k (13)
     - 33.135 + 50 k (4)

The array's phase was chosen with the sign-off's own ir scripts of the
whole run, re-run in OpenROAD with other source lists on the same database
and the same instance powers (tiles at their own run's 11.22 mW).
The first row is the whole run itself, and the rows below put the pads'
rows at 8 or 33 um rather than 8.135 or 33.135 um.
A rail at the west edge alone does not settle it, because the pads' rows
and the straps under each pad also count.

.. list-table::
   :header-rows: 1

   * - first pad centres (x, y) in um
     - VDD
     - VSS
   * - centred, VDD (30.5, 45.6), VSS (55.5, 20.6)
     - 0.83%
     - 1.50%
   * - VDD (8, 45.6), VSS (33, 20.6)
     - 0.71%
     - 0.94%
   * - VSS (8, 20.6), VDD (33, 45.6)
     - 0.96%
     - 0.81%
   * - VSS (8, 8), VDD (33, 33)
     - 0.87%
     - 0.69%
   * - VDD (8, 8), VSS (33, 33)
     - 0.68%
     - 0.77%

Result
------

The sign-off's power and ir groups ran on the routed top of d756299 with
the old and the new sources, each from a copy of the top's configuration
whose layout and tile paths point to copies of the same files.
The tile's GDS in the build folder had been rewritten after the tile's own
sign-off run, so that run no longer matched it and the first probe counted
the tiles at 0 mW (58.96 mW in all).
Both probes below therefore give each tile its own run's 11.22 mW with
``power.macro_mw``, and read 216.1 mW in all, as the whole run did.

.. list-table::
   :header-rows: 1

   * - rail
     - before
     - worst places, before
     - after
     - worst places, after
   * - VDD
     - 0.83% (5.80 mV), mean 1.01 mV
     - g_ram[0] SRAM (10.8, 22.0) 5.80 mV, sram_clock_buffer_07
       (22.6, 64.8) 5.43 mV, g_ram[3] SRAM (10.8, 194.6) 4.63 mV
     - 0.68% (4.76 mV), mean 0.55 mV
     - sram_clock_buffer_114 (22.6, 193.3) 4.76 mV, sram_clock_buffer_07
       (22.6, 64.8) 4.65 mV, clkbuf_leaf_257_clk_core (81.8, 90.7) 3.66 mV
   * - VSS
     - 1.50% (10.48 mV), mean 2.24 mV
     - sram_clock_buffer_114 (22.6, 193.1) 10.48 mV, g_ram[2] SRAM
       (10.8, 150.2) 9.33 mV, g_ram[1] SRAM (10.8, 65.6) 9.15 mV
     - 0.76% (5.35 mV), mean 1.00 mV
     - g_ram[0] SRAM (10.8, 21.6) 5.35 mV, g_ram[3] SRAM (10.8, 194.3)
       5.27 mV, sram_clock_buffer_07 (22.6, 64.5) 5.21 mV

Places are in um, and each is the worst pin at least 15 um from a worse
one. The means are over every supply pin of the drop map.
The before figures equal those of the whole run.
The largest current in one segment fell from 3.80 to 1.79 mA on VSS and
from 1.99 to 1.00 mA on VDD.
Both rails now have at least 0.84 points of margin.
The worst places of both rails still lie beside SRAM set A, and VSS stays
the higher of the two because its first column is 25 um further from the
west edge.

.. code-block:: text

   build/signoff/vss_before        pass drop/VDD: 0.82829 % (at most 1.6), 5.8 mV at u_cell_map.g_ram[0].u_sram.u_ram (10.79, 21.984)
                                   pass drop/VSS: 1.4977 % (at most 1.6), 10.5 mV at sram_clock_buffer_114 (22.572, 193.05)
   build/signoff/vss_after_tiles   pass drop/VDD: 0.68 % (at most 1.6), 4.76 mV at sram_clock_buffer_114 (22.572, 193.32)
                                   pass drop/VSS: 0.76443 % (at most 1.6), 5.35 mV at u_cell_map.g_ram[0].u_sram.u_ram (10.79, 21.6)

Not done or not checked
-----------------------

- The top was not rebuilt. The grid is unchanged, and the sources feed
  only the sign-off and the flow's own estimate, so the routed layout of
  d756299 was measured with the new sources. The top will be rebuilt with
  its new register port, and its drop must be read again then.
- VDD's first column of pads now reaches the west edge of the die, and
  its first and last rows end 0.135 um inside the south and north edges.
  The project states no keep-out between a bump pad and the die's edge,
  and none was checked. A keep-out would move VDD's first column east, and
  VSS's with it, and the drop would have to be measured again.
- The flow's own drop estimate in ``final.tcl`` was not re-run.
- The tiles' power was set by hand to their own run's figure, because the
  tile's own sign-off run no longer matches the tile's GDS in the build
  folder.
- Current density is not judged by the sign-off, and was not judged here.
- The pad and strap positions stated for integration describe an older
  grid and do not match this array.
