Integrating egc_top
===================

The sector processor holds three egc_top blocks, one for each 120-degree
sector of the endcap.
Each block sits beside its sector's receiver, which drives the cell stream
into the block's west edge.
The cluster words leave the east edge and cross the die to the sector
merger, which gathers the words of the three sectors.
The blocks are identical and share no data signal, only the clocks,
resets and scan controls that you distribute to all three.

Placement on the die
--------------------

The outline is 686.016 x 216.270 um, 3.17:1, measured on the routed top
(`Floorplan, power and budgets`, section `Block outline`).
It holds 14 tiles in two rows of seven.
Place the block with its long edges running east and west, so that its
pins face the units that they connect to.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - edge
     - pins
     - connects to
   * - west
     - clk_core on M4 at mid-height, and rst_core_n, cell_valid,
       cell_data, cell_first and cell_last on M6 along the edge
     - the sector's receiver, placed next to the edge
   * - east
     - clus_valid, clus_data and clus_last on M6, 47 to 161 um from the
       south edge
     - the sector merger, across the die
   * - north
     - clk_cfg, rst_cfg_n and cfg_* on M5 and M7 near the west end (21 to
       65 um from the west edge), and scan_en, scan_in and scan_out on M7
       from 89 to 621 um, each scan pin above the tiles that it serves
     - the processor's register bus and the scan controller
   * - south
     - none
     -

The block uses all metal layers up to M9, and no route of the die can
cross it.
Its supply comes from bump pads placed over it, one pad of each rail every
50 um, each 16 um wide.
The block's M9 straps run under the pads, and the pad grid must line up
with them.
The M9 straps are 1.6 um wide, with their centres at 14.93 + 50 k um (VSS)
and 39.93 + 50 k um (VDD) from the west edge, and the M8 straps at
13.31 + 50 k um (VSS) and 38.31 + 50 k um (VDD) from the south edge
(measured on the placed top).
The block draws about 193 mW at 1.12 GHz and TT (estimate, from
`Floorplan, power and budgets`, section `Power`).
The same section finds that the top's supply mesh, as built, is expected
to exceed its share of the static drop, so these straps may still become
denser before sign-off.

Clocks
------

clk_core runs at 1.12 GHz, 28 times the 40 MHz bunch clock.
The shortest event interval of 560 cycles is thus 20 bunch crossings.
The receiver must be clocked from the same clk_core as the block, because
the cell stream is synchronous to it.
Bring clk_core to the middle of the west edge with the receiver's clock
and the block's pin in phase.
Any skew between them comes out of the cell stream's input budget.

clk_cfg runs at 100 MHz and has no relation to clk_core.
The block synchronizes the register port into clk_core itself.

Cell stream
-----------

The receiver sends an event as a run of beats, two cells a beat, framed by
cell_first on the first beat and cell_last on the last.
An event takes at most 512 cycles, and consecutive events start at least
560 cycles apart.
The layer order, the spacing of 16 cycles between layers and the cell word
are given in `Interface of egc_top`, section `Cell stream`.
An event with no cells is sent as one beat with cell_first and cell_last
set and cell_valid at 00, and it still returns a word.

There is no backpressure.
The block takes a beat in each cycle in which one is driven, and a stream
that breaks a rule is handled as `Interface of egc_top`, section `Errors`,
describes.

At the block's pins the inputs may change from the rising edge of clk_core
on, and must be stable 360 ps after it.
This budget holds the receiver's clock-to-output, the short wire between
the two units and the skew between their clocks.
Drive the inputs from registers placed next to the west edge.

Cluster stream
--------------

Every accepted event returns at least one word, with clus_last set on its
last word.
The words of one event leave in consecutive cycles in seed order, and
events leave in the order in which they arrived.
An event without a seed returns one word with the empty flag set.
There is no backpressure, so the sector merger must take a word in every
cycle in which clus_valid is high.
The last word of an event must leave within 1,120 cycles of the event's
first beat, as `Clusterer specification`, section `Schedule and latency`,
requires.

