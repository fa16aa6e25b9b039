Design review
=============

Each finding below is a case in which the plan of egc_top, as first
written, gave a wrong result or no result.
The specification and the interface now carry the fixes.
The tables give the change that the design carries, the testbench run and
step that exercise it, and the result.

A result of pass means that the run ended with BENCH PASS on the RTL of
commit 17e15ce, with every cluster word compared bit for bit against the
reference model, except for C5, whose result is on the RTL of commit
1aff327.
All nine runs of the test plan (workload, findings, fits, malformed,
registers, reset_core, reset_cfg, reset_order and random) pass on the
RTL of commit 1aff327.
Rows that rest on a layout, the four-state check or the sign-off command
name the run that gave their result.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 25 26 12

   * - id
     - failing case
     - severity
     - fix in the design
     - test
     - result
   * - F1
     - With one layer a beat, 32 layers that alternate between 33 and 31
       cells need 528 beats, so 1,024 cells can't arrive in 512 cycles.
       A map addressed by layer also wraps onto cells that are still live.
     - high
     - Each lane carries its own layer. The map is addressed by cell
       index, row i div 4 of bank i mod 4. A replay row that spans more
       than two layer runs is sent as two beats.
     - findings, step F1_dense_event_odd_layers (1,024 cells in 32 layers
       of odd sizes), and fits, step two_single_cell_runs_in_last_row
       (replay rows that span more than two runs)
     - pass
   * - F2
     - A 3-beat event written into a set that last held a full event
       replays the old cells left in its half-written row.
     - high
     - The set keeps the event's cell count, and the replay masks every
       cell at or beyond it.
     - findings, step F2_three_beat_event_in_used_set, and the four-state
       reset check with no event written
     - step passes; the four-state reset check (make fourstate) passes from
       an unknown start and four random starts, with no unknown output
   * - F3
     - A short event that follows a full one starts its replay while the
       full one is still replaying, and overwrites the pass-2 axis.
     - high
     - Replays run one at a time. A replay starts at the later of the
       close plus 48 cycles and the previous replay's end plus 32. Each
       tile holds the final axis until the event's replay reaches it.
     - findings, step F3_full_event_then_one_cell_event
     - pass
   * - F4
     - With one pass-1 context, an event whose last beat comes after cycle
       527 is still linking when the next event arrives.
     - high
     - The beats of an event must lie within 512 cycles of cell_first.
       Later beats are dropped and the error is flagged.
     - findings, step F4_beats_511_and_512_cycles_after_first
     - pass
   * - F5
     - A single axis register can't give run n the fit of run n - 3 when
       the runs are spaced unevenly.
     - medium
     - A queue of three axes, which advances in the order in which the
       runs arrive.
     - findings, step F5_layer_spacings_16_and_40
     - pass
   * - F6
     - With layer 30 full and layer 31 a single cell at cycle 496, two
       fits reach the divider at once.
     - high
     - A run ends when the next one begins. Only the event's last fit can
       wait, by at most 12 cycles, and the replay starts 48 cycles after
       the close.
     - findings, step F6_two_fits_meet_at_the_end, and the workload's
       latency
     - pass, latency 872 cycles against 1,120
   * - F7
     - Cells of the seed's layer that come before the seed never reach the
       tile.
     - medium
     - The seed cell is taken as the linked cell of its run.
     - findings, step F7_close_seeds_after_stronger_neighbours
     - pass
   * - F8
     - A reset of either side of the register port in mid-transfer hangs
       the port, or loses or repeats a write.
     - high
     - The handshake rules of `Interface of egc_top`, section `Resets`.
     - reset_core and reset_cfg, step reset_in_mid_transfer of each,
       their other reset steps, and step write_at_reset_end of each (a
       write raised in the first cycle that the reset allows)
     - pass
   * - F9
     - An event without cell_last, or cut short by a new cell_first,
       leaves the receiver waiting.
     - high
     - A cell_first closes an open event, an event closes 512 cycles after
       its cell_first, and an event that starts too early is discarded and
       returns one empty, malformed word.
     - malformed (missing_cell_last, cell_first_inside_an_event,
       early_event and the other steps), and the F9 steps of findings
     - pass
   * - F10
     - A core reset of 5 cycles during cluster output leaves the merger
       and the last tiles out of step.
     - medium
     - The reset travels along the tile chain, the merger takes it from
       the last column, and a reset lasts at least 4 cycles.
     - reset_core, step F10_reset_during_cluster_output (a 5-cycle reset
       during output, then a clean event)
     - pass
   * - F11
     - A single 2% drop budget, with each bump fed at one point, puts the
       top over its share.
     - medium
     - The top is fed along the M9 strap segments under each bump pad, and
       the budget is split 0.4% for a tile and 1.6% for the top, as
       derived in `Floorplan, power and budgets`, section `Static drop`.
     - sign-off IR check at both levels, which needs routed layouts
     - tile: pass, 0.14% in its whole sign-off run (runs/tile-route-1);
       top: pass, 0.69% VDD and 0.78% VSS after Vt recovery with the bump
       array moved to the west edge (runs/top-ir-1, runs/make-signoff-2),
       after 1.50% VSS with the array centred (runs/top-route-2) and 7.9%
       in the first run
   * - F12
     - SRAMs clocked 60 ps early meet hold at SS, but the offset shrinks
       at FF.
     - low
     - Hold at the SRAM inputs is measured at FF and mended with buffers.
     - sign-off hold at FF on the top, after the clock tree
     - pass: every hold check at FF is met in the whole sign-off run of
       the scan-stitched top (runs/top-route-2), the worst at +9.8 ps in
       the functional mode, between two merger registers; the SRAMs are
       clocked 35 to 48 ps ahead of the registers' mean at FF
   * - F13
     - Two-flop reset synchronizers built on flops with asynchronous reset
       can't be scan flops in ASAP7.
     - low
     - The synchronizers use plain flops, and the reset acts synchronously
       after them.
     - scan shift simulation of every chain, and the four-state reset
       check
     - pass for all 36 chains of the routed top with the routed tile's
       netlist (make scan-top), the tile's two chains alone (make
       scan-tile), and the four-state check

