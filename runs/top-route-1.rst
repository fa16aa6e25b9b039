Top routing: clock tree, route and first sign-off
=================================================

The top was taken from placement through the clock trees, global and
detailed routing to a final database, DEF, netlist, a SPEF for each corner,
a GDS with the tile's own GDS placed in it, and pictures, and the whole
sign-off was run once.
Scripts of the commit that adds this record, with ``make final-top``,
``make gds-top``, ``make image-top`` and ``make congestion-top`` at four
threads, on the tile's third routed layout (its views of 23:18).
Timing in the flow is SS for setup and FF for hold, with 5% derates, 30 ps
setup and 8 ps hold uncertainty, and the tile timed by its Liberty views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - notes
   * - placement
     - +62.0 ps
     - not timed at FF
     - ideal clocks, estimated wires, 196 port buffers
   * - clock trees and repair
     - +23.0 ps
     - +10.0 ps
     - 419 buffers on clk_core, 6 on clk_cfg, 1,445 hold buffers
   * - global route, before repair
     - +19.7 ps
     - +6.6 ps
     - no overflow
   * - global route, repaired
     - +25.1 ps
     - +10.4 ps
     - no overflow, 2,190 more hold buffers
   * - detailed route
     - 
     - 
     - no violation
   * - final, extracted
     - +31.0 ps
     - +9.6 ps
     - TNS 0 at both corners
   * - sign-off
     - +37.9 ps
     - +8.9 ps
     - TT hold +17.8 ps, SS hold +34.0 ps

The die is 679.968 x 216.270 um, the top's own cells take 6,021 um2, and
cells with the tile and SRAM macros fill 85.9% of the core.
Global routing used 7.8% of the tracks of M2 to M7 (M4, the busiest, 16%),
and routing ended with 376,625 um of wire and 396,140 vias.
The Vt mix of the final cells is RVT 80.4%, LVT 13.2% and SLVT 6.5%.

Clocks
------

clk_core enters on the west edge at mid height.
The tree is built of BUFx4 to BUFx24 (RVT), with clock wires priced at
M5's resistance.
Sign-off read a mean latency of 586 ps at SS and 346 ps at FF, 48.8 ps of
skew between the top's registers, 22.3 ps of port skew and 31.3 ps of
clock slew.
The tile pins are clocked 234 to 250 ps before the registers' mean at SS,
which the tile's own tree (234 to 336 ps at SS) makes up.

The SRAMs are taken off clk_core before the tree and hung on it after,
each pair through a BUFx12 beside its pins.
The first taps were picked by arrival alone and hung pairs on spine nets,
whose new 100 um wires slowed every register behind them and moved the
mean by up to 84 ps.
A BUFx4 took 124 ps to drive the pair's 50 fF of clock pins.
The flow now takes only taps within 70 um of the pair, tries the six
whose arrival fits best, and keeps the one that lands nearest 60 ps ahead
of the mean.
In the final layout the SRAMs are clocked 40 to 71 ps ahead at SS and 28
to 46 ps ahead at FF, and one of their 592 inputs took a hold buffer.

Hold repair added 3,634 buffers, nearly all in front of the top's
registers: the merger (350), the registers ahead of the tile chains
(309), the receiver and the replay, and 62 drive output ports.
Repair on the global routes also put 5,488 buffers on nets into and over
the tiles, which the router cures for noise, although sign-off sets no
limit that needs them.

Detailed routing starts only from global routes without overflow, with
setup missed by at most 2% of the period and hold by at most 5 ps.
Given a summary with 12 overflowing edges, and then one with -25 ps of
setup, the route stage stopped before it read the database, as it should.

Placed tile views
-----------------

The clock tree was first built on the tile's placed views, whose clock pin
had 1.6 pF and no insertion delay.
The tree reached 1.4 ns of latency with 2.2 ns slews at the tile pins,
hold repair then put over 10,000 buffers into the channels, and global routing
overflowed on 9,325 tracks.
That run was stopped, and the routed views (5.2 fF at the clock pin)
were taken once they were ready.

Sign-off
--------

The whole run, on the first routed layout (the tile's first views), ended
in SIGNOFF FAIL.
Slack, clocks, sdc, routing, placement, power, equiv, rtl, gatesim, bench,
coverage, mutants and goals passed.

.. code-block:: text

   FAIL  grid   fail pins: 714636 supply pins are on no net of their kind
   FAIL  ir     fail drop/VDD: 7.8679 % (at most 1.6), 55.1 mV at u_cell_map.g_ram[0].u_sram.u_ram
   FAIL  electrical  fail port_buffers: 6 ports meet logic with no buffer or pad between
   FAIL  drc    fail gds/cells: egc_tile is not drawn as in its library
                fail rule/V1.S.3: 377 of 'Min. corner-to-corner spacing between two V1 instances'

The fillers were placed after routing in a session read from the
database, which keeps no connection rules, so none of them was tied.
The route stage now declares the connections again before it ties them.

The drop came from the mesh.
Its M8 and M9 straps of 1.6 um every 50 um a rail carried up to 8 mA
along 20 um of M8 to the SRAMs at the west edge.
The mesh straps are now 2 um wide (the kit's largest) every 6.4 um a rail,
and the M5 to M7 straps stand every 5.4 um.
The bump sources follow the grid, with 16 um pads on a 50 um pitch for
each rail, VSS half a pitch off VDD, and a source point every 2 um along
each M9 strap under a pad.

Every port now gets a buffer in placement.
The reset inputs, which meet only their synchronizers' first flops, lost
theirs in setup repair until the buffers were kept from it.

The tile's GDS was rewritten while the top was streamed, so the tile in
the top's GDS was not its library's, and lvs could not trace.
All 377 V1.S.3 markers lay inside the tiles and belong to the tile's first
layout, which had M1 rails only.
The top's crossings were listed in the configuration as the specification
describes them.

.. list-table::
   :header-rows: 1

   * - item
     - whole run, first layout
     - re-check, final layout
   * - grid: pins
     - 714,636 off their net
     - passed
   * - ir: drop/VDD
     - 7.87%
     - 0.83%
   * - ir: drop/VSS
     - 4.25%
     - 1.38%
   * - electrical: port_buffers
     - 6 ports
     - passed
   * - crossings
     - 3,866 unlisted
     - passed
   * - drc
     - V1.S.3 (377), gds/cells
     - passed
   * - lvs
     - gds/cells, not traced
     - passed
   * - levels
     - the tile's run PARTIAL
     - passed
   * - setup, hold (sign-off)
     - +71.3 ps, +9.9 ps
     - +37.9 ps, +8.9 ps

The re-checks ran with ``--only layout,timing,structure,crossings``,
``--only decks``, ``--only levels,record`` and ``--only power,ir``, the
last two after the tile's own whole run had passed.
The drop above counts each tile at its own run's 11.22 mW, 215.6 mW in
all, and its worst points lie beside the SRAMs at the west edge.
Still failing: structure (two items) and record, which stand on the
pending list.

Not done or not checked
-----------------------

- structure fails: scan_out[28] to scan_out[35] are tied low and 52
  inputs are read by nothing, because the top's own registers are not
  scan flops and its eight chains are not stitched, and because the
  design reads only part of cell_data and cfg_wdata.
- record stays open until the routed top is written to the record.
- drc runs on 300 of the die's 1,496 windows.
- One SPEF serves both corners, because the kit's extraction rules hold
  one RC model.
- No whole sign-off run was repeated on the final layout.
- The flow's own drop estimate (``final.tcl``) runs at SS without the
  tiles' power and is not the sign-off figure.
- No Vt recovery was run, and RVT is at 80.4%.