Inside the block the outputs come from registers near the east edge, and
must be valid within 443 ps of the rising edge of clk_core.
The other 450 ps of the cycle are for the wire across the die and the
sector merger's setup.
If the route needs more time, register it on the way, and add each of
those cycles to the latency at the merger.

The three sectors finish an event at different times, because their
latency depends on their seed count.
The sector merger aligns their words by the sequence field, which counts
events modulo 256 from 0 after a core reset.
Reset the three blocks together, so that their sequence numbers agree.
An event that is discarded because it started too early still returns one
empty and malformed word.
When the block's replay queue is full, such an event returns no word, and
only STATUS bit 5 records it.
The sector merger must not wait for a word that may not come.

Register port
-------------

The port is a four-phase request and acknowledge handshake on clk_cfg at
100 MHz, described in `Interface of egc_top`, section `Register port`.
Hold cfg_we, cfg_addr and cfg_wdata with cfg_req until cfg_ack is high.
An access takes at most 12 clk_cfg cycles to be acknowledged.
The port's inputs and outputs each get 4 ns of the 10 ns period outside
the block.

A register write while an event is in flight marks that event's words
with config_changed.
Write the thresholds and layer tables while the stream is idle, and read
STATUS to find which stream rules were broken.

Resets
------

Each reset input is asynchronous and active low, and must last at least 4
cycles of its own clock, with the clocks running.
At power-up and after each scan session, assert both resets, and hold
rst_core_n low until rst_cfg_n has been low for at least 4 clk_cfg cycles
and then 3 clk_core cycles more.
This clears a request flop that powered up high before the core side can
serve it.
Your reset controller must keep to this sequence, because the block does
not check it.
A core reset alone, in operation, needs no sequence.

The first beat and the first register request that the block takes after
a reset are given in `Interface of egc_top`, section `Resets`.
Words of earlier events can still leave during the first 24 cycles after
rst_core_n is sampled low.
The sector merger must take them, since there is no backpressure, and can
drop them.

Scan
----

The block has 2 x 14 + 8 = 36 scan chains, each with an input and an
output, and one scan_en for all of them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - content
   * - 0 to 27
     - clk_core
     - the 14 tiles, two chains of 2,655 flops each (measured on the
       placed tile)
   * - 28 to 34
     - clk_core
     - the top's registers, 1,292 flops a chain (1,293 in chain 34)
   * - 35
     - clk_cfg
     - the register port's request side, 89 flops

In the shift mode, set scan_en to 1 and run both clocks at 10 ns.
Each port then has 4 ns in and 4 ns out of the 10 ns period.
The longest chain needs 2,655 shift cycles, 26.6 us a load.
The scan ports are only defined after the chains are stitched.
The block needs the reset sequence above before functional use after
shifting.

Hand-off
--------

`make handoff` collects the views of both levels into build/handoff/egc_top
and build/handoff/egc_tile, each with a short README and a MANIFEST that
gives the commit and the sha256 sum of every file.
`make abstract-top` writes the top's LEF and timing views first, and
checks that every clock-to-output arc is faster at FF than at TT, and at
TT than at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - content
   * - GDS
     - the routed block, with the tiles' own layouts placed in it
   * - LEF
     - the outline, the pins, and every used layer blocked over the outline
   * - Liberty
     - one timing view for each corner (SS, TT and FF), each written in a
       session with only that corner's libraries
   * - netlist
     - the gate-level Verilog of the routed block
   * - SPEF
     - the extracted parasitics, one file for each corner
   * - SDC
     - the constraints for each mode, functional and shift

The kit's extraction rules hold one RC model, so the SPEF of each corner is
the same extraction.
The top's SPEF holds its own nets, and the tile's SPEF is read once for
each tile instance (`read_spef -path`).
The kit has no layout of fakeram_256x64, so the eight SRAMs are empty
cells in the GDS, and their layout must be merged where it is held.

The timing views are written from the functional constraints with scan_en
free and without the exceptions on the scan ports, so that they also hold
the scan arcs.
The setup arc of scan_en is longer than the functional period (1,769 ps at
SS), so scan_en must stay at 0 in the functional mode, as the functional
constraints hold it.
The constraint files source the sign-off helper that places port budgets at
the mean clock arrival, which is not part of the set.
