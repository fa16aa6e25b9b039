Mutants of the top level
========================

The sign-off command drew 30 mutants over all modules and 20 more in
control logic, and ran the eight bench runs on each.

The first run (bench of commit 5c669ca) caught 25 of 30 over all modules,
one short of the bar of 85%, and passed the control bar.
Two of the survivors were in the tile's dividers: an inverted add or
subtract choice in the intercept divider of one tile, and an inverted carry
in the operand negation of another tile's intercept.
The bench's fits had intercepts near zero and remainders that never met a
step boundary, so a step that was one off did not reach a quotient bit.
The fits run gained a step with exact two-layer fits in every tile, with
integer intercepts of both signs and zero remainders (commit 13c440a).

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - after the exact-fit step
     - bar
   * - all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
     - 85%
   * - control logic
     - 15 of 20
     - 17 of 20
     - 70%

Survivors of the second run, each with what is known of it:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - status
   * - 2
     - tile pass 2, pending_fresh hold term inverted
     - open: needs a final axis that arrives while a slope copy is being
       loaded, which no run provokes
   * - 16
     - tile axis queue, slot select of the third axis
     - open: the mutated select only differs when three runs end within
       the queue's write window
   * - 20
     - divider of one tile's intercept, second step's choice inverted
     - open: the same inversion written into that one divider's RTL makes
       the fits, workload and findings runs fail, so the drawn mutant acts
       on a narrower part of the netlist than its name says; not found
   * - 32
     - tile window, seed-lane term stuck at 1
     - open: needs a lane-1 seed whose lane-0 neighbour in the same beat
       starts a new run in that tile
   * - 93
     - tile link, third run end in one beat
     - open: only a malformed stream can end three runs in one beat
   * - 99
     - top pileup, start of a job stuck at 1
     - open
   * - 111
     - top replay, one bit of the token wait counter inverted
     - open: a token that leaves up to 2 cycles early still finds every
       tile's word ready
