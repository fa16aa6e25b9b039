Mutants, fourth round: the tile's survivor 24
==============================================

The release run of commit 5ff5206 (run record make-signoff-3) drew the
tile's mutants from the RTL of release 1.1 and caught 25 of 30, one short
of the bar of 26.
Four survivors are those of release 1.0 (draws 0, 8, 9 and 13, run record
mutants-3).
The fifth is new:

.. code-block:: text

   24,all,survived,,"rtl/tile/egc_tile_pass2.sv:376: bit 0 of 'close_s[6]' stuck at 1 in '|close_s[6]', in the logic of u_pass2.contribution_s7 (Yosys's $reduce_or, pin A, bit 0 of 2)"

The mutated netlist of that draw (``mutated.v`` in the run's mutants
folder) puts the reduction into the enable of both ``contribution_s7`` and
``counted_s7``, and not into ``closed_s7 <= |close_s[6]``, which has a
reduction of its own.
With it, both registers load in every cycle, as they did in release 1.0.

Sign-off's own proof of this draw ended without an answer within the
command's time, so it counts as a survivor; the command replaces a mutant
only when its proof shows that no output changes.

The equivalence checker
-----------------------

``tools/mutant_proofs.py`` now knows the draw's edit (commit 747aaf2).
It wrote the change into a copy of ``egc_tile_pass2`` and proved it
against the original module, after one cycle of reset with ``scan_en``
at 0, with 2 threads, in ``/var/cache/egc/mproof/24``.
It gave no answer in 502 s; the checker found no relation between the two
modules' registers (its own lines are in ``tools/logs/mutant-24.txt``).
A second run of the same job, with a budget of 900 s and the registers
that the reset leaves unset chosen after it, as the checker's report
suggested, gave no answer in 815 s either.

The invariant, proved by induction
----------------------------------

The enable rests on two facts:

1. Without a close in stage 6, ``contribution`` and ``counted`` are zero,
   since each slot's term is gated by its ``close_s[6]`` bit.
2. From the cycle after the first reset on, ``contribution_s7`` and
   ``counted_s7`` are zero whenever ``closed_s7`` is low.

Where the original enable (``rst``, a close in stage 6, or ``closed_s7``)
is low, the original registers hold zero by fact 2, and the mutant loads
``contribution[0] + contribution[1]`` and ``counted[0] + counted[1]``,
which are zero by fact 1.
Where the enable is high, both load the same value.
So the mutant's registers equal the original's in every cycle after the
first reset, and before any reset both start from zeros, as sign-off's
proofs do; no output can differ.

``tests/formal/pass2_contribution_proof.py`` (commit 24359c9) proves the
two facts with SymbiYosys (smtbmc with Yices, k-induction of depth 4) on a
copy of ``egc_tile_pass2`` with the facts put in as assertions and one
cycle of reset assumed at the start.
The facts rest only on the logic of these registers and on ``close_s[6]``
and ``excess_s6``, so the copy may give the kit's clock gate cell a model
that passes the clock: the proof then runs on one clock, and the gated
registers, which the facts do not read, load in every cycle.
The open proof tool stands in here because the equivalence checker was
seen to leave the draw undecided.

.. code-block:: text

   $ make pass2-proof
   pass2-proof: the enable's invariant: PASS (sby exit 0), log in /var/cache/egc/work/formal/pass2/sby.log
   $ make pass2-proof-broken
   pass2-proof: the false claim: FAIL (sby exit 2), log in /var/cache/egc/work/formal/pass2_bad/sby.log
   pass2-proof: SBY 23:47:25 [proof] engine_0.basecase: ##   0:00:00  Assert failed in egc_tile_pass2: egc_tile_pass2.sv:420.37-420.68 (_witness_.check_683)
   pass2-proof-broken: the false claim failed, as it must

The proof took about a second.
The false claim of ``pass2-proof-broken`` is that ``contribution_s7`` is
zero while ``closed_s7`` is high, which the first step after a close
refutes.
Both targets run among the own checks of ``make signoff``.

What stays open
---------------

- The mutant is not caught and can't be: no input changes an output.
  The design and the draw stay as they are, so the tile's mutants check
  stays at 25 of 30, and with it the tile is OPEN and the recovered
  configurations can't pass as releases (``signoff/pending``).
  Its pending row starts with 'tool:', since the sign-off command's proof
  is meant to replace such a mutant and did not decide it within its
  time; the proof above stands in.
- The proof is of the two facts; the step from them to the mutant's
  equivalence is the argument written above, not a machine proof.
- The survivors 0, 8, 9 and 13 are those of run record mutants-3, and
  nothing new was tried on them.
