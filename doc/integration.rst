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

egc_top is a hardened block on ASAP7 at 1.12 GHz, and it holds 14
hardened egc_tile blocks.
Release 1.0 is the layouts of commit 51f897e after their Vt-recovery ECO,
signed off at both levels (run record make-signoff-2).
You integrate egc_top alone; the egc_tile views are handed over so that
you can time the block flat or inspect it, not to place tiles yourself.
Figures below name the run or make target that measured them, and the
derivations behind them are in `Floorplan, power and budgets`.

Placement on the die
--------------------

The outline is 686.016 x 216.270 um (3.17:1, 0.1484 mm2), and it is frozen.
Place the block with its long edges running east and west, so that its
pins face the units that they connect to.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - edge
     - pins (measured on the routed top)
     - connects to
   * - west
     - clk_core on M4 at 108.16 um from the south edge (mid-height),
       rst_core_n on M6 at 168.72 um, and cell_valid, cell_data,
       cell_first and cell_last on M6 along the whole edge
     - the sector's receiver, placed next to the edge
   * - east
     - clus_valid, clus_data and clus_last on M6, 25.7 to 176.9 um from the
       south edge
     - the sector merger, across the die
   * - north
     - clk_cfg, rst_cfg_n and cfg_* on M5 and M7, 21.2 to 69.5 um from the
       west edge, and scan_en, scan_in and scan_out on M7 from 94.7 to
       625.6 um, each scan pin above the tiles that it serves
     - the processor's register bus and the scan controller
   * - south
     - none
     -

The block uses every metal layer up to M9, so no route of the die can
cross it.
Signals use M1 to M7, and M8 and M9 carry the supply mesh.

Power
-----

VDD and VSS are pins on M9: 106 VDD and 107 VSS straps, each 2 um wide and
running the full height of the block.
The VDD straps are centred at 6.63 + 6.4 k um from the west edge, and the
VSS straps at 3.43 + 6.4 k um.
Below them, M8 straps of the same width run east and west, VDD at
5.01 + 6.4 k um and VSS at 1.81 + 6.4 k um from the south edge.
Sign-off feeds the block from 16 um bump pads on a 50 um pitch for each
rail, with the VSS pads half a pitch off the VDD pads in both directions
and the first VDD column against the west edge.
The pad centres are at (8 + 50 i, 8.135 + 50 j) um for VDD, with i from 0
to 13 and j from 0 to 4, and at (33 + 50 i, 33.135 + 50 j) um for VSS,
with i from 0 to 12 and j from 0 to 3, counted from the south-west corner.
Your bump grid must land on these straps and take at least this many
pads, because the block's drop was measured with them.

The block draws 214.9 mW at 1.12 GHz and TT on the workload's activity,
of which the tiles take 14 x 11.2 mW (sign-off power check of the
recovered layouts, run record make-signoff-2).
Its leakage at TT is 1.49 mW, 1.03 mW of it in the SRAMs (``make eco-top``,
run record eco-vt-1).
The SRAM model carries only the power that its Liberty states, so the
SRAMs' share of both figures is an estimate.

The specification allows a static drop of 2% of the supply (14 mV at
0.7 V), from the bump pads to any cell.
The block splits it between its levels, and sign-off checks each level
against its share with ideal sources: the tiles at their M6 pins and the
top at the bump pads.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - level
     - share
     - VDD (measured)
     - VSS (measured)
   * - egc_tile, own grid
     - 0.4%
     - 0.14%
     - 0.14%
   * - egc_top, mesh from the pads to the tile pins
     - 1.6%
     - 0.69%
     - 0.78%

The figures are those of the recovered layouts of commit 51f897e, from the
sign-off runs of run record make-signoff-2.
The two shares use the whole 2%, so nothing is left for the chip.
Your supply network must hold VDD and VSS at the block's bump pads to
their nominal values, and any drop in the bumps, the package or the chip's
own grid comes on top of the block's.
The worst points of the top lie beside the SRAMs in the west region.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's own
registers, not from the clock pin (see `Clocks`).
Inputs are driven by a BUFx4 and outputs loaded with 5 fF in the block's
constraints.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 24 24

   * - ports
     - edge
     - clock
     - outside the block
     - inside the block
   * - cell_valid, cell_data, cell_first, cell_last
     - west
     - clk_core
     - 360 ps input delay
     - 533 ps
   * - clus_valid, clus_data, clus_last
     - east
     - clk_core
     - 450 ps output delay
     - 443 ps
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - north
     - clk_cfg
     - 4 ns in and out
     - 6 ns
   * - rst_core_n, rst_cfg_n
     - west, north
     - none
     - asynchronous, at least 4 cycles of their own clock
     - one period of their clock to the first synchronizer stage
   * - every port, shift mode
     - 
     - both, at 10 ns
     - 4 ns in and out
     - 6 ns

