Floorplan, power and budgets
============================

egc_top is laid out as two rows of eight hardened egc_tile blocks.
A west region holds the cell map's eight SRAMs and most of the top's logic,
and a narrow east region holds the merger.
Cells enter on the west edge and cluster words leave on the east edge, so
data crosses the block in one direction, along the tile chains.
The tile is closed once and placed 16 times.

Every size, power and drop on this page is an estimate, worked out from the
kit's LEF, Liberty and extraction data with the arithmetic shown, before any
synthesis or layout run.
The first synthesis run replaces the cell counts, and the first full layout
replaces the rest.
Where a figure rests on an assumption, the assumption is stated beside it.

Tile
----

Cell area
~~~~~~~~~

A tile is estimated at 26,000 cells until its first synthesis.
About 4,000 of them are flops (estimate): 1,334 in the two edge stages of
the chain buses (2 x 667 bits), and the rest in pass 1 (fit sums, the axis
queue, the fit pipeline and the four dividers) and pass 2.
That is 15% of the cells.

The average cell area is a weighted mix of RVT cells, with each cell's area
read from the kit's RVT cell LEF (row height 0.27 um).
The mix uses drives of x1 and above, because the flow's default list of
cells not to use removes the fractional drives (xp).

.. list-table::
   :header-rows: 1
   :widths: 22 10 46 22

   * - group
     - share
     - cells averaged
     - mean area (um2)
   * - scan flops
     - 15%
     - SDFHx1
     - 0.365
   * - arithmetic
     - 20%
     - FAx1, XOR2x2, XNOR2x2, MAJx2
     - 0.164
   * - complex gates
     - 15%
     - AO22x1, AOI22x1, AOI21x1, OAI21x1
     - 0.128
   * - simple gates
     - 30%
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 0.087
   * - inverters and buffers
     - 20%
     - INVx1, INVx2, BUFx2, BUFx4
     - 0.069
   * - weighted mean
     - 100%
     -
     - 0.147

A tile's cells then take 26,000 x 0.147 = 3,814 um2 (estimate), and at the
starting utilization of 60% the tile needs 6,357 um2.

Tile outline
~~~~~~~~~~~~

The tile's height is set by the top, where two rows of tiles and a 5 um
channel must fit in about 200 um (see `Top`).
The width follows from the area.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - size
     - derivation
     - value
   * - width
     - 153 x 0.432 um (8 placement sites, 9 M5 tracks)
     - 66.096 um
   * - height
     - 358 rows of 0.27 um
     - 96.66 um
   * - area
     -
     - 6,389 um2
   * - utilization
     - 3,814 / 6,389
     - 59.7% (estimate)

If the first synthesis gives a different cell count, keep the height and
scale the width, so that the rows of the top still line up.

Chain pins
~~~~~~~~~~

Each of the west and east edges carries 667 chain pins: the core reset
(1), the live beat (203), the replay beat (333) and the cluster beat (130).
The west pins are inputs and the east pins are outputs.
Pins on these vertical edges go on the horizontal layers M4 and M6, whose
track pitches in the kit's technology LEF are 0.048 um and
0.064 um.
The bits are split between the layers, 334 on M4 and 333 on M6.

The tile's own supply straps run on M6 as well.
With a VDD and VSS pair of 0.288 um straps every 5.4 um, about 16% of the
M6 tracks at the edge are taken, and 84% remain for pins.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - pin spacing
     - M4, 334 pins
     - M6, 333 pins
   * - every second track (the least)
     - 334 x 0.096 = 32.1 um
     - 333 x 0.128 / 0.84 = 50.7 um
   * - spread over the edge
     - 0.278 um (5.8 tracks)
     - 0.278 um (4.3 tracks)

The pins need at least 51 um of edge, well inside the tile's 96.66 um, so
the height is set by area and not by pins.
The pins are therefore spread evenly along the edge, 2 um clear of each
corner, with the layers alternating from one bit to the next.
That puts a pin on each layer every 2 x 92.66 / 667 = 0.278 um, each on the
free track nearest its place, and leaves free tracks between the pins for
the router to reach the edge registers.
Each output bit on the east edge is placed at the same height and on the
same layer as its input bit on the west edge, so the top joins neighbouring
tiles with a straight wire across the channel.

The south edge carries the clock pin at its middle, scan_en and the two
chains' scan inputs and outputs, on M5.

