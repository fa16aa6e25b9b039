Clusterer specification
=======================

egc_top finds pileup-subtracted electron and photon clusters in one endcap
sector of the Level-1 trigger.
An event of up to 1,024 calorimeter cells arrives on the west edge, two
cells a cycle, in layer order.
The top stores the event in one half of a ping-pong cell map, measures the
pileup density of each layer, and picks up to N_TILES seed cells from the
front layers.
The same cells stream at once through two rows of hardened tiles
(egc_tile).
The tile that owns a seed follows its shower layer by layer and refits the
shower axis after each layer (pass 1).
When the map replays the event, the tile sums the energy inside a cylinder
around the final axis, subtracts the pileup, and emits one cluster word
(pass 2).
The words leave on the east edge in seed order.

The ports, registers, word formats and error rules are in
`Interface of egc_top`.
This document gives the algorithm, the units and their pipeline, and the
clocking.
The floorplan, the power estimate, the static IR split and the budgets
are derived in `Floorplan, power and budgets`.

.. contents::
   :local:
   :depth: 1

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - name
     - value
     - meaning
   * - N_TILES
     - 14
     - tiles, in two rows of N_TILES/2; even, 12 to 16 (see Size)
   * - cells per event
     - 1,024
     - stored in 256 rows of four banks
   * - layers
     - 32
     - layer numbers 0 to 31
   * - event interval
     - 560
     - clk_core cycles, at least, between cell_first beats
   * - replay gap
     - 32
     - cycles, at least, from the end of one replay to the start of the next
   * - replay delay
     - 48
     - cycles from an event's close to the earliest start of its replay
   * - replay length
     - 272
     - cycles, at most, from the start of a replay to its end beat's cycle

Size
----

The tile count is set from the first synthesis of each level, so that the
whole block comes nearest the planned 430,000 placed cells.
Both counts below are every cell of the synthesized netlist (logic,
flops, clock gates, inverters and ties; no SRAM), from the first synthesis
of the complete RTL of each level with the tile as a black box at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - cells at first synthesis
     - planned
   * - egc_tile
     - 29,744
     - about 26,000
   * - egc_top, own logic
     - 30,734
     - about 14,000

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - N_TILES
     - block cells
     - from 430,000
   * - 12
     - 387,662
     - -42,338
   * - 14
     - 447,150
     - +17,150
   * - 16
     - 506,638
     - +76,638