The cell stream inputs may change from the rising edge of clk_core on and
must be stable 360 ps after it.
This budget holds the receiver's clock-to-output, the short wire between
the two units and the skew between their clocks.
Drive the inputs from registers placed next to the west edge.
The cluster outputs come from registers near the east edge and are valid
within 443 ps of the edge.
The other 450 ps of the cycle are for the wire across the die and the
sector merger's setup.
If the route needs more time, register it on the way, and add each of
those cycles to the latency at the merger.

Cell stream
~~~~~~~~~~~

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

Cluster stream
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~

The port is a four-phase request and acknowledge handshake on clk_cfg at
100 MHz, described in `Interface of egc_top`, section `Register port`.
Hold cfg_we, cfg_addr and cfg_wdata with cfg_req until cfg_ack is high.
An access takes at most 12 clk_cfg cycles to be acknowledged.
A register write while an event is in flight marks that event's words
with config_changed.
Write the thresholds and layer tables while the stream is idle, and read
STATUS to find which stream rules were broken.

Clocks
------

clk_core runs at 1.12 GHz, 28 times the 40 MHz bunch clock, so the
shortest event interval of 560 cycles is 20 bunch crossings.
The receiver must be clocked from the same clk_core as the block, because
the cell stream is synchronous to it.
clk_cfg runs at 100 MHz and has no relation to clk_core.
The block synchronizes the register port into clk_core itself.

Each clock pin drives a tree inside the block, and the port budgets count
from the mean arrival at the registers behind it.
Balance your clock tree with each pin as a sink of this insertion delay,
so that the receiver's and the merger's registers are clocked in phase
with the block's mean.
Any difference comes out of the port budgets above.
The timing views already hold the insertion delay in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 20 20

   * - clock pin
     - corner
     - insertion to the registers, min / mean / max (ps)
     - skew (ps)
     - registers
   * - clk_core
     - SS
     - 623.9 / 643.3 / 655.9
     - 32.1
     - 9,048
   * - clk_core
     - FF
     - 363.7 / 384.8 / 397.6
     - 33.9
     - 9,048
   * - clk_cfg
     - SS
     - 84.7 / 85.3 / 86.2
     - 1.5
     - 89
   * - clk_cfg
     - FF
     - 46.9 / 47.5 / 48.5
     - 1.6
     - 89

The figures are from ``make clock-report`` on the closed layout of commit
51f897e, a corner a session; the Vt-recovery ECO keeps every clock tree.
The clk_core rows count the top's own registers.
The tiles' registers are clocked within the same range (616 to 650 ps at
SS in flat timing), and the SRAMs 57 to 61 ps ahead of the mean on
purpose.
The registers on port paths are held within 20.6 ps of the mean, in
sign-off's port skew check.

Resets
------

Each reset input is asynchronous and active low, and must last at least 4
cycles of its own clock, with the clocks running.
At power-up and after each scan session, assert both resets.
The block needs no order between them, because the register port's core
side takes no request until it has seen the clk_cfg side out of reset.
The exact rule, and how a request that meets a reset of either side is
handled, are given in `Interface of egc_top`, section `Resets`.
A core reset alone, in operation, needs no sequence.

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
     - the 14 tiles, two chains of 2,655 flops each
   * - 28 to 34
     - clk_core
     - the top's registers, 1,292 flops a chain (1,293 in chain 34)
   * - 35
     - clk_cfg
     - the register port's request side, 89 flops

In the shift mode, set scan_en to 1 and run both clocks at 10 ns.
Each port then has 4 ns in and 4 ns out of the 10 ns period.
The longest chain needs 2,655 shift cycles, 26.6 us a load.
Every chain shifts intact through the routed netlists, before and after
the Vt recovery (``make scan-top``, run record make-signoff-2).
Reset the block as in `Resets` before functional use after shifting.

