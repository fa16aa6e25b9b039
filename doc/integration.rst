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
Release 1.1 clocks register groups and SRAMs only in the cycles in which
they may take a new value, as `Clusterer specification`, section `Clock
gating`, describes, and its layouts are timed and extracted as sign-off
does.
Its ports, outline and budgets are those of release 1.0.
You integrate egc_top alone; the egc_tile views are handed over so that
you can time the block flat or inspect it, not to place tiles yourself.
Release 1.1's sign-off figures below come from the release run of
``make signoff`` on commit cd96640 (run record make-signoff-4), which ran
every sign-off check on the closed and the recovered tile and top.
Both tiles miss on their mutants check alone, on a mutant that changes no
output, and the tops on their levels check, which follows the tile's
(see `Open items`).
The layout figures come from the release run's own layout stages, and
the power split from the runs that recorded the recovered configurations'
figures on a pre-build of the same layouts (run record power-3).
Release 1.1's candidate of commit 5ff5206 (run record make-signoff-3)
kept the tile's clock tree of release 1.0 and missed hold in the shift
mode; its figures are named as the candidate's.
Each figure names the run or the make target that printed it, and the
derivations behind them are in `Floorplan, power and budgets`.
Release 1.0's figures name its run records (make-signoff-2 for the
release).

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

Sign-off counts the block's power at 1.12 GHz and TT on the workload's
activity as the top's own cells, each tile at the power of the tile's own
sign-off run, and each SRAM at its Liberty power plus the 2.5 mW that the
limits give it.
In release 1.1 the recovered block draws 147.5 mW in the release run's
sign-off, with each tile at the recovered tile's 7.808 mW.
That is within sign-off's goal of 189.1 mW and 31% below release 1.0's
214.9 mW (run record make-signoff-2); the candidate drew 160.3 mW.
The closed block of the release run draws 148.6 mW, with each
tile at the closed tile's 7.875 mW (run record
make-signoff-4).
The recovered block's figure is made up of 18.2 mW for the top's own
cells and the SRAMs' Liberty power, 109.3 mW for the 14 tiles and the
SRAMs' allowance of 20.0 mW (run record power-3).
The block's leakage at TT is 1.33 mW in release 1.1, 1.03 mW of it in the
SRAMs, against 1.49 mW in release 1.0 (the release run's ``make eco-top``,
and run record eco-vt-1).
The SRAM model carries only the power that its Liberty states, so the
SRAMs' share of every power figure is an estimate.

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
     - 0.17%
     - 0.15%
   * - egc_top, mesh from the pads to the tile pins
     - 1.6%
     - 0.38%
     - 0.47%

The figures are those of the release run's sign-off of the closed tile
and the closed top (run record make-signoff-4), with each tile drawing the
closed tile's 7.875 mW.
The release run measured the same on the recovered tile, and 0.381% on
VDD and 0.469% on VSS on the recovered top.
Release 1.0's top dropped 0.69% on VDD and 0.78% on VSS (run record
make-signoff-2).
The two shares use the whole 2%, so nothing is left for the chip.
Your supply network must hold VDD and VSS at the block's bump pads to
their nominal values, and any drop in the bumps, the package or the chip's
own grid comes on top of the block's.
The top's worst point of VSS lies at SRAM 0 in the south-west corner,
and that of VDD in the tile of row 1, column 0.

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
Every event takes a number, accepted or discarded, so three blocks that
see the same framing give the same event the same number whatever their
cell counts.
An event that is discarded because it started too early returns one empty
and malformed word, unless it finds four events waiting in the block's
replay queue (`Interface of egc_top`, section `Replay queue`).
It then returns no word, its number is skipped in that block's stream,
and only STATUS bit 5 and MALFORMED_COUNT record it.
Whether the queue is full depends on the block's own replays, so one
sector can skip a number that another returns.
Pair words by their sequence number, treat a number that one sector skips
as that sector's empty word, and never wait for a word that may not come.
An accepted event always returns its words in every block.
Its replay starts within 559 cycles of its first beat, so malformed and
discarded events ahead of it never change its words.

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
     - 572.8 / 597.8 / 616.2
     - 43.3
     - 9,056
   * - clk_core
     - FF
     - 338.5 / 349.7 / 363.2
     - 24.7
     - 9,056
   * - clk_cfg
     - SS
     - 130.0 / 131.6 / 133.6
     - 3.6
     - 89
   * - clk_cfg
     - FF
     - 70.0 / 71.5 / 74.0
     - 4.0
     - 89