Top
---

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - region
     - orientation
     - content
   * - row 1 (north)
     - R0
     - tiles of columns 0 to 7, south edges facing down onto the channel
   * - row 0 (south)
     - MX
     - tiles of columns 0 to 7, south edges facing up onto the channel
   * - channel between the rows
     -
     - the clock spine and its buffers, and the tiles' scan wires
   * - channels between columns
     -
     - nine of them, counting the west and east ends of the rows
   * - SRAM set A (banks 0 to 3)
     - MY
     - at the west edge, pins facing east
   * - logic strip
     -
     - 19 um wide, the receiver, cell map control, pileup, seed dispatch,
       replay, register file and synchronizers
   * - SRAM set B (banks 4 to 7)
     - R0
     - east of the strip, pins facing west
   * - east region
     -
     - 15 um wide, the merger and the east pins

Every channel is about 5 um wide.
You can widen one to at most 12 um if the spine, the scan wires or the
chain wires need more room.

Each SRAM set stacks two SRAMs beside row 0 and two beside row 1, with a
2 um gap inside each pair.
A pair is 2 x 42 + 2 = 86 um tall, beside a 96.66 um row of tiles.
The spine channel thus runs on to the west edge between the pairs, where
clk_core enters.
Both sets have their pins (all on one edge of each SRAM, on M4) facing the
logic strip, which is why set A is mirrored.

Block outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - width
     - um
   * - west region (16.72 + 2 + 19 + 2 + 16.72)
     - 56.44
   * - tiles, 8 x 66.096
     - 528.77
   * - channels, 9 x 5
     - 45.00
   * - east region
     - 15.00
   * - edge margins, 2 x 2.4
     - 4.80
   * - total
     - about 650

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - height
     - um
   * - tiles, 2 x 96.66
     - 193.32
   * - spine channel
     - 5.00
   * - edge margins, 2 x 0.84
     - 1.68
   * - total
     - about 200

The outline is about 650 x 200 um, a ratio of 3.25:1 (first estimate).
A spine channel of 12 um would make it 207 um tall.

Fit of the top's cells
~~~~~~~~~~~~~~~~~~~~~~

The top is estimated at 14,000 cells, about 6,000 of them flops: the
register file (about 2,100 bits), the pileup's double buffer (2 x 32 x 26 =
1,664 bits), the merger's word buffers (2 rows x 8 words x 128 = 2,048 bits)
and the pipelines.
With 43% flops and the non-flop part of the tile's mix (0.108 um2), the
mean cell area is 0.218 um2, and the top's cells take 3,053 um2 (estimate).

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 18 16

   * - region
     - content
     - cell area (um2)
     - room (um2)
     - use
   * - east region
     - merger, 2,048 flops and about 1,000 gates
     - 855
     - 15 x 198 = 2,970
     - 29%
   * - logic strip
     - the rest
     - 2,198
     - 19 x 198 = 3,762
     - 58%
   * - SRAMs
     - 8 x 16.72 x 42
     - 5,618
     - two columns of 16.72 x 198
     -

The hold buffers at the SRAM inputs (see `Clocking`) are the largest
unknown in the top's count, because there are 592 SRAM inputs.
Altogether the cells and SRAMs cover 16 x 3,814 + 3,053 + 5,618 = 69,695 um2
of the 130,000 um2 outline, or 54%.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 32 34

   * - level
     - signal layers
     - pins
     - supply
   * - tile
     - M1 to M6
     - chain pins on M4 and M6 (west and east), clock and scan pins on M5
       (south)
     - M1 rails, M5 and M6 straps, supply pins on M6
   * - SRAM
     - M1 to M4, blocked over the whole outline
     - M4, along one edge
     - M4 straps
   * - top
     - M1 to M7, of which only M7 crosses the tiles
     - cell stream on M6 (west), clusters on M4 and M6 (east), register
       port and scan on M5 and M7 (north)
     - M8 and M9 mesh, M7 straps down to the tiles' M6 pins, M5 straps
       over the SRAMs, and rails with M5 and M6 straps in the west and
       east regions

The register port and the scan ports enter on the north edge.
Scan wires reach the tiles' south edges over row 1 on M7 and through the
channels.
The chain buses from the logic strip to column 0 cross SRAM set B on M5
and M6, and drop to M4 in the channel west of column 0.
Along most of the west edge set A blocks M1 to M4, so the cell stream
pins are placed on M6.

Power
-----

Estimate
~~~~~~~~

The energies are read from the kit's TT Liberty (RVT, 0.7 V, 25 C) at
20 ps input slew and 2.9 fF load, using the tables tied to the VDD pin.
The switched capacitance is added to them at 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - event
     - derivation
     - energy
   * - a flop's clock, each cycle
     - SDFHx1 clock pin 0.57 fJ (rise and fall) plus 1.5 fF of clock pin,
       tree wire and tree buffers, 0.73 fJ
     - 1.3 fJ
   * - a flop's output transition
     - half of SDFHx1's 1.0 fJ output pair, plus half of 1.9 fF x 0.7^2
     - 1.0 fJ
   * - a gate's output transition
     - half of a 0.1 to 0.36 fJ output pair (NAND2, AOI21, AO22, FA,
       XOR2), plus half of 1.9 fF x 0.7^2
     - 0.6 fJ