Second review
-------------

A second pass over the revised plan raised six more cases (C1 to C6), and
simulation of the RTL found one more (C7).

.. list-table::
   :header-rows: 1
   :widths: 5 30 29 24 12

   * - id
     - case
     - what the design does
     - test
     - result
   * - C1
     - A short event with N_TILES seeds straight after a full event could
       overwrite the previous event's axis and its waiting word.
     - Each tile holds the final axis in a register until the replay's
       first beat. A replay starts at least 32 cycles after the previous
       one ends, so every tile's word has left before the next is packed.
     - findings, steps full_event_before_sixteen_seed_event and
       sixteen_seeds_in_one_layer_replays_back_to_back (a full event, then
       an event of 14 seeds in layer 0). The names date from the plan of
       16 tiles.
     - pass
   * - C2
     - A legal fit over two layers can leave the slope range, for example
       z of 3,200 and 3,210 mm with the seed at x = 100 mm and the next
       cell at 112 mm, a slope of 1.2.
     - Any quotient outside its signed range keeps all four previous axis
       values and sets fit_held.
     - fits and findings, step slope_out_of_range in each
     - pass
   * - C3
     - An event with no cells has no framing.
     - An empty event is one beat with cell_first and cell_last set and
       cell_valid at 00. It is accepted, replays as the end beat alone,
       and returns one empty word.
     - fits, step event_without_cells, and findings, step
       event_with_no_cells
     - pass
   * - C4
     - Clipping the offsets can bring a far cell inside the cylinder.
     - An offset beyond 1,023 is outside, and the compare with the radius
       includes the edge.
     - findings, step largest_cylinder_and_far_cells (radius 255 mm, a
       far cell at dx = 5,000 and dy = 0, and cells on either side of the
       reach), and fits, steps cylinder_edge and far_cell_on_axis_line
     - pass
   * - C5
     - Resets that are each legal at power-up can let a request flop that
       came up high write a random register: rst_core_n released before
       rst_cfg_n has cleared the request and before that low level has
       reached clk_core.
     - The clk_core side of the register port synchronizes rst_cfg_n
       itself and serves a request only once it has seen that reset
       released and the synchronized request low since then. A core reset
       alone leaves this state, so a request raised during it is still
       made once. The resets may be released in either order
       (`Interface of egc_top`, section `Resets`).
     - reset_order, steps stale_write_core_released_first,
       stale_table_write_core_released_later, write_raised_as_cfg_reset_falls
       and stale_write_after_a_served_request; the four-state check with
       the core reset released first, from an unknown and 16 random
       starts, reading every register back
     - pass; the same steps fail on the register port of commit d756299
       with four stale writes made (`Register requests across the reset order`)
   * - C6
     - Three layer runs can end on the last replay beat.
     - Each stored cell carries the bit that ends its run, and a run closes
       on the beat that holds its last cell. A replay row with more than
       two runs is split, which leaves at most two runs to close on any
       beat.
     - fits, step two_single_cell_runs_in_last_row, and findings, step
       last_replay_row_holds_two_single_cell_layers
     - pass
   * - C7
     - A short event after a discarded (early) event lost its word. The
       discarded event's end beat reached the tiles after the short
       event's pass 1 had finished, and moved that event's waiting axis
       into pass 2.
     - A discarded event keeps its place in the replay order but sends no
       beat to the rows, only its token, 16 cycles after the time its end
       beat would have left.
     - malformed, step short_event_after_a_discarded_one, which fails on
       the RTL without the fix with 2 word errors (see `Lost word after a
       discarded event`)
     - pass