N_TILES is therefore 14, in two rows of seven, and an event has at most 14
clusters, above the lowest accepted 12.
The top is over its plan mostly because every flop of the kit's scan
library drives only an inverted output, so each register bit brings an
inverter, and because its register file, pileup tables and merger buffers
hold about 5,600 bits.
After placement the block holds 478,336 cells (14 tiles of 31,718 and the
top's 34,284), 11% over the plan.

Number formats
--------------

Energies are unsigned integers with an LSB of 1/16 GeV.
Positions in a layer's plane (x, y) are signed integers with an LSB of
0.25 mm.
z is unsigned with an LSB of 1 mm.
Projective coordinates (xz = x/z, yz = y/z) are signed with an LSB of
2^-13, as in the cell word.
Slopes (dxdz, dydz) are signed 18-bit with an LSB of 2^-17.
Intercepts (x0, y0) at z = 0 are signed 16-bit positions.

``floor`` is rounding toward minus infinity (an arithmetic right shift), and
``trunc`` is rounding toward zero.
Every sum is exact: the widths below are chosen so that nothing can
overflow.

Cluster algorithm
-----------------

This section defines the result bit for bit. The reference model
(``model/egc_model.py``) implements exactly this section.

Position of a cell
~~~~~~~~~~~~~~~~~~

For a cell of layer L, with z_L = LAYER_Z[L]::

   x = floor(xz * z_L / 2^11)        16-bit signed
   y = floor(yz * z_L / 2^11)

Because |xz| < 2^13 and z_L < 2^13, x fits in 16 bits.

Cells of the event
~~~~~~~~~~~~~~~~~~

The cells of an event are numbered i = 0, 1, ... in stream order: by beat,
and lane 0 before lane 1.
Only the first 1,024 are kept.
A layer run is a maximal run of consecutive cells with the same layer
number; in a well-formed event each layer number forms one run.
Layer runs are numbered n = 0, 1, ... in arrival order (the layer ordinal),
so that n counts the layers present in the event and not the layer number.
Masked cells count for cell numbers and layer runs, and take part in
nothing else.

Seeds
~~~~~

A cell is a seed candidate when it is not masked, its layer is below
SEED_LAYERS and its energy is above SEED_THRESH.
Candidates are taken in stream order.
A candidate is excluded when, for some seed j already accepted in the
event, ``|xz - xz_j| <= SEED_EXCL`` and ``|yz - yz_j| <= SEED_EXCL``.
The first N_TILES candidates that are not excluded become seeds 0 to
N_TILES - 1, in order.
A candidate that is not excluded by those seeds after all N_TILES are taken
sets the event's seed_overflow flag and is otherwise ignored.
Seed k is owned by the tile in row ``k mod 2``, column ``k div 2``.

Pass 1: following the shower
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the seed be in layer run s.
The axis is four numbers (x0, dxdz, y0, dydz), with the position of the
axis at z::

   xc(z) = x0 + floor(dxdz * z / 2^15)
   yc(z) = y0 + floor(dydz * z / 2^15)

The seed line is x0 = y0 = 0, dxdz = 16 xz_seed, dydz = 16 yz_seed, which
passes exactly through the seed cell's own x and y.

A(m) denotes the axis after layer run m, for m >= s.
A(s) is the seed line, and the seed cell is the linked cell of run s.
Cells of run s other than the seed are ignored by the tile.

For each later run n > s, the window axis is A(max(n - 3, s)).
A cell of run n is a link candidate when it is not masked, its energy is
above LINK_THRESH, and with W = LINK_WINDOW[L] and z = LAYER_Z[L] of its
layer L::

   |x - xc(z)| <= W   and   |y - yc(z)| <= W

The linked cell of run n is the candidate with the highest energy, the
earliest in stream order winning a tie.
A run may have no linked cell.

The fit sums are taken over the linked cells of runs s to n, with E the
energy, z the layer's z, and x, y the cell's position::

   S   = sum E             21 bits
   Sz  = sum E z           34 bits
   Szz = sum E z^2         47 bits
   Sx  = sum E x           37 bits signed
   Sxz = sum E x z         50 bits signed
   Sy, Syz                 as Sx, Sxz

A well-formed event has at most 32 runs, so at most 32 linked cells, and
these widths hold them exactly.
In a malformed event the sums wrap at these widths.

After run n, the tile computes::

   D   = S Szz - Sz^2                       (never negative)
   Nbx = S Sxz - Sz Sx
   Nax = Szz Sx - Sz Sxz
   Nby, Nay                                 likewise with y

and, if run n has a linked cell and D > 0::

   dxdz = trunc(Nbx * 2^15 / D)
   x0   = trunc(Nax / D)
   dydz = trunc(Nby * 2^15 / D)
   y0   = trunc(Nay / D)

If any of the four lies outside its signed range (dxdz and dydz in
[-2^17, 2^17 - 1], x0 and y0 in [-2^15, 2^15 - 1]), all four keep the
values of A(n - 1) and the cluster's fit_held flag is set.
Otherwise A(n) is the new axis and the cluster's fitted flag is set.
If run n has no linked cell, or D = 0, A(n) = A(n - 1).
D is 0 exactly while every linked cell lies at one z.

The final axis is A of the event's last run.

Pileup density
~~~~~~~~~~~~~~

For each layer number L, P_L is the sum of the energies of the event's
cells of layer L that are not masked and whose energy is below
PILEUP_THRESH (26 bits).
Then::

   density_L = floor(P_L * INV_AREA[L] / 2^16)         26 bits
   pileup_L  = floor(density_L * CYL_AREA[L] / 2^16)   26 bits

Pass 2: energy in the cylinder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the final axis, and for each layer L with R = 4 CYL_RADIUS[L] (a
radius in position units, at most 1,020) and z = LAYER_Z[L], a cell of the
event that is not masked is inside the cylinder when::

   dx = x - xc(z),  dy = y - yc(z)
   |dx| <= 1023 and |dy| <= 1023 and dx^2 + dy^2 <= R^2

A cell on the radius is inside.
Offsets beyond 1,023 are never clipped into range, so a far cell can't
appear inside.
Let E_L be the summed energy of the inside cells of layer L, taken per
layer run (a malformed event can have two runs of one layer; each is a
layer of its own here, with the same pileup_L).
Its contribution is ``C = max(0, E_L - pileup_L)``.
The cluster energy is the sum of C over the runs (26 bits), and depth is
the number of runs with C > 0.
Runs with no inside cell contribute 0.

Cluster word
~~~~~~~~~~~~

The word of seed k carries the energy, the final axis (x0, y0, dxdz, dydz),
depth, k, the event's sequence number, and the flags of
`Interface of egc_top`, section `Cluster stream`.
An event with no seed gives one word with only sequence and flags.
Words of one event leave in order of k.

Architecture
------------

The data path runs west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - module
     - function
   * - synchronizers
     - egc_sync
     - reset synchronizers and the register port's level crossings
   * - receiver
     - egc_receiver
     - registers the west ports, applies the stream rules, numbers the
       cells, converts xz and yz to x and y (four multipliers) and attaches
       each lane's z and link window
   * - cell map
     - egc_cell_map, egc_sram_256x64
     - eight 256x64 SRAMs, two sets of four banks
   * - pileup
     - egc_pileup
     - per-layer pileup sums and the two truncated products, double
       buffered
   * - seed dispatch
     - egc_seed_dispatch
     - seed choice and exclusion, tags on each row's live stream
   * - replay
     - egc_replay
     - reads a set back, four cells a cycle, converts positions (eight
       multipliers) and attaches each slot's z, squared radius and pileup
   * - register file
     - egc_regfile, egc_cfg_port
     - the register port's two sides and the registers
   * - merger
     - egc_merger
     - takes the two rows' words in seed order and drives the east ports
   * - tile
     - egc_tile
     - pass 1 and pass 2 of one seed, and the three chained streams

Event flow
~~~~~~~~~~

The receiver opens an event on cell_first and closes it on cell_last, on a
new cell_first, or 512 cycles after cell_first.
Accepted events alternate between cell map set A (banks 0 to 3) and set B
(banks 4 to 7).
Cell i is written to row i div 4 of bank i mod 4 of the set.
The stored word holds energy, layer, xz, yz, masked and a layer-end bit,
which is set when cell i is the last of its layer run.
The receiver delays each cell by one beat before it writes it, so that it
knows the layer-end bit from the next cell.
The event's cell count is kept with the set, and the replay masks every
cell at or beyond it, so a row that was half written never replays stale
data.

The live stream leaves the receiver for both tile rows at once.
The seed dispatch adds the seed tags, which differ between the rows.

A replay starts at the later of the event's close plus 48 cycles and the
previous replay's end plus 32 cycles.
Both are counted where the live and replay streams leave the top for the
rows, so the first replay beat trails the event's last live beat by at
least 48 cycles at every column.
A tile's last fit needs at most 44 cycles, so the final axis is always
ready before the replay reaches it.
Replays never overlap, and the gap of 32 lets every tile's word of the
previous event leave before the next event's words are packed.
The replay reads row r of all four banks of the set in one cycle.
A row whose present cells span more than two layer runs is sent as two
beats, cells 0 and 1 first, then cells 2 and 3, so every beat carries at
most two runs (slots).
The replay then sends one end beat without cells, which carries the
event's sequence number and flags, and which every tile takes as the end of
pass 2.
An event that had no cells replays as the end beat alone.
A replay is cut at 272 cycles, the most that an event in layer order needs
(256 rows, 15 split rows and the end beat).
A counter from the start ends the row reads in cycle 271 and issues the end
beat in cycle 272, so a row read in cycle 271 that is split loses its second
beat to the end beat.
Only an event that breaks the layer order is cut, and its words are
malformed.
The cut keeps every accepted event's replay start within 559 cycles of its
first beat, however many malformed and discarded events come before it
(`Interface of egc_top`, section `Replay queue`).
A discarded event keeps its place in the replay order but sends no beat
to the rows, only its token, 16 cycles after the time its end beat would
have left.
Its end beat would otherwise reach a tile that already holds the next
event's final axis, and move that axis into pass 2 for the wrong event.

Tile chain
~~~~~~~~~~

Each row is a chain of N_TILES/2 tiles.
A tile passes its west inputs to its east outputs through exactly two
register stages, one at each edge, so a hop is two cycles.
The core reset rides the chain the same way, so every tile leaves reset
in step with its data, and the merger takes its reset from the last
column.

Chain buses (all LSB first; widths set in ``rtl/pkg/egc_pkg.sv``):

Live beat, 203 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - meaning
   * - 0
     - first
     - first beat of the event
   * - 1
     - last
     - last beat of the event; ends its last layer run
   * - 3:2
     - valid
     - lane valids
   * - 4
     - seed_valid
     - a seed tag is on this beat
   * - 5
     - seed_lane
     - lane of the seed cell
   * - 8:6
     - seed_column
     - column that owns the seed; each tile takes a tag that arrives with
       0 and forwards others decremented by one
   * - 12:9
     - seed_index
     - k
   * - 26:13
     - seed_xz
     - xz of the seed cell
   * - 40:27
     - seed_yz
     - yz of the seed cell
   * - 56:41
     - link_thresh
     - LINK_THRESH, sampled on this beat
   * - 57 + 73 j ...
     - lane j (j = 0, 1)
     - energy 16, x 16, y 16, z 13, window 10, new_run 1, masked 1,
       in that order from the LSB

new_run is set on the first cell of a layer run.

Replay beat, 333 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - meaning
   * - 0
     - first
     - first beat of an event's replay (the end beat for an event with no
       rows)
   * - 1
     - last
     - the end beat; carries no cells
   * - 5:2
     - valid
     - cell valids; a masked cell is not valid
   * - 9:6
     - slot
     - slot of each cell, 0 or 1
   * - 10 + 48 c ...
     - cell c (c = 0 to 3)
     - energy 16, x 16, y 16
   * - 202 + 60 s ...
     - slot s (s = 0, 1)
     - close 1, z 13, r2 20, pileup 26; close is set when the slot's layer
       run ends in this beat
   * - 329:322
     - sequence
     - on the end beat
   * - 330
     - malformed
     - on the end beat
   * - 331
     - config_changed
     - on the end beat
   * - 332
     - seed_overflow
     - on the end beat

