Interface of egc_top
====================

egc_top is the endcap electron and photon clusterer of one 120-degree sector.
It takes the calorimeter cells of an event from the west edge, two cells a
cycle, and returns one 128-bit cluster word for each seed on the east edge.
Thresholds and layer tables are written through a request and acknowledge
register port on its own clock.
This page gives everything that can be seen at the ports and registers.
The algorithm that turns cells into clusters is in the specification
(`Clusterer specification`, section `Cluster algorithm`).

All times below are rising edges of the named clock.
A cycle of clk_core is 0.89285 ns (1.12 GHz).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.12 GHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low, at least 4 clk_core cycles
   * - cell_valid
     - in
     - 2
     - clk_core
     - lane valids; bit 1 may be set only with bit 0
   * - cell_data
     - in
     - 128
     - clk_core
     - lane 0 cell in bits 63:0, lane 1 cell in bits 127:64
   * - cell_first
     - in
     - 1
     - clk_core
     - first beat of an event
   * - cell_last
     - in
     - 1
     - clk_core
     - last beat of an event
   * - clus_valid
     - out
     - 1
     - clk_core
     - a cluster word is on clus_data
   * - clus_data
     - out
     - 128
     - clk_core
     - cluster word; 0 while clus_valid is low
   * - clus_last
     - out
     - 1
     - clk_core
     - last word of an event, only with clus_valid
   * - clk_cfg
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to clk_core
   * - rst_cfg_n
     - in
     - 1
     - async
     - register port reset, active low, at least 4 clk_cfg cycles
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - request level of the four-phase handshake
   * - cfg_we
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 8
     - clk_cfg
     - register address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - acknowledge level
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - read data while cfg_ack is high after a read, and 0 at every other
       time
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 36
     - both
     - scan chain inputs
   * - scan_out
     - out
     - 36
     - both
     - scan chain outputs

The block has 14 tiles (N_TILES), so 2 N_TILES + 8 = 36 scan chains.
Chains 0 to 27 run through the tiles (tile t holds chains 2t and 2t+1),
chains 28 to 34 through the top's clk_core registers and chain 35 through
its clk_cfg registers.
After the chains are stitched, each scan_out shows the last flop of its
chain in every mode; it carries no functional meaning, and is only used in
the shift mode.

Cell stream
-----------

A beat is one cycle of clk_core in which cell_valid, cell_first or cell_last
is set.
An event is the beats from a beat with cell_first to the beat with
cell_last, and occupies at most 512 cycles.
Lane 0 carries the earlier cell of a beat, and lane 1 the later one.
Cells of an event arrive in non-decreasing layer order, and the first cell
of a new layer arrives at least 16 cycles after the first cell of the layer
before.
A beat may hold the last cell of one layer in lane 0 and the first cell of
the next in lane 1, so that 1,024 cells fit in 512 beats.
Consecutive events start at least 560 cycles apart.
An event with no cells is one beat with cell_first and cell_last set and
cell_valid at 00.

Cell word, 64 bits, one for each lane.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - 15:0
     - energy
     - unsigned, LSB 1/16 GeV
   * - 20:16
     - layer
     - layer number 0 to 31
   * - 34:21
     - xz
     - x/z, signed two's complement, LSB 2^-13
   * - 48:35
     - yz
     - y/z, signed two's complement, LSB 2^-13
   * - 49
     - masked
     - the channel is dead: the cell counts for layer order and its place
       in the event, and is never a seed, a linked cell, a cylinder cell or
       a pileup cell
   * - 63:50
     - reserved
     - ignored

Cluster stream
--------------

Every accepted event returns at least one word, and its last word has
clus_last set.
Words of an event leave in seed order, and events leave in the order that
they arrived.
An event with no seed returns one word with the empty flag set.
The words of one event leave in consecutive cycles.
There is no backpressure: the receiving side must take a word in every
cycle in which clus_valid is high.