Timing views
------------

Each level has a timing view for each of three corners of the kit's
libraries.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - corner
     - conditions
     - use
   * - SS
     - 0.63 V, 100 C
     - setup; the block's setup is signed off here
   * - TT
     - 0.70 V, 25 C
     - power and leakage
   * - FF
     - 0.77 V, 0 C
     - hold; the block's hold is signed off here

Each view is written in a session of its own, with only that corner's
cell libraries.
The tile's views come from its routed database and its SPEF, and the
top's from its routed database and SPEF with the tile's view of the same
corner.
``make abstract-top`` writes the top's views and checks that every
clock-to-output arc and minimum period is faster at FF than at TT, and at
TT than at SS.

The views leave out the following, so you must allow for them:

- The kit gives the SRAM (fakeram_256x64) one typical timing view, which
  serves every corner with a 10% derate either way.
  The top's SS and FF views, and every figure of the top at those corners
  that rests on an SRAM path, are therefore estimates.
  The tile holds no SRAM, so its views do not depend on it.
- The kit's extraction rules hold one RC model, so the SPEF of every corner
  is the same extraction, and no corner has its own wire values.
- No crosstalk or noise analysis was run, and on-chip variation is a flat
  5% derate on cells and wires.
- A view holds the block's boundary arcs only. The worst paths inside a
  tile (+9.3 ps of setup at SS in the recovered tile's sign-off) show only
  in the tile's own sign-off and in flat timing of the top with every
  tile's netlist and SPEF (``make flat-timing``).
- The tile's views and the SPEF of both levels come from the place and
  route tool's extraction, which gives about 10% more capacitance than
  sign-off's extraction of the same layout (run record flat-timing-1,
  section `The gap to the tile's sign-off`). Setup read from them is
  pessimistic, and hold across the tile's ports slightly optimistic; flat
  timing keeps +29.7 ps of hold at FF on those paths.
- The views are written from the functional constraints with scan_en free
  and without the exceptions on the scan ports, so that they also hold the
  scan arcs. The setup arc of scan_en is longer than the functional period
  (1,769 ps at SS), so scan_en must stay at 0 in the functional mode, as
  the functional constraints hold it.
- The constraint files source the sign-off helper that places port budgets
  at the mean clock arrival (``/opt/signoff/sdc.tcl``), which is not part
  of the set.

Hand-off set
------------

``make handoff`` collects the views of both levels into
``build/handoff/egc_top`` and ``build/handoff/egc_tile``.
Each folder has a README and a MANIFEST that gives the commit, whether the
tree was clean, and the sha256 sum of every file.
The tile's set is collected only from its routed database, and the top's
only if its slow and fast SPEF are the same extraction and its views pass
the corner-order check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - egc_top.gds
     - the routed block, with the tiles' own GDS placed in it
   * - egc_top.lef
     - outline, pins, and every layer that the block uses blocked over the
       whole outline
   * - egc_top_ss.lib, egc_top_tt.lib, egc_top_ff.lib
     - timing view of each corner
   * - egc_top.v
     - gate-level netlist of the routed block, with egc_tile and
       fakeram_256x64 as cells
   * - egc_top_ss.spef, egc_top_tt.spef, egc_top_ff.spef
     - parasitics of the top's own nets
   * - egc_top.func.sdc, egc_top.shift.sdc
     - the block's constraints of the functional and the shift mode
   * - egc_tile set
     - the same files for the tile, whose SPEF is read once for each tile
       instance (``read_spef -path``)

The kit has no layout of fakeram_256x64, so the eight SRAMs are empty
cells in the GDS, and their layout must be merged where it is held.

``make handoff`` takes every view from the databases after the
Vt-recovery ECO (``make eco-tile`` and ``make eco-top``), which change
only the threshold voltage of cells, so the netlists' connections, the
pins and the wires equal those of the closed layouts.
Check the MANIFEST for the commit of the set that you receive.

Open items
----------

- The sign-off DRC deck ran on sampled windows (304 of the top's 1,518 and
  36 of the tile's 88), and markers in rules that stock blocks also break
  were not judged.
- The SRAM's timing is typical only, its power is only what its Liberty
  states, and its layout is not in the GDS.
- The kit's extraction rules hold one RC model, so the SPEF of each corner
  is the same extraction.