r2 is (4 CYL_RADIUS[L])^2.

Cluster beat, 130 bits: valid (bit 0) for a word, token (bit 1) for the end
token of an event, and the 128-bit word in bits 129:2.
A token carries the event's sequence and flags in the word's positions,
and zeros elsewhere.

The top sends a token into each row 16 cycles after the replay's end beat.
Tile c forwards the words of columns below c, and when the token arrives
it puts its own word for that event (if it has one) in the token's cycle
and sends the token one cycle later.
A tile's word is ready at most 12 cycles after the end beat reaches it, so
the token never waits.

The merger keeps the words of each row until both tokens of the event have
arrived, then sends them alternately, row 0 first, which is seed order.
It sets clus_last on the last word, or sends the empty word when both rows
had none.

Tile
----

Pass 1 holds the state of one seed: the seed index, the fit sums, a queue
of three axes that advances at each new layer run, and the flags.
It takes a seed tag with seed_column 0 and starts at that beat.
For every later run it computes each lane's window centre from that lane's
z, compares, and keeps the best candidate of the run.
When the run ends (a cell with new_run, or the last beat), the linked cell
enters the fit.

The refit must be ready before the run three runs later begins, which is
32 cycles at the minimum spacing of 16 cycles.
Cycle 0 below is the live beat that ends run n, whose last cell may be in
lane 0 of that beat.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycles
     - step
   * - 0
     - run tracking; the window axis of the new run is multiplied by its z
       once for the run
   * - 1
     - window centre and square window test
   * - 2
     - best cell, run end, one-run queue
   * - 3 to 8
     - products of the linked cell into the sums, one multiply-add a cycle
   * - 5 to 19
     - twelve passes of one 50 x 34 multiplier: D ready at 8, Nbx at 10,
       Nax at 13, Nby at 15, Nay at 18
   * - 11 to 28
     - four dividers, two quotient bits a cycle, each loaded the cycle after
       its numerator
   * - 29
     - axis written, and readable from cycle 30