Cluster word, 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - 25:0
     - energy
     - pileup-subtracted energy in the cylinder, unsigned, LSB 1/16 GeV
   * - 41:26
     - x0
     - x intercept of the axis at z = 0, signed, LSB 0.25 mm
   * - 57:42
     - y0
     - y intercept of the axis at z = 0, signed, LSB 0.25 mm
   * - 75:58
     - dxdz
     - x slope of the axis, signed, LSB 2^-17
   * - 93:76
     - dydz
     - y slope of the axis, signed, LSB 2^-17
   * - 99:94
     - depth
     - number of layers whose pileup-subtracted energy is above zero
   * - 103:100
     - seed
     - seed index k within the event, 0 to N_TILES - 1
   * - 111:104
     - sequence
     - event sequence number, modulo 256, from 0 after a core reset. Every
       event takes one, even a discarded event that returns no word
   * - 112
     - empty
     - the event had no seed; every field but sequence and flags is 0
   * - 113
     - malformed
     - the event broke a stream rule (see Errors)
   * - 114
     - config_changed
     - a configuration register was written while the event was in flight
   * - 115
     - seed_overflow
     - the event had more seeds than tiles
   * - 116
     - fit_held
     - a fit of this cluster left its range and the previous axis was kept
   * - 117
     - fitted
     - the axis was fitted from at least two layers of different z
   * - 127:118
     - reserved
     - 0

Where malformed is set, only the sequence, the flags empty, malformed,
config_changed and seed_overflow, and the framing (one word for each seed or
one empty word, in consecutive cycles, with clus_last on the last) are
defined.
Where config_changed is set and malformed is not, only the seed index, the
sequence, the framing and the flags other than fit_held and fitted are
defined.
Where a write to SEED_THRESH, SEED_LAYERS or SEED_EXCL set config_changed,
with or without malformed, only the sequence, malformed, config_changed and
clus_last are defined.
Fields outside these lists are still 0 in an empty word, and bits 127:118
are 0 in every word.

Register port
-------------

The port is a four-phase handshake on clk_cfg:

1. The requester sets cfg_we, cfg_addr and cfg_wdata and raises cfg_req,
   and holds all four until it sees cfg_ack high.
2. The block makes the access in the clk_core domain and raises cfg_ack.
   After a read, cfg_rdata is valid from the cycle in which cfg_ack is
   first seen high until cfg_ack falls.
3. The requester drops cfg_req.
4. The block drops cfg_ack. The requester may raise cfg_req again in the
   cycle after it sees cfg_ack low.

An access takes at most 12 clk_cfg cycles from cfg_req to cfg_ack and
at most 8 from cfg_req falling to cfg_ack falling, with clk_core running.
A request raised while cfg_ack is still high is not taken until cfg_ack has
fallen and cfg_req has been seen low.
It has then already passed the port's input register, so its cfg_ack comes
at most 11 clk_cfg cycles after cfg_ack falls.
No request is taken while rst_cfg_n holds the port in reset (see Resets).
clk_cfg may stop while cfg_req and cfg_ack are low.

The port registers a request at the second clk_cfg edge that samples
cfg_req high, or at the first edge after cfg_ack falls for a request raised
while cfg_ack was high.
A read or write of any register but a counter is made at the third rising
clk_core edge after that clk_cfg edge, so a write takes effect before
cfg_ack rises.
A read returns the value that the register holds before any change at that
edge.

Registers
---------

