Late replay: a replay cut at 272 cycles
=======================================

An accepted event's replay must start by cycle 559 after its first beat,
so that its cell map set and each tile's final axis are still its own when
the replay reads them (`Interface of egc_top`, section `Replay queue`).
A new bench run, late_replay, drives the events that can push a replay
past that bound. It fails on the RTL of release 1.3 (commit e4f37a7) and
passes on commit 48ea7a6, which cuts a replay at 272 cycles.

Cause
-----

A replay takes one cycle for each row of four cells and one more for each
row whose cells span more than two layer runs. An event that keeps the
layer order has at most 15 such rows, but an event whose lanes carry
layers 0 and 1 in turn has four runs in every row. On release 1.3 its
replay took 513 cycles.
Four discarded events queued behind it each waited for that replay and the
gap, so the next accepted event's replay started 671 cycles after its
first beat.
By then the event after it had run pass 1 and replaced the final axis in
the tiles, and the next event of the same cell map set was writing the set
that the late replay still read.

Fix
---

A replay that needs more than 272 cycles sends its first 271 beats of
cells and then its end beat. Only an event that breaks the layer order
(STATUS bit 0) is cut, and its words are malformed anyway. The queue ahead
of the next accepted event is then empty by cycle 430, so that event starts
by cycle 559.

Bench run late_replay
---------------------

The case is written by tests/gen_cases.py, 16 steps, about 29,100 cycles
and 2.2 s. Each step asserts, in the generator, the model's replay start
of every accepted event against the bound of 559 and its length against
the rule. The model's replays, in cycles, with the start counted from the
event's first beat:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - long event (start, length, cycles needed)
     - later accepted events (start, length)
   * - accepted_events_behind_a_cut_replay
     - 559, 272, 513
     - 430, 3 and 80, 3
   * - full_event_after_two_cut_replays
     - 559, 272, 513, twice
     - 302, 2 and the full event 559, 257
   * - three_cut_replays_with_a_discard_every_cycle
     - 559, 272, 513, three times
     - the full event 559, 257 (12 of the 144 discarded events get a
       place)
   * - discard_asks_{before,at,after}_a_start_after_a_cut_in_a_split_row
     - 559, 272, 273 (16 split rows at the end)
     - 398, 2 and 65, 3
   * - discard_asks_{before,at,after}_a_start_after_a_cut_at_a_whole_row
     - 559, 272, 273 (16 split rows at the start)
     - 398, 2 and 65, 3
   * - discard_asks_{before,at,after}_a_start_after_an_uncut_272_cycle_replay
     - 559, 272, 272 (15 split rows in layer order)
     - 398, 2 and 65, 3
   * - cut_event_closed_by_the_time_limit
     - 559, 272, 513
     - 430, 3 and 80, 3
   * - cut_event_closed_by_a_cell_first
     - 347, 272, 300 (cut on the second beat of a split row)
     - 186, 3 and 80, 3
   * - time_limit_closes_an_event_behind_a_cut_replay
     - 559, 272, 513
     - 559, 3 (closed at 511) and 80, 3
   * - cell_first_closes_an_event_behind_a_cut_replay
     - 559, 272, 513
     - 430, 3 (closed at 199) and 80, 3

In the discard_asks steps a fourth discarded event asks one cycle before,
at and after the start that the long replay's end sets. It gets a place,
and returns a word, only in the step "after", so a replay one cycle longer
or shorter fails one of the three. cut_event_closed_by_a_cell_first asks
at and one cycle after in one step.

Results of ``tests/run_bench.sh``, with VERILATE set to the make variable
SIM_VERILATE:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - result
   * - commit e4f37a7, release 1.3 (before)
     - FAIL. The whole run stops in its second step on the cell map's
       assertion ``egc_cell_map: a set was read and written in one
       cycle``. Run one step at a time, 9 of the 16 steps fail.
   * - commit 48ea7a6 (after)
     - PASS, with replay_queue and malformed: ``all runs 5.232 s``