The first cell of run n + 3 arrives no earlier than cycle 32, which leaves
two cycles of margin.
The schedule accepts a new run every 12 cycles without overwriting a
register that an earlier run still needs.
The pass-1 result of an event is handed to pass 2 exactly 43 cycles after
the event's last live beat, which covers a last run that waits 12 cycles
behind the one before it.

Two fits meet at the divider only when the event's last run ends early.
That fit waits at most 12 cycles, and only the replay depends on it, which
starts 48 cycles after the close.

At the end of pass 1 the final axis and flags are copied to a hold
register, and pass 2 loads them when the event's first replay beat arrives.
Pass 1 of the next event can then start at once.

Pass 2 computes, for each beat, the axis centre at both slots' z (four
multipliers), for each cell the offsets, their range check, their squares
(eight squarers) and the compare with r2, and sums the inside energy of the
open run.
At a slot's close it subtracts that slot's pileup, clamps at zero, and adds
to the cluster energy and depth.
Two runs can close in one beat, and no more, since the replay splits every
row that spans more than two runs.
After the end beat it packs the word and waits for the token.

Schedule and latency
--------------------

Cycles are counted from the first beat of a full event at the west pins,
with seven columns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - point
     - cycle
   * - last beat at the west pins
     - 511
   * - last beat at the last column (receiver 6, route 2, six hops of 2)
     - 531
   * - replay starts (close plus 48), at the latest
     - 559
   * - final axis ready in the last column (43 after its last beat)
     - 574
   * - last replay beat at the last column, with 15 split rows or a cut
       replay
     - about 850
   * - last word at the east pins, measured in the bench's workload run
     - 872
   * - requirement
     - 1,120