Clock gating review
-------------------

The clock gating of release 1.1 changed how the registers and the SRAMs
are clocked, so it was worked through the same way.
Each case below was found by running the design, not by reading the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 29 24 12

   * - id
     - case
     - what the design does
     - test
     - result
   * - G1
     - An enable for the tile's west chain registers can only come from
       the west ports, which arrive 60% of the period late, while a clock
       gate's clock arrives about 130 ps before the flops'. With the west
       registers gated, the tile's worst setup path ran from
       ``replay_west[0]`` to a gate's enable at -29.1 ps at SS after the
       clock tree.
     - The west registers load in every cycle. The east registers take
       their enable from the west and east registers' marker bits, so every
       gate's enable comes from registers.
     - tile layout, clock tree stage; sign-off slack of egc_tile
     - met (run record `Dynamic power of release 1.1`)
   * - G2
     - Synthesis gives the gates that it infers a test enable tied low.
       The scan shift then clocks none of the flops behind them while the
       enable is low, and both chains of the tile failed the shift check.
     - The floorplan's scan swap puts the test enable of every inferred
       gate on scan_en and fails on any gate that it can't.
     - scan shift of every chain at both levels, before and after the Vt
       recovery
     - pass
   * - G3
     - The SRAM's clock now passes its gate, which delays it and, on the
       smallest gate, drove the macro's clock pin at 0.39 ns of slew at
       SS, over the pin's 0.32 ns. Two SRAM pairs then landed 109 and
       145 ps after the flops' mean at SS, where the plan clocks them about
       60 ps before it, which moves time from the read path to the write
       path and shortens hold at the SRAM inputs.
     - The tree stage sizes each SRAM's gate up to ICGx4 and hangs each
       pair's gates on the tap that brings the SRAM pins nearest 60 ps
       ahead of the mean. Hold at the SRAM inputs is measured and repaired
       at FF.
     - sign-off electrical, setup at SS and hold at FF on the top
     - met (run record `Dynamic power of release 1.1`)
   * - G4
     - A gated chain or pipeline register keeps a stale beat where it
       used to take the idle one. A reader that took a field without its
       marker or valid bit would see old data.
     - Every reader qualifies the held fields with the beat's marker,
       valid, near or close bits, and the idle beat after a marked one is
       always passed on.
     - the nine runs of the locked testbench; equivalence with release
       1.0 (run record `RTL equivalence with release 1.0, first run`),
       which shows the tile differing only in a data field of a beat
       without markers
     - pass
   * - G5
     - An SRAM whose clock stands keeps its read data, where the ungated
       macro drove unknown read data in a cycle without an access.
     - The cell map reads an SRAM's data only in the cycle after an
       access, as before.
     - the nine runs of the locked testbench and the four-state check
     - pass