The figures are those of ``make clock-report`` on the release run's
closed top (run record make-signoff-4), and the Vt-recovery ECO keeps
every clock tree.
The candidate's clk_core means were 640.0 ps at SS and 379.6 ps at FF,
and release 1.0's 643.3 ps and 384.8 ps (``make clock-report``).
The clk_cfg tree of release 1.1 also drives clock gates, and its means
are about one and a half times release 1.0's 85.3 ps at SS and 47.5 ps
at FF.
The tiles' clock pins are clocked 233.2 to 244.3 ps ahead of the mean at
SS, which the tile's own mean insertion of 235.6 ps brings back.
Each SRAM is clocked through its own clock gate, and its clock pin
arrives 24.0 to 64.4 ps ahead of the registers' mean at SS and 17.3 to
42.0 ps ahead at FF, on purpose, as in release 1.0.
The block's setup and hold in both modes are met at these arrivals, and
the SRAM paths are estimates, because the SRAM has a typical timing view
only.
The clk_core registers on port paths lie within 21.6 ps of
the mean at SS in the release run's sign-off port skew check, against
44.6 ps allowed, 8.6 ps in the candidate and 20.6 ps in release 1.0, and
the clk_cfg registers on port paths within 1.6 ps.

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
     - the 14 tiles, two chains a tile of 2,657 and 2,658 flops
   * - 28 to 34
     - clk_core
     - the top's registers, 1,294 flops a chain (1,293 in chains 28 and
       31)
   * - 35
     - clk_cfg
     - the register port's request side, 89 flops

In the shift mode, set scan_en to 1 and run both clocks at 10 ns.
Each port then has 4 ns in and 4 ns out of the 10 ns period, scan_en
included.
The shift mode's constraints leave scan_en free, so its paths to every
scan enable and every clock gate's test enable are timed at 10 ns, for
the shift and for the capture cycle that follows it.
The longest chain needs 2,658 shift cycles, 26.6 us a load.
Every clock gate, the SRAMs' among them, passes the clock while scan_en is
1, so every flop shifts.
Every chain shifted intact through the routed netlists of the release
run, before and after the Vt recovery (``make scan-top``, run record
make-signoff-4).
Reset the block as in `Resets` before functional use after shifting.

Hold in the shift mode is met at every corner: the release run's
sign-off reads +9.5 ps at FF and +34.4 ps at SS on the closed and the
recovered top (run record make-signoff-4).
The candidate missed it at FF by 2.452 ps from scan_in[35] to the first
flop of chain 35, because its layout steps gave the scan inputs no hold
check; they now give each scan input the shift mode's hold budget.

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
Both levels' SPEF now come from OpenROAD's extraction with the kit's
rules, as sign-off's do.
The candidate's recovered tile and top SPEF equal those that their
sign-off wrote, line for line apart from the date (run record
make-signoff-3).

The tile's recovered views of release 1.1 (``make eco-tile`` in the
release run, read by ``make view-figures-tile``) give the following, at a
clock slew of 0 ps, an input slew of 0 ps and the smallest load of each
table, over the live, replay and cluster pins.
Release 1.0's are those of its hand-off set, and the candidate's those of
run record make-signoff-3.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - egc_tile view (ps)
     - SS, release 1.0
     - SS, candidate
     - SS, release 1.1
     - FF, release 1.0
     - FF, candidate
     - FF, release 1.1
   * - clock pin insertion, min to max
     - 204.1 to 234.1
     - 234.6 to 269.0
     - 188.0 to 229.1
     - 107.5 to 129.1
     - 128.4 to 148.2
     - 101.0 to 125.0
   * - minimum period
     - 888.2
     - 888.2
     - 888.8
     - 512.1
     - 504.2
     - 503.1
   * - clock to east output, latest
     - 425.8
     - 491.6
     - 450.0
     - 210.1
     - 246.7
     - 224.4
   * - setup of west input, largest
     - -22.2
     - -48.5
     - -2.5
     - -22.9
     - -38.7
     - -17.0
   * - hold of west input, largest
     - 159.1
     - 181.9
     - 138.1
     - 89.8
     - 108.7
     - 84.7

Every arc counts from the tile's clock pin, so the tile's insertion shows
in each of them: the candidate's longer tree lengthened them all, and the
tree built for power shortened them again.

Release 1.0's views came from the router's own extraction, which read
about 10% more capacitance than sign-off's, so they were slightly
optimistic for hold across the tile's ports (run record flat-timing-1).
That no longer holds for release 1.1.
Flat timing of the release run's closed layouts, which reads each tile's
netlist and SPEF rather than its views, keeps +62.0 ps of hold at FF from
tile to tile, +78.6 ps from the top into a tile and +28.9 ps from a tile
into the top (``make flat-timing``, run record make-signoff-4).
Each view is written in a session of its own corner, so the fast view
holds the fast corner's delays alone.
The views were not compared arc by arc with flat timing.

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
  tile (+5.0 ps of setup at SS in the release run's sign-off of the
  recovered tile) show only in the tile's own sign-off and in flat timing
  of the top with every tile's netlist and SPEF (``make flat-timing``).
