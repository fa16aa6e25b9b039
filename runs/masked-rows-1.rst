Masked rows: a replay row without cells after each kind of beat
===============================================================

A tile passes the replay stream east through a register that loads only
while its west register or the register itself holds a marked beat (first,
last, a valid cell or a slot's close). The terms of its own beat make it
load the unmarked beat that follows a marked one, so that a beat is never
seen twice. A copy of the RTL in which one of those terms was joined to
the one before it with ``&&`` instead of ``||`` (``rtl/tile/egc_tile.sv``,
``(|replay_east[REPLAY_VALID_LSB +: 4]) &&
replay_east[REPLAY_SLOT_INFO_LSB + SLOT_CLOSE_OFF]``) passed every run of
the bench and every other step of ``make ci`` on commit d9186cf.

Cause
-----

Inside an event the replay sends one beat a cycle, and a beat is unmarked
only for a row of the cell map whose cells are all masked and that closes
no run. No case had such a row. A monitor bound into every tile of a
hand-built bench counted the cycles in which the tile's east register held
a marked beat while its west register held an unmarked one, which are the
only cycles in which those terms decide the load. On the eleven runs of
commit d9186cf every such beat was an end beat:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - marked beat ahead of an unmarked one, summed over the 14 tiles
     - all eleven runs, commit d9186cf
     - late_replay, commit 5f2edc6
   * - end beat
     - 2,700
     - 742
   * - first beat without cells or closes
     - 0
     - 14
   * - valid cells, no slot-0 close
     - 0
     - 14
   * - valid cells with a slot-0 close
     - 0
     - 0
   * - slot-0 close alone
     - 0
     - 28
   * - both slots' closes
     - 0
     - 14

With the faulty term a tile holds a beat of valid cells while masked rows
follow, and every tile east of it takes those cells again.

Fix
---

The bench run late_replay ends with a step, masked_rows_after_each_kind_of_row,
that sends one event with eight seeds in which whole rows of the cell map
are masked. Each masked row follows a row of another kind: the first row,
a row of valid cells inside a run, a row that closes one run, one that
closes two, and a split row of three runs. The masked cells lie on the
showers' lines, so that a tile that took any of them as valid would change
its word. The step was first a run of its own (commit 74589e5) and was
moved into late_replay (commit 5f2edc6), because the sign-off command
takes twelve bench runs at most and the event counters' configuration
adds one to egc_top's eleven.

``make masked-rows-broken`` builds the faulty copy and needs the
late_replay run to fail in that step:

::

    [cycle ...] ERROR in step masked_rows_after_each_kind_of_row: line 4 expected word
      00200021047bb146440077ff24001004 last 0, got word 00200021047bb146440077ff2400125c last 0
    BENCH FAIL: 4 errors (0 on the register port) in test late_replay
    masked-rows-broken: the late_replay run fails on the faulty copy with 4 word
      errors in step masked_rows_after_each_kind_of_row and 0 in other steps, as it must

The four wrong words are those of the seeds in tile columns 1 to 3, each
with the energy of its row of valid cells counted twice. On the RTL all
eleven runs pass (``make bench``), and late_replay passes with 12 and 16
tiles (``make queue-tiles``).

Sign-off function groups
------------------------

``make signoff-function`` on commit 5f2edc6 (sign-off command 1.6d), and
the same groups of egc_top_counters on its patched copy of that commit,
then the tile's mutants group alone:

::

    egc_tile          PASS lock, design, bench (13 items), coverage   lines 100%, branches 99.57%
    egc_top           PASS lock, design, bench (15 items), coverage, mutants
                      mutants 93.33% (survivors 11, 28), control 95.0% (survivor 104)
    egc_top_counters  PASS lock, design, bench (16 items), coverage, mutants
                      mutants 93.33% (survivors 11, 30), control 90.0% (survivors 94, 105)
    egc_tile mutants  OPEN 25 of 30 (survivors 0, 8, 9, 13, 24), control 85.0%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutants, all and control
     - release 1.4 (make-signoff-8)
     - commit 5f2edc6
   * - egc_top
     - 93.3%, 90%
     - 93.3%, 95.0%
   * - egc_top_counters
     - 93.3%, 90%
     - 93.3%, 90.0%
   * - egc_tile
     - 83.3%, 80%
     - 83.3%, 85.0%

The tile's replay register enable with the valid term of its west beat
inverted, a survivor of release 1.4 (103 of egc_top, 104 of
egc_top_counters), is now caught by late_replay in both. egc_top_counters
lists 105 (the ``closed_s7`` term of ``contribution_s7``'s clock enable
inverted) among its survivors, as its release 1.2 record does; release
1.4's record names 104 and not 105 there, and its mutant lists were not
kept, so which of them survived in that run is not known. The first
egc_top_counters run on commit 74589e5 failed its design check with 13
bench runs, the cause of the move.

Not covered
-----------

A copy without the slot-0 close term of the tile's own beat (the line
removed rather than joined) holds a beat whose only mark is that close
while masked rows follow, and the tiles east of it see the close again. In
a hand run of late_replay on such a copy every port of egc_top matched the
RTL's in each of the 31,409 clk_core cycles, although the first tile of
each row held a close in 4 cycles and each tile east of it took 6 close
beats where the RTL sends 2. The repeated close finds the open run at zero and no cell
inside, so it adds nothing to the word and counts no layer. No output can
show this copy by that reading; it rests on the reading and one run, not
on a proof. A row of valid cells that closes slot 0 ahead of a masked row
is not in any case.