Each register is 32 bits wide. Bits not listed read as 0 and ignore writes.
Addresses that are not listed read as 0, ignore writes, and are still
acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 14 32

   * - address
     - name
     - bits
     - access
     - reset value
     - function
   * - 0x00
     - STATUS
     - 7:0
     - R/W1C
     - 0
     - sticky stream errors (see Errors); writing 1 clears a bit
   * - 0x01
     - SEED_THRESH
     - 15:0
     - R/W
     - 160
     - a seed has energy above this
   * - 0x02
     - LINK_THRESH
     - 15:0
     - R/W
     - 16
     - a linked cell has energy above this
   * - 0x03
     - PILEUP_THRESH
     - 15:0
     - R/W
     - 8
     - a pileup cell has energy below this
   * - 0x04
     - SEED_LAYERS
     - 5:0
     - R/W
     - 4
     - seeds come from layers below this number (F)
   * - 0x05
     - SEED_EXCL
     - 13:0
     - R/W
     - 164
     - exclusion window around earlier seeds, in x/z and y/z, LSB 2^-13
   * - 0x06
     - MALFORMED_COUNT
     - 15:0
     - R/W
     - 0
     - malformed and discarded events, from release 1.2 (see Event counters)
   * - 0x07
     - OVERFLOW_COUNT
     - 15:0
     - R/W
     - 0
     - events with more seeds than tiles, from release 1.2 (see Event counters)
   * - 0x20 + L
     - LAYER_Z[L]
     - 12:0
     - R/W
     - 3200 + 40 L
     - z of layer L, unsigned, LSB 1 mm
   * - 0x40 + L
     - LINK_WINDOW[L]
     - 9:0
     - R/W
     - 80
     - half-width of the square link window of layer L, LSB 0.25 mm
   * - 0x60 + L
     - CYL_RADIUS[L]
     - 7:0
     - R/W
     - 30
     - cylinder radius of layer L, LSB 1 mm
   * - 0x80 + L
     - CYL_AREA[L]
     - 15:0
     - R/W
     - 256
     - cylinder area of layer L, scaled as in the specification
   * - 0xA0 + L
     - INV_AREA[L]
     - 15:0
     - R/W
     - 256
     - reciprocal of the area of layer L, scaled as in the specification

L runs from 0 to 31.

Errors
------

The receiver records each rule that a stream breaks in STATUS, and marks
every word of the event in which it happened as malformed.
A rule sets its bit at the second rising clk_core edge after the edge that
takes the beat that breaks it, which for bit 4 is the cycle 511 cycles after
cell_first.
Bit 6 is set at the fourth edge after the edge that takes the seed's beat.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - bit
     - rule broken
     - what the receiver does
   * - 0
     - a cell's layer is lower than the previous cell's in the event
     - keeps the cell
   * - 1
     - a new layer starts fewer than 16 cycles after the previous layer
     - keeps the cell
   * - 2
     - more than 1,024 cells in the event
     - drops the cells from the 1,025th on
   * - 3
     - a beat with a cell, or with cell_last, while no event is open;
       or cell_valid = 10
     - drops the beat, or the lane 1 cell; a beat outside an event marks no
       event
   * - 4
     - no cell_last within 512 cycles of cell_first
     - closes the event after the beat 511 cycles after cell_first
   * - 5
     - cell_first fewer than 560 cycles after the previous accepted event's
       cell_first
     - discards the event: no cells are stored or streamed and no seed is
       taken; the event returns one word, empty and malformed
   * - 6
     - more seeds than tiles
     - keeps the first N_TILES seeds, sets bit 6 at each seed beyond
       N_TILES, and sets seed_overflow on every word of the event
   * - 7
     - cell_first while an event is open
     - closes the open event at the previous beat, as if it had ended there

Bit 6 does not make an event malformed.
A discarded event that finds the replay queue full returns no word (see
Replay queue).
An event closed by bit 7 keeps its cells.

Replay queue
------------

Every event, accepted or discarded, waits in the replay queue from its
close until its replay starts.
An event's close is the cycle in which its cell_last beat is at the west
pins, the cycle 511 cycles after its cell_first if no cell_last came by
then, or the cycle before the cell_first that closes it (bit 7).

The event asks for a place 5 cycles after its close, and takes the next
sequence number in that cycle, whether it gets a place or not.
It leaves the queue in the cycle in which its replay starts.
That is the later of its close plus 48 cycles and the previous replay's
start plus that replay's length plus 31 cycles (`Clusterer specification`,
section `Event flow`).
A replay takes one cycle for each row of four cells, one more for each row
whose present cells span more than two layer runs, and one for the end
beat, but never more than 272 cycles.
A row that spans more than two runs is sent as two beats.
The replay of a discarded event, or of an event with no cells, is the end
beat alone.