The load of 1.9 fF is two fan-outs of 0.5 fF and 5 um of wire at
0.18 fF/um, the platform's figure for M2 to M5.
The activity factor is 0.15 transitions a cell and cycle, because the
streams are busy in 512 of every 560 cycles and carry wide arithmetic.
No clock gating is assumed except in the register file, whose 2,100 flops
are gated off between writes.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - part
     - derivation
     - power (mW)
   * - tile clock
     - 4,000 x 1.3 fJ x 1.12 GHz
     - 5.8
   * - tile flop outputs
     - 4,000 x 0.15 x 1.0 fJ x 1.12 GHz
     - 0.7
   * - tile logic
     - 22,000 x 0.15 x 0.6 fJ x 1.12 GHz
     - 2.2
   * - one tile
     -
     - 8.7
   * - 16 tiles
     -
     - 139
   * - top cells
     - 3,900 clocked flops, 8,000 gates, as for the tile
     - 7.1
   * - SRAMs
     - 8 x 2.5 mW, since one set is written while the other replays
     - 20
   * - leakage at TT
     - 430,000 cells at the most SLVT allowed (28% SLVT, 37% LVT, 35% RVT)
     - 1.0
   * - block
     -
     - about 170

Every line of this table is an estimate.
The leakage line takes about 7 nW a cell for SLVT, 0.7 nW for LVT and
0.07 nW for RVT, the means over a few cells of each kind in the TT
Liberty.
SLVT gives nearly all of it.

The block's power density is 168 mW / 0.130 mm2 = 1.3 W/mm2, and a tile's is
8.7 mW / 6,389 um2 = 1.4 W/mm2.
The SRAMs reach 2.5 mW / 702 um2 = 3.6 W/mm2 locally.
At 0.7 V the block draws about 240 mA, 12.4 mA of it in each tile.

Static drop
~~~~~~~~~~~

The specification allows a static drop of 2% of the supply, 14 mV at
0.7 V.
The drops add through the hierarchy.
A cell in a tile sees the top's drop at the tile's M6 supply pins plus the
drop in the tile's own grid.
Sign-off checks each level on its own, the tile fed at its M6 pins and the
top fed at its sources.
The two limits must therefore add up to 2%.
The tile gets 0.4% (2.8 mV) and the top 1.6% (11.2 mV).

The tile's grid is short and local.
It has M1 rails every 0.54 um, M5 straps (0.12 um) every 2.7 um and M6
straps (0.288 um) every 5.4 um.
With the top's M7 feeding the M6 straps every 10 um (assumed) and the
resistances of the kit's extraction rules, the worst point of a uniformly
loaded tile is estimated as follows.
A strap that is loaded evenly and fed at both ends drops i r L^2 / 8, with
i the current a micrometre, r the resistance a micrometre and L the span.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - tile path
     - derivation
     - drop (mV)
   * - M1 rails to M5
     - 31 ohm/um, 2.7 um span
     - 0.03
   * - M5 straps to M6
     - 3.8 ohm/um, 5.4 um span
     - 0.07
   * - M6 straps to the top's M7
     - 1.3 ohm/um, 10 um span
     - 0.17
   * - total
     - 0.04% of the supply
     - 0.28

Hot spots at three times the mean density would bring this to about 0.12%.
The tile's 0.4% leaves room to thin its grid if the router needs M5 or M6
tracks.

The top's mesh carries the whole block's 240 mA from bump pads placed
every 50 um for each rail, 52 pads a rail with about 4.6 mA each.
Each pad feeds a 50 x 50 um patch, treated as a disc of radius
R = 28.2 um in a sheet with a uniform load J = 1.84 uA/um2.
A source of radius a at the centre then sees a drop of
J Rs (R^2 ln(R/a) - (R^2 - a^2) / 2) / 2.
The mesh is assumed to have M8 and M9 straps of each rail 1 um wide every
10 um.
M8 and M9 have 0.34 and 0.36 ohm a square in the kit's extraction rules,
so the mesh acts as a sheet of Rs = 3.6 ohm a square.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - source at each pad
     - a (um)
     - drop (mV)
     - of supply
   * - the M9 strap segments under the 16 um pad
     - 4 (a quarter of the length)
     - 3.9
     - 0.55%
   * - one point
     - 0.5
     - 9.3
     - 1.33%