Event counters review
---------------------

The plan of release 1.2's event counters was reviewed in the same way
before the change was made. The result column names the run that covers
each row. The bench rows rest on the patched RTL with all runs of the
patched testbench passing (ten in release 1.2, eleven with replay_queue in
release 1.3); the layout rows rest on the ECO's run records.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 22 12

   * - id
     - failing case
     - severity
     - fix in the design
     - test or run
     - result
   * - E1
     - Counter flops clocked from "the nearest leaf" land on a register
       field's gated clock and lose counts, or on a clk_cfg leaf, where a
       one-cycle clk_core pulse is caught about one time in eleven; "the
       nearest chain" can be a clk_cfg chain.
     - Every new flop is a clk_core scan flop on an ungated clk_core leaf
       with room, directly or behind one of the patch's own clock gates,
       whose enables are a count, a write, a read or the reset. All join
       one clk_core chain, in front of a flop on an ungated clk_core leaf
       (``u_seed_dispatch.tag_row1[12]`` in release 1.3).
     - the ``counters`` run on RTL and the ECO's netlist, sign-off's
       crossing and clock checks of egc_top_counters, scan shift through
       every chain of the patched top
     - pass (run records eco-counters-2 and make-signoff-7)
   * - E2
     - A counter clear marks every cluster in flight as
       configuration-changed.
     - Writes to 0x06 and 0x07 raise no configuration-changed flag.
     - ``counters``, step of writes in the middle of full events, with
       every cluster compared
     - pass
   * - E3
     - A malformed event cut by an early cell_first closes in the cycle in
       which the early event is discarded, so a one-pulse counter counts 1
       for 2.
     - The receiver sends a count of 0, 1 or 2.
     - ``counters``, one cut event reads 2, ten read 20
     - pass
   * - E4
     - Copying the cone of the held read data copies the whole read mux,
       1,000 to 2,000 cells.
     - The tables' read expression and the held read data's cone are left
       as they are. The counters' read data is held beside them and joins
       on the clk_cfg side. The count sources are new outputs of the
       receiver's and the seed dispatch's registers, and one next state of
       the seed dispatch, so only new cells enter the layout.
     - the ECO's run record (cells added against the estimate),
       equivalence of the patched netlist, flat timing after the ECO
     - 444 cells added against 398 and 42 taps; no cell of the start
       moved or removed, and in release 1.3 three resized one Vt faster
       on the read path (run records eco-counters-3 and make-signoff-7)
   * - E5
     - Saturation of OVERFLOW_COUNT needs 36.7 million cycles, so a
       counter that wraps survives.
     - A write loads the counter, and a count in the write's cycle adds to
       the written value.
     - ``counters``: load 65,533, three events read 65,535, one more still
       65,535, for each counter; ``WT`` writes one cycle before, in and
       after a count's cycle
     - pass
   * - E6
     - "A count while the core side is in reset is kept" contradicts the
       core reset clearing the counters.
     - rst_cfg_n alone leaves the counters counting; rst_core_n clears
       them.
     - ``counters``, each reset alone in mid-traffic with counts before
       and after, and an access to each counter right after each reset
     - pass
   * - E7
     - OVERFLOW_COUNT can't count in the receiver's close cycle, since the
       seed dispatch sees a last-beat seed later.
     - Each counter counts in the cycle in which its own unit decides.
     - ``counters``, an overflowing seed in the last beat, also in a cut
       event
     - pass
   * - E8
     - Discarded events fill MALFORMED_COUNT in 65,535 cycles, and counts
       between a read and a later write are lost.
     - The interface says what a full counter means and states the loss.
     - the interface's Event counters section; E5's case for saturation
     - pass

Replay queue and scan enable review
-----------------------------------