An event in layer order has at most 32 layer runs and so at most 15 split
rows, and its replay fits in 272 cycles.
Only an event that breaks the layer order (bit 0) can need more.
Its replay is cut: it sends the first 271 beats of cells, then the end
beat at once, and the cells that it did not send count in none of its
words.
The event still returns one word for each seed, malformed as before.

The queue has five places, and any event can take the first four.
A discarded event gets a place only if fewer than four events hold one in
the cycle in which it asks, counting an event whose replay starts in that
cycle.
It is judged then, not at its cell_first.
A discarded event that gets no place returns no word, so its sequence
number does not appear in the cluster stream, and only STATUS bit 5 and
MALFORMED_COUNT record it.
A discarded event that gets a place waits behind at most three events and
the replay in progress, so its replay starts at most 1,217 cycles after its
close (5 + 4 x (272 + 31)).

An accepted event always gets a place, and its replay starts at most 559
cycles after its cell_first.
Its cell map set and each tile's final axis are therefore still its own
when the replay reads them, and its words are the same as if it had come
alone.
The bound follows from the rules above.
The accepted event before it started its replay by cycle 559 of its own,
which is cycle -1 of the new event at the latest, and its replay and gap
are over by cycle 302 (272 + 31 - 1).
Every discarded event ahead of the new one asks by its cycle 4, and at most
four of them wait, each for 32 cycles, so the queue ahead is empty by cycle
430.
It starts at the later of that cycle and its close plus 48, and it closes
by cycle 511, so it starts by cycle 559.

Event counters
--------------

Release 1.2 adds two event counters to the register map, so that you can
measure how often a stream breaks a rule and how often an event has more
seeds than tiles. STATUS only tells you that it happened.

MALFORMED_COUNT counts every event whose words carry the malformed flag,
and every discarded event (STATUS bit 5), whether or not that event returns
a word. OVERFLOW_COUNT counts every event whose words carry seed_overflow.
An event counts at most once in each counter, and can count in both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - cycle in which it counts
   * - closed by cell_last, with a rule broken on the way (bits 0 to 4)
     - the cycle in which the receiver takes its cell_last beat
   * - closed by the time limit (bit 4)
     - the cycle 511 cycles after the receiver took its cell_first beat
   * - closed by a cell_first (bit 7)
     - the cycle in which the receiver takes that cell_first beat
   * - discarded (bit 5)
     - the cycle in which the receiver takes its cell_first beat; it does
       not count again when it closes
   * - more seeds than tiles (bit 6)
     - the cycle in which the seed dispatch first finds a seed beyond
       N_TILES, which is 2 cycles after the receiver takes that seed's beat

A cell_first that arrives while a malformed event is open, and fewer than
560 cycles after that event's cell_first, closes the open event and is
itself discarded, so MALFORMED_COUNT then goes up by 2 in one cycle.

A count reaches MALFORMED_COUNT at the third rising clk_core edge after
the edge at which the receiver takes the beat of the table above (the edge
that registers the west pins), and OVERFLOW_COUNT at the fourth. A write
to a counter is made at the fourth rising clk_core edge after the clk_cfg
edge at which the register port registers its request (see Register port),
and a read of a counter returns the value that it holds before any count of
its own cycle.

A counter stops at 65,535 and stays there until it is written or reset. A
full counter tells you that at least 65,535 events counted since its last
write. Note that discarded events alone can fill MALFORMED_COUNT in 65,535
cycles, so a full counter does not mean that it was read too seldom.

A write loads the counter with bits 15:0 of the data, so writing 0 clears
it. A count in the same clk_core cycle as the write adds to the written
value, so no count is lost to a write in its own cycle. Counts that fall
between a read and a later write are lost: if you read a counter and then
write 0, the events that counted in between are not seen.

Writes to MALFORMED_COUNT and OVERFLOW_COUNT set no config_changed flag,
because they change no threshold, window or table.

rst_core_n clears both counters. A reset of the register port alone
(rst_cfg_n) leaves them, and they go on counting.

Resets
------