A set is busy from cycle 0 to about 832 and is next written at 1,120,
because no accepted event's replay starts after cycle 559 or lasts more
than 272 cycles.
Pass 1 of one event ends in column c by 562 + 2c, before the next event
reaches that column at 568 + 2c.
A short event that follows a full one waits for that replay to end and the
gap of 32.

Clocks, resets and scan
-----------------------

clk_core clocks everything but the register port's request side.
clk_cfg clocks the request registers of the register port and its
synchronizers.

Each reset input passes a two-stage egc_sync of plain scan flops, then acts
synchronously, because ASAP7's scan flops have no asynchronous reset.
The clocks run during reset.

Every flop is a scan flop. Every clock gate is the kit's integrated clock
gate (ICGx1, which the layout sizes up to ICGx4 in front of each SRAM),
with scan_en on its test enable, either instantiated through
egc_clock_gate or inferred by synthesis from a register's enable.
Chains never mix clock domains. Each tile has two balanced chains on its
south edge.
In the shift mode every clock runs at 10 ns and scan_en is 1 while the
chains shift.
Its constraints leave scan_en free, so that its paths to the scan enables
and test enables are timed at the shift period against its 4 ns input
budget.
A reset is needed before functional use after shifting.

Clock gating
~~~~~~~~~~~~

A register group is clocked only in the cycles in which it may take a new
value, because a flop's clock pin draws nearly all of its power whether its
data moves or not.
The groups below carry an enable in the RTL.
Synthesis gives every enable of 4 bits or more a clock gate, with at most
32 flops behind one gate, except for registers that already sit behind an
instantiated gate.
A gate's clock arrives early, so every enable comes from registers through
a few gates, never from a port.
The columns give the register group and the condition under which it is
clocked.