These cases were found in the RTL, the constraints and the checks of
release 1.2, and each is mended in release 1.3. The bench rows rest on the
RTL of release 1.3 with all ten runs of the test plan passing, and on the
RTL before the change, on which the same steps fail (run record
replay-queue-1).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 22 12

   * - id
     - failing case
     - severity
     - fix in the design
     - test or run
     - result
   * - Q1
     - An accepted event that closes behind a full event and four
       discarded events finds the four-entry replay queue full. It takes no
       place, no sequence number and no replay, and the tiles that took its
       seeds send its final axes in the next event's words.
     - high
     - The queue has five places. A discarded event takes one only while
       fewer than four events hold one, and an accepted event always takes
       one (`Interface of egc_top`, section `Replay queue`).
     - replay_queue, steps accepted_event_behind_four_discards and
       discards_back_to_back_after_a_full_event; ``make queue-tiles`` at
       N_TILES 12 and 16
     - pass; the RTL before the change stops on its own assertion that
       an accepted event found the queue full
   * - Q2
     - Whether a discarded event takes a sequence number depends on when
       the event before it closed, so blocks that see the same framing with
       different cell counts number later events apart until the next core
       reset.
     - high
     - Every event takes the next number when it asks for a place, 5
       cycles after its close, whether it gets one or not.
     - replay_queue, steps sequence_after_a_full_event and
       sequence_after_a_short_event, across a core reset; the six
       discard_asks steps, one cycle before, at and after the replay start
       of the event ahead
     - pass; the RTL before the change numbers the accepted event 4 after
       a full event and 5 after a short one
   * - Q3
     - Both shift-mode constraint files held scan_en at 1 and both
       functional ones at 0, so no sign-off mode timed scan_en's paths to
       the scan enables and the clock gates' test enables.
     - medium
     - The shift mode leaves scan_en free, so its paths are timed at 10 ns
       against its 4 ns input budget at SS and FF, at both levels. Flat
       timing requires and reports them.
     - sign-off slack of every configuration, ``make flat-timing``
     - met (run record make-signoff-7)
   * - Q4
     - The floorplan check compared the tile's unused utilization setting
       with 60%, so it could not fail.
     - low
     - The check measures the starting utilization from the synthesized
       netlist over the frozen core, against 60% within 1 point.
     - ``make check-tile``, and ``make check-broken``, which shows the
       item failing without its listing
     - miss, listed: 61.6% (`Floorplan, power and budgets`, section
       `Tile outline`)

Late replay review
------------------

These cases were found in the RTL of release 1.3, where a replay could
take 513 cycles, and each is mended by cutting a replay at 272 cycles
(`Interface of egc_top`, section `Replay queue`). The bench rows rest on
the current RTL with all eleven runs of the test plan passing, and on
release 1.3's RTL, on which 9 of the 16 steps that late_replay then had
fail (run record late-replay-1).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 22 12

   * - id
     - failing case
     - severity
     - fix in the design
     - test or run
     - result
   * - L1
     - An accepted event behind an event whose layers alternate between the
       lanes and four discarded events starts its replay 671 cycles after
       its first beat. The next event's pass 1 has by then replaced the
       pending final axis in the tile that holds its first seed, so one
       word carries the next event's axis and the next event returns an
       empty word.
     - high
     - A replay is cut at 272 cycles, so an accepted event's replay starts
       by cycle 559 of its event whatever comes before it.
     - late_replay, step accepted_events_behind_a_cut_replay and the steps
       with events closed by the time limit or a cell_first; ``make
       queue-tiles`` at N_TILES 12 and 16
     - pass; release 1.3's RTL gives the reported words
   * - L2
     - A well-formed event in the same cell map set as such a late replay
       writes the set while the replay still reads it, and the cell map
       drops its writes in those cycles, so its energies and depths are
       wrong.
     - high
     - As L1. The set is read by about cycle 832 of its event and next written
       at 1,120.
     - late_replay, steps full_event_after_two_cut_replays and
       three_cut_replays_with_a_discard_every_cycle
     - pass; release 1.3's RTL stops on the cell map's assertion that a
       set was read and written in one cycle
   * - L3
     - The cut itself must take exactly 272 cycles and leave a replay that
       fits whole, since the next start and the places of discarded
       events follow from its length.
     - medium
     - The end beat is issued in cycle 272 of a cut replay, and a replay
       of 272 cycles or less is not cut.
     - late_replay, the nine discard_asks steps, with a discarded event
       that asks one cycle before, at and after the start that the cut
       sets
     - pass; the uncut replay of 272 cycles breaks the spacing rule, so
       only its length is compared, not its cells