Both resets act through a two-stage synchronizer in their own domain and are
then synchronous.
The core side of the register port also watches rst_cfg_n through a
two-stage synchronizer in clk_core.
Let edge 0 be the first rising edge of a clock at which its reset input is
sampled high.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - rst_core_n
     - Drops every event in flight and every word not yet sent, returns all
       registers to their reset values, clears STATUS and restarts the
       sequence number at 0.
       Because the merger takes its reset from the end of the tile chain,
       words of earlier events can still leave during the first 24 cycles
       after rst_core_n is sampled low. After that clus_valid is 0 until
       the first word of a new event.
       Beats at edges 0 and 1 are ignored; a beat at edge 2 or later is
       taken.
       The first event after the reset is never discarded.
       The register port's clk_cfg side is not reset. A request that the
       core side has not served when the reset starts, or that is raised
       during the reset, is served once after it, and the handshake's
       limits then count from the end of the reset.
       The acknowledge and the held read data are cleared by the reset only
       while the synchronized request is low, so a transfer that was
       acknowledged before the reset completes normally.
       A write acknowledged before the reset does not survive it.
   * - rst_cfg_n
     - Drops cfg_ack and clears the register port's clk_cfg side.
       The core side sees rst_cfg_n low about 3 clk_core cycles after it
       falls, the length of its synchronizer. A request that is open when
       rst_cfg_n falls is made once if the core side serves it before then,
       and not at all otherwise. Its acknowledge is not returned.
       The core side drops its acknowledge once the request is seen low.
       It takes no request until it has seen rst_cfg_n high and then the
       request low, 3 to 4 clk_core cycles after rst_cfg_n rises, which is
       long before a new request can reach it. cfg_req is taken from edge 2
       on, once cfg_ack is low.
       You must hold cfg_req low while rst_cfg_n is low, because a request
       still high when the reset ends is taken as a new request.
       Nothing else in the clk_core domain changes, and the registers keep
       their values. From release 1.2 the event counters go on counting.

If you hold cfg_req low during rst_cfg_n, a transfer is never made twice.
Where a request meets a reset of either side, it is made once or not at
all, and a read of the register afterwards tells which.

At power-up, and after scan, you must assert both resets with both clocks
running. You can release them in either order.
The register port takes no request while rst_cfg_n is low, so a request
flop that comes up high is cleared before the core side can serve it, even
when rst_core_n is released first.
A rst_cfg_n pulse shorter than 4 clk_cfg cycles can be seen by the core
side alone, and a request that is open at that time then waits for the next
rst_cfg_n. Keep to the minimum width given in Ports.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a register write while an event is in flight
     - The write takes effect at once. A write to a configuration register
       (any mapped address but STATUS) sets config_changed on every word
       of every event that was in flight during the write. Writes to
       STATUS and to unmapped addresses change no result and set nothing.
       An event is in flight from the clk_core edge that takes its
       cell_first beat (a write made at that edge meets it) until the end
       of its replay, which is its replay start plus its replay length (see
       Replay queue).
       The outcome of a write made in the 8 cycles after that end is not
       defined.
       After them the event's words depend on no register and no write
       sets its flag. A write made after the event's last word has left
       never sets it.
   * - a read and a write of the same register
     - Only one request is open at a time, so they are ordered by the
       handshake: a read after a write's acknowledge returns the written
       value.
   * - a write of STATUS in the cycle in which a stream error sets a bit
     - The new error wins: the bit stays set.
   * - a write to a read-only or unmapped address
     - Acknowledged, no effect.
   * - a request around a reset of either side
     - See Resets.
   * - a write to MALFORMED_COUNT or OVERFLOW_COUNT in the cycle in which
       that counter counts (release 1.2)
     - The counter holds the written value plus the count, and stops at
       65,535.
   * - a read of MALFORMED_COUNT or OVERFLOW_COUNT in the cycle in which
       that counter counts (release 1.2)
     - The read returns the value before the count.
   * - two events that count in MALFORMED_COUNT in one cycle (release 1.2)
     - Both count: the counter goes up by 2.
   * - two seeds at equal energy and position
     - The earlier in stream order is the seed; the later is excluded.