Tile, instantiated gates:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - group
     - enable
   * - divider data and operands
     - ``load | busy``, and ``prime``
   * - axis queue slots, current axis
     - ``slot_load[i]``, ``seed | write``
   * - determinant operands, products, totals, divisor
     - ``|step[13:2]``, ``first_active``, ``second_active``, ``step[5]``
   * - fit sums' operands, each sum
     - ``starting | (|step[4:0])``, ``load[i]``
   * - pass-2 pending and active axis, slopes
     - ``final_valid``, ``first``, ``slope_load``

Tile, inferred gates:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - group
     - enable
   * - east live register (``live_east_n``)
     - reset, or a marker bit (first, last, a cell valid, the seed tag) in
       ``live`` or ``live_east``
   * - east replay register (``replay_east_n``)
     - reset, or a marker bit (first, last, a cell valid, a slot's close)
       in ``replay`` or ``replay_east``
   * - east cluster register (``clus_east_n``)
     - reset, a valid or token bit of ``clus_next``, or one in the cycle
       before
   * - pass-1 window, lane fields and centre (stage 1)
     - the seed is followed (``tracked[1]``)
   * - pass-1 window, cell fields (stage 2)
     - a candidate or the seed cell in stage 1
   * - pass-1 link, best cell fields
     - a candidate or the seed cell
   * - pass-1 event-end delay line, final axis
     - an event end or a pulse in the line, and ``emit | final_valid``
   * - pass-2 slot radius (``r2_s``), axis shifts
     - a beat with a valid cell, piped with it
   * - pass-2 slot pileup (``pileup_s``), run excess
     - that slot's close, piped with it
   * - pass-2 cell stages 1 and 2, stages 3 and 4
     - the cell's valid, then its near flag
   * - pass-2 slot sums (stage 5), open run
     - reset, an inside cell in this or the last beat, and a first, close
       or inside cell
   * - pass-2 contributions (stage 7), cluster energy and depth
     - reset, a close in this or the last cycle, and the first beat or a
       close
   * - output stage, token fields
     - an insertion

The west-edge registers of the three streams load in every cycle, because
their enable would come from the west ports, which arrive 60% of the
period late.

Top, instantiated gates: the merger's row entries (``shift[row]``), the
pileup table (one write a word), the register file (``rst | load``), the
seed dispatch's store (``store_write[j]``), and each SRAM
(egc_sram_256x64, ``enable``, so that an SRAM is clocked only in a cycle
with an access; its read data is used only in the cycle after one).

Top, inferred gates:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - group
     - enable
   * - row entry registers of the replay stream and the end token
     - reset, a replay beat, or one held in the entry register
   * - row entry registers of the live stream
     - reset, a live beat, or one held in the entry register
   * - replay beat (``u_replay.replay``), beat lookups (energy, positions,
       z, radius, pileup)
     - reset, a row or beat in flight
   * - replay row cells, replay queue entries
     - a read, and a start, push, write or count in that entry
   * - receiver live word and lookup stage
     - reset, or a beat in flight
   * - seed dispatch positions, close records
     - a kept seed-layer cell in that lane, and an event end
   * - merger output word
     - a send or a valid word held
   * - pileup multiplier, accumulator, waiting request
     - a job start or a running job, and a request that changes the
       waiting state
   * - register port read data
     - an access, or held data to clear after the request falls

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The request, address, write flag and data are registered in clk_cfg.
The request level is synchronized into clk_core, the access is made there,
and the acknowledge level is synchronized back.
The address and data are held stable from the request's rise until the
acknowledge is seen, so the core side samples them as qualified data.
The read data is held in clk_core until the request falls, and sampled by
clk_cfg when the synchronized acknowledge rises.

The core side takes a request only once it is armed.
Another egc_sync brings the rst_cfg_n pin itself into clk_core, and the
armed flop is cleared while that synchronized level is low and set once it
is high and the synchronized request is low.
The pin is used rather than the clk_cfg side's own reset synchronizer,
whose flops hold random values until clk_cfg has run two edges.
From the third clk_core edge after power-up the core side is therefore
disarmed for as long as rst_cfg_n is held, so a request flop that comes up
high, at power-up or after scan, is cleared before it can be served,
whichever reset is released first.

The core reset does not clear armed.
A request raised during a core reset stays high through it, and a core side
disarmed by that reset would wait for the request to fall, which never
happens without an acknowledge.
The request is instead served once after the core reset ends.
The core reset still clears the acknowledge and the held read data only
while the synchronized request is low.

Verification
------------

The reference model (``model/egc_model.py``) takes a test's stimulus and
returns the words that the block must send.
``tests/gen_cases.py`` writes each test's stimulus and expected words into
``tests/cases/`` with the model; both files are generated, and say so in
their first line.
The self-checking testbench (``tb/egc_tb.sv``) drives the stimulus into
egc_top, compares every word with the expected one, and applies the rule of
`Interface of egc_top`, section `Cluster stream`, on which fields a
malformed or config_changed word must match.

Case files
~~~~~~~~~~

A stimulus file ``NAME.stim`` has one record a line, run in order.
Fields are separated by one space, numbers are hexadecimal without a
prefix, and a line that starts with ``#`` is a comment.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - record
     - action
   * - ``B valid first last data``
     - drive one beat in the next clk_core cycle; valid is 0 to 3, data is
       32 hex digits (lane 1 first)
   * - ``I n``
     - drive n idle cycles (all cell inputs 0)
   * - ``W addr data``
     - a register write through the port; the cell inputs stay idle until
       cfg_ack has fallen
   * - ``R addr data``
     - a register read, whose data must equal the given value
   * - ``WB addr data``
     - start a register write and go on with the next records at once, in
       the same cycle; the write's handshake runs beside them
   * - ``D n``
     - wait until every expected word so far has arrived, then n idle
       cycles; fails after 4,000 cycles
   * - ``RA addr a b``
     - a register read, whose data must equal a or b (a write that met a
       reset)
   * - ``X core n`` or ``X cfg n``
     - hold rst_core_n or rst_cfg_n low for n cycles of its own clock,
       from the next edge, with the other records paused; the beat after
       it comes in the first cycle that the reset allows
   * - ``T name``
     - a test step's name, printed as the bench reaches it
   * - ``WT addr data lag``
     - release 1.2 only: a counter write that is made exactly lag
       clk_core cycles (1 to 8) after the edge that takes the next record's
       beat; the bench holds that beat for 4 to 40 idle cycles so that the
       write lands there, and fails if the write's edge is not the one
       that the clocks predict

An expected file ``NAME.exp`` has one line a word, in order:
``word last``, with the word as 32 hex digits and last as 0 or 1.
A line ``X`` stands where a core reset falls: the expected words before it
that have not arrived 24 cycles after the reset is asserted are dropped,
and a word that arrives later must be one of the words after it.
A test places a ``WB`` write at least 100 cycles away from an event's
first beat and from the end of any replay, so that the model and the block
agree on which events it meets.

The testbench also checks, in every run, that clus_last comes only with
clus_valid, that no word arrives when none is expected, and that every
expected word has arrived at the end.

Test plan
---------

Each run of the bench is one plusarg set, kept under 40 seconds for all
runs together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - workload
     - eight full events back to back, 1,024 cells and N_TILES seeds each;
       prints ``FIGURE latency_cycles``, ``FIGURE cycles_per_event``,
       ``FIGURE cells_per_event`` and ``FIGURE clusters_per_event``
   * - findings
     - a named step for each review finding from F1 to F7 (see the design
       review), and the back-to-back replays of a short event after a full
       one; F8 and F10 are in the reset runs and F9 in the malformed run
   * - fits
     - one-layer and equal-z fits, a fit out of range, the cylinder's edge
       and a far cell on an axis line, an event with no seed, seed
       overflow, empty events, tiny events after full ones, two single-cell
       runs in the last replay row, seed exclusion windows that reach past
       the ends of the projective range
   * - malformed
     - missing cell_last, cell_first inside an event, beats outside an
       event, lane 1 without lane 0, beats past 511 cycles, more than 1,024
       cells, layer order and spacing faults, an early event
   * - replay_queue
     - an accepted event behind four discarded events, sequence numbers of
       two blocks that see the same framing with different cell counts, a
       discarded event that asks one cycle before, at and after the replay
       start of the event ahead, and more discarded events than the queue
       holds
   * - late_replay
     - replays cut at 272 cycles ahead of accepted and discarded events:
       an event whose layers alternate between the lanes followed by four
       discarded events and two accepted ones, then by a full event in the
       same cell map set, and with a discarded event in every cycle from
       512 to 559; a replay of 273 cycles cut in a split row and at a whole
       row and one of 272 cycles left whole, each with a discarded event
       that asks one cycle before, at and after the next start; cut events
       closed by the time limit and by a cell_first; and an event with
       eight seeds in which whole rows of the cell map are masked, each
       after a row of another kind (the first row, a row of valid cells
       inside a run, and rows that close one, two and three runs), with the
       masked cells on the showers' lines
   * - registers
     - reads and writes of every register and of unmapped addresses, a
       write during an event
   * - reset_core
     - rst_core_n alone in mid-traffic, in mid-transfer and during cluster
       output, then a beat and a register access in the first cycle that
       the reset allows
   * - reset_cfg
     - rst_cfg_n alone in mid-transfer and in mid-traffic, then an access
       in the first cycle that the reset allows
   * - reset_order
     - a write raised during a core reset and met by rst_cfg_n, with
       rst_core_n released first, and one raised as rst_cfg_n falls, are
       never made; a write raised while the core alone is in reset is made
       once
   * - random
     - events of random size, layers and seeds, with random idle gaps
   * - counters
     - release 1.2 only: MALFORMED_COUNT and OVERFLOW_COUNT for every
       error kind, discarded events with the replay queue full and not,
       overflow in the last beat, two counts in one cycle, saturation,
       writes timed against counts, writes in the middle of full events,
       and each reset alone with counts before and after

Release 1.2: event counters
---------------------------

Release 1.2 adds MALFORMED_COUNT (0x06) and OVERFLOW_COUNT (0x07) to the
register file. The interface gives their counting rules and timing under
Registers and Event counters. They are a functional ECO on the routed,
Vt-recovered top, so the sources without the counters stay as they are and
make applies the change to a copy (see the ECO's run records). The ECO is
made on the top that the current sources give.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - change
   * - receiver
     - an output that marks an event closed malformed on the held beat,
       from its own registers
   * - seed dispatch
     - a 1-bit count register, set in the cycle of an event's first seed
       beyond N_TILES, and an output of the last close record's discard
       flag
   * - register file
     - egc_event_counters: a 2-bit count register that adds, a cycle
       after the receiver decides, an event closed malformed, one closed by
       a cell_first unless it was discarded, and a discarded one (0, 1 or 2
       a cycle); two 16-bit saturating counters, each behind its own clock
       gate that opens in reset, on a write or on a count; and a registered
       write decode and write data, so that a counter write is made one
       cycle after the access
   * - register port
     - the counters' read data is held in clk_core beside the tables' own,
       with the same load and clear, and the two are ORed where clk_cfg
       takes the read data
   * - bench
     - the ``WT`` record and the ``counters`` run

The counters' write and read paths stand beside release 1.1's, because the
tables' read path to the port's held read data left 5 ps at the slow
corner, and a gate in front of it cost about 50 ps. Writes are made one
cycle later for the same reason: address and data come from clk_cfg
registers, which the constraints give one clk_core period.

The block adds 69 registers: 32 counter bits, 16 bits of write data, 16
bits of held read data, two write strobes and three count bits.
The count registers take registered terms alone, because the receiver's
next-state nets arrive too late in the cycle for a gate and a register
after them. Each is a
clk_core scan flop and joins the clk_core chain of the port's read data.