- The views are written from the functional constraints with scan_en free
  and without the exceptions on the scan ports, so that they also hold the
  scan arcs. The setup arc of scan_en is longer than the functional period
  (1,769 ps at SS in release 1.0's top view, and 1,206 ps in the
  candidate's recovered tile view, not read again for release 1.1 at the slews above), so scan_en must stay at 0 in
  the functional mode, as the functional constraints hold it.
- The constraint files source the sign-off command's script that places port budgets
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

- The tile's mutants check catches 25 of 30 mutants (83.3%) against a bar
  of 85%, which needs 26, in the release run's sign-off of both the
  closed and the recovered tile. Four survivors are those of release
  1.0. The fifth holds a term of the clock enable of the pass-2
  contribution registers at 1, so they load in every cycle as in release
  1.0. ``make pass2-proof`` proves by induction that both registers are
  zero whenever that enable is low, while the value on offer is zero
  too, so no output can change and no test can catch it (run record
  mutants-4). Sign-off's own proof of it ended without an answer. While
  the miss is listed, the tile's release runs can't pass, and the top's
  levels check stays open.
- The sign-off DRC deck ran on sampled windows, 304 of the top's 1,518
  and 36 of the tile's 88 in the release run as in release 1.0, and found
  no violation in the rules that it judges. Markers in rules that stock
  blocks also break were not judged (524,900 in 15 rules on the top and
  22,282 in 12 rules on the tile).
- The SRAM's timing is typical only, its power is only what its Liberty
  states, and its layout is not in the GDS. Its clock now arrives through
  its clock gate, and where the tree's tap search lands it depends on the
  taps within reach, and its paths are estimates.
- The kit's extraction rules hold one RC model, so the SPEF of each corner
  is the same extraction.

Two weaknesses of release 1.0 are closed in release 1.1.
The layout stages now extract as sign-off does, so the gap of about 10%
in wire capacitance between the flow's and sign-off's extraction is gone,
and the cell delays no longer add a delay for gate inputs taken to switch
together, which sign-off does not add (run record rc-fit-1).

The SRAMs' clock gates drive the macros' clock pins.
With ICGx1 gates a sign-off run of a working build's recovered top found
387 ps of slew at SS on their outputs, against a limit of 320 ps.
The release's top has ICGx4 gates, which hold the limit.
Neither the release run's sign-off of the closed top nor that of the
recovered top found a pin over 320 ps at SS (the worst, 215.5 ps, is at a port buffer).

Release 1.2
-----------

Release 1.2 adds MALFORMED_COUNT (0x06) and OVERFLOW_COUNT (0x07), which
the interface describes under Event counters. The top's ports, pins, pin
order and outline are those of release 1.1, and so are the recovered
tiles. The top's views (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and SDC) are built again from the ECO database by ``make
eco-counters-handoff``, into ``build/handoff_counters``, with a MANIFEST
that names the commit. No cell of release 1.1 moves or changes master,
so the views' boundary timing changes only by the new loads and wires of
the patch.
The set of release 1.2 was written by ``make signoff`` on a clean checkout
of commit 5d3df87, whose MANIFEST names that commit and a clean tree (run
record make-signoff-6). The set of the earlier candidate, commit 7ef7000
(run record make-signoff-5), came from an ECO that had taken 188 cells of
release 1.1 one Vt down, and is replaced.

Release 1.3
-----------

Release 1.3 mends the replay queue and numbers every event, as `Cluster
stream` above and the interface's Replay queue section describe, so the
sector merger must pair words by sequence number and take a number that
one sector skips as that sector's empty word.
The shift-mode SDC of both levels now leaves scan_en free, so the
constraint files of the set differ from release 1.2's in that line.
The recovered tile's layout is release 1.1's, byte for byte (the sha256
of its routed DEF starts e597ad3f460e in both).
The top is laid out again from the new RTL with the same ports, pins, pin
order and outline, then recovered and given the event counters' ECO, in
which three cells of the start on the register port's read path are taken
one Vt faster (run record eco-counters-3).
The set comes from ``make signoff`` on a clean checkout of commit
e4f37a7 (run record make-signoff-7), and replaces release 1.2's. Its
MANIFEST names that commit and a dirty tree, because that run recorded
the closed levels' figures into its checkout's ``runs/signoff.csv``.

Release 1.4
-----------

Release 1.4 cuts a replay at 272 cycles, as the interface's Replay queue
section describes, so an accepted event's words never depend on the
malformed and discarded events ahead of it.
The ports, pins, pin order, outline and constraint files are those of
release 1.3, and so are the tiles, whose routed DEFs are release 1.3's
byte for byte.
The top is laid out again from the new RTL, recovered, and given the
event counters' ECO, in which two cells of the start are taken one Vt
faster.
The set comes from ``make signoff`` on a clean checkout of commit
24f9224 (run record make-signoff-8) and replaces release 1.3's. Its
MANIFEST names that commit and a clean tree.