The via stacks, the M7 straps down to the tiles, the top's lower grid and
the SRAMs' higher density add roughly 0.6% more (estimate).
With the sources on the strap segments the top reaches about 1.2% of its
1.6%, and with one point a pad it would reach about 1.9%.
The top's share is large because its drop comes from the spreading around
the bumps, which the bump pitch sets and the whole current flows through,
while the tile's drop stays small whatever the feed.
The sign-off IR check at both levels needs the first full layout, and has
not run.
If it reads more than the top's share, widen the M8 and M9 straps, since
the drop falls in proportion to the mesh's sheet resistance.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - ports
     - clock
     - outside
     - inside
     - source
   * - cell_* (west)
     - clk_core
     - 360 ps input delay
     - 533 ps
     - adjacent receiver
   * - clus_* (east)
     - clk_core
     - 450 ps output delay
     - 443 ps
     - sector merger across the die
   * - cfg_* (north)
     - clk_cfg
     - 4 ns in and out
     - 6 ns
     - register port
   * - every port, shift mode
     - both, 10 ns
     - 4 ns in and out
     - 6 ns
     - tester
   * - tile chain inputs (west)
     - clk_core
     - 536 ps (60%)
     - 357 ps (40%)
     - neighbouring tile
   * - tile chain outputs (east)
     - clk_core
     - 536 ps (60%)
     - 357 ps (40%)
     - neighbouring tile

The inside time is the period (892.86 ps at 1.12 GHz, or 10 ns) less the
outside time, before setup and clock uncertainty.
The block's ports are driven by a BUFx4 and loaded with 5 fF.
The receiver registers the west ports, and the merger must drive the east
ports straight from registers, so that both inside paths stay short.

On a tile, 40% of the period inside on each edge means 60% outside.
That outside share holds the neighbour's clock-to-output, which is the
neighbour's own 40%, and the wire across the channel, which gets the
remaining 20% (179 ps) for a 5 um wire.

A chain hop is two register stages, one at each edge of the tile.
Each path across a tile boundary then starts and ends at a register beside
the pins, and does not depend on what the tile does inside, so a fixed
share of the period can be given to each side.
The path between the two stages gets a whole cycle to cross the 66 um
tile.
Because the hop takes two cycles in every tile, data, the seed tags and
the core reset stay in step along the row, and the latency of
`Clusterer specification`, section `Schedule and latency`, counts each hop
as two.

Threshold voltages
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - rule
   * - flops and clock buffers
     - RVT
   * - synthesis and timing repair
     - RVT and LVT, with SLVT only on paths that miss timing without it
   * - SLVT limit
     - at most 28% of the cells, in the tile and in the top, each
       counted on its own
   * - after closure
     - a Vt-recovery ECO on each closed database swaps cells with slack to
       RVT until RVT makes up at least 35% of the cells, with setup and hold
       still met at every corner
   * - leakage
     - reported at TT before and after the ECO

Because an SLVT cell leaks about 100 times as much as an RVT cell at TT,
every 1% of the block's cells moved from SLVT to RVT saves about 30 uW
(estimate).

Clocking
--------

clk_core enters on the west edge at mid-height, between the SRAM pairs, and
runs east as a spine along the channel between the rows.
Each tile's clock pin is at the middle of its south edge, facing the spine,
and the tile has its own tree behind it.
The top balances the spine's taps to the tile pins, taking each tile's
insertion delay from its timing view.
Because neighbouring tiles are identical, the skew between them comes only
from the spine between their taps, about 71 um apart.
The logic strip, both SRAM sets and the merger take their clock from the
spine's ends.

The SRAMs are clocked about 60 ps earlier than the flops that surround
them.
Their inputs need 50 ps of hold, which the offset mostly covers.
The read path (218 ps from clock to rd_out) gains the same 60 ps, and the
short path from the receiver's registers into the SRAMs can spare the 60 ps
of setup that it loses.
The kit gives the SRAM a single timing view, whose 50 ps of hold stays the
same at FF, while the tree's offset shrinks with its buffers' delay.
Hold at the SRAM inputs is therefore measured at FF and mended with delay
buffers beside the SRAM pins, for which you must leave room in the logic
strip.

clk_cfg enters on the north edge beside the register port.
It clocks only the request side of the port and its synchronizers, which
sit in the logic strip.

Scan
----

Every flop is a scan flop, and no chain mixes clock domains.
The reset synchronizers are plain scan flops followed by a synchronous
reset, because the kit's scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - length (estimate)
   * - 0 to 31
     - clk_core
     - two balanced chains a tile (tile t holds 2t and 2t+1), about 2,000
       flops each, ports on the tile's south edge
   * - 32 to 38
     - clk_core
     - the top's clk_core flops in seven chains of about 840
   * - 39
     - clk_cfg
     - the top's clk_cfg flops, about 100

All 40 scan inputs and outputs and scan_en are on the north edge.
In the shift mode every clock runs at 10 ns with scan_en at 1.
The longest chain sets the shift time, about 2,000 x 10 ns = 20 us a load
(estimate).