The first step on release 1.3::

    [cycle 1400] ERROR in step accepted_events_behind_a_cut_replay: line 10 expected word 0020050084000c0cd3ff68011800170c last 0, got word 00200500377712bb87ec1bec84000000 last 0
    [cycle 1434] ERROR in step accepted_events_behind_a_cut_replay: line 13 expected word 00200600f77712bb87ec1bec84002328 last 1, got word 00010600000000000000000000000000 last 1

The three-axes event's word 0 has energy 0, depth 0 and the three-layer
event's axis (x0 -1247, y0 -1274) where 5,900, depth 2 and x0 70, y0 -38,
dxdz -64716, dydz 16384 are expected, and the three-layer event returns one
empty word instead of energy 9,000 and depth 3.
full_event_after_two_cut_replays and three_cut_replays_with_a_discard_every_cycle
stop on the cell map's assertion when the full event writes its first
cells.
With that assertion taken out of a scratch copy of the old RTL, the full
event's words come out with low energies and depths (word 0: 12,389 and
22 for 20,212 and 25). In the three cut replays every discarded event
behind the second cut event finds the queue full, so their words
(sequence 50 first) are missing and the third cut event's words come in
their place.
The two discard_asks steps "after" behind a cut event, and
cut_event_closed_by_a_cell_first, lose the word of the discarded event
that asks one cycle after the start.
cut_event_closed_by_the_time_limit fails like the first step, and the two
steps that close a short event behind a cut replay return the three-layer
event's empty word.
The steps "before" and "at" behind a cut event pass on both RTLs, as they
must, because the discarded event gets no place either way. So do the
three uncut 272-cycle steps, which shows that the new RTL does not cut a
replay that fits.

Tile counts
-----------

``tests/queue_tiles.sh`` now runs late_replay after replay_queue at each
tile count, with the case written for that count. The run of
``tests/queue_tiles.sh --build /var/cache/egc/late/queue_tiles``, which
``make queue-tiles`` makes in the build folder::

    N_TILES 12
      replay_queue   4848 records   175 words  60 events  2 resets, about 14050 clk_core cycles
      PASS  /var/cache/egc/late/queue_tiles/n12/case/replay_queue.log
      late_replay  10932 records   202 words 117 events  0 resets, about 29108 clk_core cycles
      PASS  /var/cache/egc/late/queue_tiles/n12/case/late_replay.log
    N_TILES 16
      replay_queue   4848 records   211 words  60 events  2 resets, about 14050 clk_core cycles
      PASS  /var/cache/egc/late/queue_tiles/n16/case/replay_queue.log
      late_replay  10932 records   210 words 117 events  0 resets, about 29108 clk_core cycles
      PASS  /var/cache/egc/late/queue_tiles/n16/case/late_replay.log
    all runs passed

With ``--each --tiles 12 --cases late_replay`` all 16 steps pass one at a
time. On release 1.3's RTL at 16 tiles the script fails late_replay with
the same two word errors as above and the cell map's assertion, and passes
replay_queue.

N_TILES 13 and 15 lie outside the specification, which allows even counts
from 12 to 16 (`Clusterer specification`, section `Parameters`), and the
script refuses them. A copy of the script with that check removed built
both and ran late_replay, which failed at both counts: the full event of
full_event_after_two_cut_replays returns no word for its last seed, and
clus_last comes on the word before it.
The top builds N_TILES/2 columns of two tiles, so a 13th or 15th seed has
no tile. This says nothing about the replay.

Regenerated cases
-----------------

tests/cases/malformed and replay_queue were written again from
tests/gen_cases.py and come out byte for byte the same. The model's
self-test passes (40 tests), and ``signoff run signoff/egc_top.toml --only
lock,design,bench`` passes with the 11 bench runs.

Not checked
-----------

No event that keeps both the layer order and the spacing rule can need
more than 257 cycles. A 1,024-cell event fills all 512 beats, which leaves
no room for a layer run of one or two cells, and every split row needs one.
The uncut 272-cycle event therefore breaks the spacing rule (STATUS bit 1),
its words are malformed, and the bench compares only their sequence and
flags. That its replay sends every cell is not seen, and neither is which
cells a cut replay sends. Only the replay's length is checked, through the
discarded events behind it.

The per-step runs and the run without the cell map's assertion were made
with a shell loop and a scratch copy outside the repository, and are not
part of the test plan.
