Mutants, second round
=====================

The sign-off command's mutants check was run at both levels on the bench of
the fits and malformed runs described below.
At the top, mutants are drawn from the whole block, so most tile mutants
act in one tile only and need a stimulus that reaches that tile's seed.
At the tile level every mutant acts in all 14 tiles, and the top's bench
tests it there.

Survivors before this round
---------------------------

The top draw had left seven survivors (see `Mutants of the top level`) and
the tile draw eleven, seven in the draw over all modules and four in
control logic:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 528 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Reading the mutated netlists showed that two top mutants act on less than
their names say.
Mutant 20 inverts only the carry input of the second step's adder in the
x0 divider of tile 6, and not the add or subtract choice, so the remainder
of every second step is one too low or too high.
Mutant 16 inverts bit 0 of write_run at the comparator of slot 1, not of
slot 2, so slot 1 takes A(0) and never A(1).

New steps
---------

Each step was tried first on the sign-off's own mutated bench, with the
mutant selected as in its repeat command, and on the real RTL.

.. list-table::
   :header-rows: 1

   * - run, step
     - stimulus
     - answers
   * - fits, last_run_alone_in_lane_1
     - 14 seeds a few units apart in layer 0 (SEED_EXCL at 0), and the
       event's last beat holds the last layer-0 cell in lane 0 and a single
       layer-1 cell that every tile links in lane 1, so two runs end in one
       beat with the fit engine idle
     - top 93
   * - fits, lane_1_runs_before_a_late_seed
     - layers 1 and 2 start in lane 1 while tiles 11 to 13 wait for seeds
       that come early in layer 2; it follows the step above, so those
       tiles still hold a fitted axis
     - top 32
   * - fits, steep_pairs_in_every_tile
     - a seed at z 3200 and a weak follower at z 3201 for every tile, so
       that D is below 2^17 and the intercept divides end on large
       remainders
     - top 20, tile 28
   * - fits, narrow_windows_three_runs_back
     - fourteen six-layer showers on lines 100 mm off the origin, with
       LINK_WINDOW of layers 4 and 5 at 10 and their cells moved by 5
       units, so runs 4 and 5 link only with A(1) and A(2) and not with the
       seed line
     - top 16 (also an RTL copy with slot 2 mis-selected)
   * - fits, odd_negative_slope_numerators
     - odd energies and steps of -1 or -3 units a millimetre, so the slope
       numerators are odd and negative and D is below 2^15
     - tile 5
   * - fits, largest_energies_in_one_cylinder
     - 44 cells of energy 65535 on one seed's line in layer 4, so the open
       run of pass 2 passes 2^21
     - tile 4
   * - malformed, discarded_first_beats_during_a_replay
     - five rounds of an event with 1,000 layer-0 cells, a short event 560
       cycles later and two early one-beat events after it; the rounds put
       a discarded first beat on every phase of the 9-cycle pileup job
     - top 99

The first beat of a discarded event names the other cell map set, whose
replay can still be running.
With mutant 99 the pileup multiplier starts a job in every idle cycle, and
a job that starts on that beat writes the short event's last level over a
level of the running replay.
That is the only way the mutant shows at the pins, which is why its step
sits in the malformed run.
The two events whose words change are well-formed, so the bench compares
their words in full.

The whole bench takes 6.4 s for the eight runs (registers 2.2 s, malformed
1.0 s, fits 0.7 s), against the limit of 40 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - top, all modules
     - 26 of 30
     - 29 of 30
     - 85%
   * - top, control logic
     - 17 of 20
     - 19 of 20
     - 70%
   * - tile, all modules
     - 23 of 30
     - 26 of 30
     - 85%
   * - tile, control logic
     - 16 of 20
     - 16 of 20
     - 70%

The top's run ended as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1040 s
         note: survivor 2 (all): rtl/tile/egc_tile_pass2.sv:200: 'pending_fresh && !slope_load' inverted
         note: survivor 111 (control): rtl/top/egc_replay.sv:472: u_replay.token_wait_q[1] inverted

The tile's run passed both bars, and failed only on its pending row for
the draw over all modules, which no longer has a failure under it and must
be removed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 437 s
         fail pending/all: nothing fails under the pending row egc_tile:mutants:all: remove the row

Survivors left
--------------

Each survivor below changes nothing that a legal stream can show at the
pins, for the reason given.
The sign-off's proof replaced none of them. It starts from zeros with any
input sequence, and either found a difference there that the bench's
streams can't make or did not finish within its time.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - reason
   * - top 2
     - tile pass 2, pending_fresh hold term inverted
     - The slope copy is then made in every idle cycle instead of once, and
       during a replay pending_fresh toggles, so after a replay the copy can
       come one cycle later. Every copy takes the same pending slopes, and
       the next replay starts at least 32 cycles after the last one ends.
   * - top 111
     - top replay, bit 1 of the token wait counter inverted
     - The counter then runs 13, 14, 15, 12, 9 and so on, and still reads
       zero exactly 16 cycles after the end beat; it has no other reader.
   * - tile 0
     - tile link, bit 0 of the idle gap count inverted
     - An idle gap toggles between 14 and 15, and a run can start at 12 or
       more either way.
   * - tile 7
     - tile fit, early_run bit 0 read inverted
     - The held bit toggles in every cycle between steps 6 and 16, nine
       times, so step 16 reads the right run. Runs start at least 12
       cycles apart, so no second load comes between.
   * - tile 9
     - tile output, bit 128 of an inserted word stuck at 1
     - The bit is word bit 126, which is reserved. The merger keeps only
       the defined fields of each word and sends the reserved bits as 0.
   * - tile 13
     - tile axes, write_run bit 1 stuck at 1 at slot 3
     - Slot 3 also takes A(1), A(5) and so on. A(4k+1) is written after
       run 4k+2 has read slot 3, and run 4k+2 is its only reader.
   * - tile 96
     - tile fit, dydz_hold_ok loaded inverted
     - The bit is stored inverted at step 24 and toggles back at step 25,
       so the write at step 26 reads it right.
   * - tile 100
     - tile fit, early_run loaded in every cycle but step 6
     - The wrong run is written only when the next run starts less than
       16 cycles later. In a legal event only the last run waits that
       close, and no later run reads the slot it writes. In a malformed
       event the axis is not compared.
   * - tile 102
     - tile fit, dydz_hold loaded in every cycle
     - The divider's result stays until the next run's load, which is at
       the earliest the edge after step 25, so step 26 reads this run's
       result.
   * - tile 112
     - tile link, a run that ends while the waiting run starts is lost
     - Only the last run of an event waits, and no run ends after it in
       that event. Two runs meet there only in a malformed stream, whose
       axes are not compared.

Not checked
-----------

The arguments above were made by reading the RTL and the mutated netlists,
and were checked by simulation only for top 111 (both counters, with end
beats at random times).
Only top 16 was also emulated in a copy of the RTL. The other steps were
shown to fail only on the sign-off's mutated netlists and to pass on the
real RTL.
The step for top 99 covers every phase of the pileup job only while a
job takes 9 cycles; this was checked by shifting the step by 2 to 18
cycles, and each shift failed on the mutant.
The step for top 32 depends on the step before it in the fits run.
