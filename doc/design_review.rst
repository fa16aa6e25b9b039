Design review
=============

The plan of egc_top was reviewed, and the specification and the interface
now carry the fixes.
Each finding below is a case in which the plan, as first written, gave a
wrong result or no result.
The table gives the change that the design now carries and the test that
is to cover it.
The tests are still being written.
The last column names the planned test, and no row has a result yet.
Each row gets its result when its run has been made.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 31 26

   * - id
     - failing case
     - severity
     - fix in the design
     - planned test
   * - F1
     - With one layer a beat, 32 layers that alternate between 33 and 31
       cells need 528 beats, so 1,024 cells can't arrive in 512 cycles.
       A map addressed by layer also wraps onto cells that are still live.
     - high
     - Each lane carries its own layer. The map is addressed by cell
       index, row i div 4 of bank i mod 4. A replay row that spans more
       than two layer runs is sent as two beats.
     - findings, step F1 (a dense event of 1,024 cells in 32 layers of
       odd sizes, bit-exact), and fits (a replay row holding several
       single-cell layers)
   * - F2
     - A 3-beat event written into a set that last held a full event
       replays the old cells left in its half-written row.
     - high
     - The set keeps the event's cell count, and the replay masks every
       cell at or beyond it.
     - findings, step F2, and later the simulator's four-state reset
       check with no event written
   * - F3
     - A short event that follows a full one starts its replay while the
       full one is still replaying, and overwrites the pass-2 axis.
     - high
     - Replays run one at a time. A replay starts at the later of the
       close plus 48 cycles and the previous replay's end plus 32. Each
       tile holds the final axis until the event's replay reaches it.
     - findings, step F3
   * - F4
     - With one pass-1 context, an event whose last beat comes after cycle
       527 is still linking when the next event arrives.
     - high
     - The beats of an event must lie within 512 cycles of cell_first.
       Later beats are dropped and the error is flagged.
     - findings, step F4 (beats at 511 and 512)
   * - F5
     - A single axis register can't give run n the fit of run n - 3 when
       the runs are spaced unevenly.
     - medium
     - A queue of three axes, which advances in the order in which the
       runs arrive.
     - findings, step F5
   * - F6
     - With layer 30 full and layer 31 a single cell at cycle 496, two
       fits reach the divider at once.
     - high
     - A run ends when the next one begins. Only the event's last fit can
       wait, by at most 12 cycles, and the replay starts 48 cycles after
       the close.
     - findings, step F6, which prints the latency figure
   * - F7
     - Cells of the seed's layer that come before the seed never reach the
       tile.
     - medium
     - The seed cell is taken as the linked cell of its run.
     - findings, step F7
   * - F8
     - A reset of either side of the register port in mid-transfer hangs
       the port, or loses or repeats a write.
     - high
     - The handshake rules of `Interface of egc_top`, section `Resets`.
     - reset_core and reset_cfg
   * - F9
     - An event without cell_last, or cut short by a new cell_first,
       leaves the receiver waiting.
     - high
     - A cell_first closes an open event, an event closes 512 cycles after
       its cell_first, and an event that starts too early is discarded and
       returns one empty, malformed word.
     - malformed
   * - F10
     - A core reset of 5 cycles during cluster output leaves the merger
       and the last tiles out of step.
     - medium
     - The reset travels along the tile chain, the merger takes it from
       the last column, and a reset lasts at least 4 cycles.
     - reset_core (a 5-cycle reset during output, then a clean event)
   * - F11
     - A single 2% drop budget, with each bump fed at one point, puts the
       top over its share.
     - medium
     - The top is fed along the M9 strap segments under each bump pad, and
       the budget is split 0.4% for a tile and 1.6% for the top, as
       derived in `Floorplan, power and budgets`, section `Static drop`.
     - sign-off IR check at both levels, which needs the first full
       layout (not run)
   * - F12
     - SRAMs clocked 60 ps early meet hold at SS, but the offset shrinks
       at FF.
     - low
     - Hold at the SRAM inputs is measured at FF and mended with buffers.
     - sign-off hold at FF on the top (not run)
   * - F13
     - Two-flop reset synchronizers built on flops with asynchronous reset
       can't be scan flops in ASAP7.
     - low
     - The synchronizers use plain flops, and the reset acts synchronously
       after them.
     - scan shift simulation of every chain, and the four-state reset
       check (not run)

Second review
-------------

A second pass over the revised plan raised six more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - id
     - case
     - what the design does
     - planned test
   * - C1
     - A short event with N_TILES seeds straight after a full event could
       overwrite the previous event's axis and its waiting word.
     - Each tile holds the final axis in a register until the replay's
       first beat. A replay starts at least 32 cycles after the previous
       one ends, so every tile's word has left before the next is packed.
     - findings (a short 16-seed event after a full event)
   * - C2
     - A legal fit over two layers can leave the slope range, for example
       z of 3,200 and 3,210 mm with the seed at x = 100 mm and the next
       cell at 112 mm, a slope of 1.2.
     - Any quotient outside its signed range keeps all four previous axis
       values and sets fit_held.
     - findings and fits
   * - C3
     - An event with no cells has no framing.
     - An empty event is one beat with cell_first and cell_last set and
       cell_valid at 00. It is accepted, replays as the end beat alone,
       and returns one empty word.
     - fits
   * - C4
     - Clipping the offsets can bring a far cell inside the cylinder.
     - An offset beyond 1,023 is outside, and the compare with the radius
       includes the edge.
     - fits (largest radius, a far cell at dx = 5,000 and dy = 0)
   * - C5
     - Resets that are each legal at power-up can let a request flop that
       came up high write a random register.
     - The integrator holds rst_core_n low until rst_cfg_n has been low
       for 4 clk_cfg cycles and then 3 clk_core cycles more, as
       `Interface of egc_top`, section `Resets`, states. The logic does not
       enforce the rule.
     - the testbench's reset sequence, and later gate-level simulation
       from random starting states by the sign-off command
   * - C6
     - Three layer runs can end on the last replay beat.
     - Each stored cell carries the bit that ends its run, and a run closes
       on the beat that holds its last cell. A replay row with more than
       two runs is split, which leaves at most two runs to close on any
       beat.
     - fits (two single-cell layers in the last row, after a layer that
       filled the row before)
