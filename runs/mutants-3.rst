Mutants, third round
====================

The second round left eight survivors of the tile's draw and two of the
top's, each argued equivalent by reading the RTL and the mutated netlists
(see `Mutants, second round`, section `Survivors left`).
This round puts each of them through the equivalence checker.
The changes were taken from the newest mutants runs of the sign-off
command, whose survivors are those of the second round:
``build/signoff/egc_tile/mutants/mutants.csv`` and
``build/signoff/egc_top/mutants/mutants.csv``.

How a survivor is proved
------------------------

``tools/mutant_proofs.py`` writes the change into a copy of the module's
source, synthesizes the copy and proves it against the reference of the
original module, as the equivalence of the placed tile does.
The proof starts after one cycle of reset and holds ``scan_en`` at 0.
The module has no parameters of its own, so the proof holds for every
instance of it.
You run it for one level with the make lines below, after a mutants run
of that level:

.. code-block:: make

   # proofs of the mutants check's survivors
   MUTANT_PROOF_RUN = $(PYTHON) tools/mutant_proofs.py --threads $(THREADS) --wall 600 \
     --libs $(SS_LIBS) --synth-libs $(SYNTH_LIBS) --dont-use "$(SYNTH_DONT_USE)"
   .PHONY: mutant-proofs-tile mutant-proofs-top
   mutant-proofs-tile:
   	$(MUTANT_PROOF_RUN) --design designs/egc_tile.json \
   	  --csv $(BUILD)/signoff/egc_tile/mutants/mutants.csv --folder $(BUILD)/mutant_proofs/tile
   mutant-proofs-top:
   	$(MUTANT_PROOF_RUN) --design designs/egc_top.json \
   	  --csv $(BUILD)/signoff/egc_top/mutants/mutants.csv --folder $(BUILD)/mutant_proofs/top

These lines are not yet in the Makefile.
The runs below were made with the same options by hand, with 3 threads,
in ``/var/cache/egc/mutant_proofs/``.

The change text names a Yosys cell, so each edit was checked against the
mutated netlist of the draw (``mutated.v``, the cell that the mutant's
select bit drives).
Three of them act on more than their names say:

- Tile 96 inverts the result of the whole ``if (step[24])`` for
  ``dydz_hold_ok``, so the bit is stored inverted at step 24 and toggles in
  every cycle after it.
- Tile 9 forces bit 128 of the insert branch's value, which is also the
  word passed on from the west tile, so it is 1 in every cycle but the
  token's.
- Tile 13 does not name its slot in the change text. The netlist puts it
  at the comparator of slot 3.

A first run had the edits of tile 96 and tile 9 on the mutated input of
the multiplexer only. Both were mended and run again, and only the second
run is reported here.

The check of the checker
------------------------

Tile mutant 30 (``rtl/tile/egc_tile_pass2.sv:359``, ``word_done``
inverted) is caught by the bench. Run through the script, it gives:

.. code-block:: text

   mutant 30: not equal
       30 all      not equal     egc_tile_pass2, eqcheck exit 1, /var/cache/egc/mutant_proofs/bad/30
   mutant_proofs: 0 of 1 proved equal

The script exited 1, and eqcheck's report names ``word_done`` in frame 3.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 46

   * - mutant
     - change
     - verdict
     - evidence
   * - tile 0
     - link, bit 0 of the held ``gap`` inverted when it is 15
     - proved equal
     - ``Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
       certificate of mode reset, with registers free``
   * - tile 7
     - fit, ``early_run[0]`` inverted at the flip-flop's output
     - not equal
     - ``write_run[0]`` differs in frame 36
   * - tile 9
     - output, bit 128 of the cluster word forced to 1 outside the token
     - not equal
     - ``clus_next[128]`` differs in frame 3
   * - tile 13
     - axes, ``write_run[1]`` stuck at 1 at slot 3's comparator
     - not equal
     - ``slots[204]`` differs in frame 4
   * - tile 96
     - fit, ``dydz_hold_ok`` stored inverted and toggled
     - not equal
     - ``write_axis[0]`` differs in frame 58
   * - tile 100
     - fit, ``early_run`` loaded when ``step[6]`` is low
     - not equal
     - ``write_run[0]`` differs in frame 36
   * - tile 102
     - fit, ``dydz_hold`` loaded in every cycle
     - not equal
     - ``write_axis[52]`` differs in frame 42
   * - tile 112
     - link, ``waiting_valid`` cleared when the waiting run starts
     - not equal
     - ``next_energy[14]`` differs in frame 50
   * - top 2
     - tile pass 2, ``pending_fresh && !slope_load`` inverted
     - not equal
     - ``word[11]`` differs in frame 2136
   * - top 111
     - replay, ``token_wait_q[1]`` inverted at the flip-flop's output
     - undecided
     - ``INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
       used up its share at 535 s``

Tile 0 is closed by its proof. The change keeps ``gap`` at 14 or 15 where
the RTL holds 15, and ``gap`` has no reader but the comparison with
``SPACING`` (12).

A "not equal" here means that the module differs under inputs of its own
choice.
Each difference above comes from inputs that the second round argues the
design never gives the module: runs that start less than 12 cycles apart
in the fit, a waiting run that meets another run's end in the link, or a
reserved word bit that the merger drops.
The proofs do not settle whether those inputs can reach the module from
the top's pins, so these nine survivors stay open with the second round's
reasons.

Proofs in the tile's pass 1
---------------------------

The four survivors of the fit depend on runs that start at least 12
cycles apart, which the link of the same pass 1 enforces.
They were proved once more at ``egc_tile_pass1`` (``--context
egc_tile_pass1``, 150 s for each proof), where the fit gets its inputs from
the link and the window.
None was decided:

.. code-block:: text

      7 all      undecided     egc_tile_pass1, eqcheck exit 2
     96 control  undecided     egc_tile_pass1, eqcheck exit 2
    100 control  undecided     egc_tile_pass1, eqcheck exit 2
    102 control  undecided     egc_tile_pass1, eqcheck exit 2

Each ended as ``no answer within the budget ... no relation between the
registers was found``, so they stay survivors.
A larger budget was not tried.

Open
----

- Tiles 7, 9, 13, 96, 100, 102 and 112 and top 2 are not equal at their
  module, and no test step was written for them in this round. The
  reasons of the second round stand, and were not checked by simulation.
- Top 111 is undecided after 600 s at its module, and tiles 7, 96, 100 and
  102 after 150 s in pass 1. They stay survivors.
- Tiles 13 and 112 were not tried in pass 1, and no survivor was tried at
  the whole tile or the top.
- The edits were written by hand from the change text and the mutated
  netlist. A later mutants run whose change is not in the script's table is
  reported as not run, and fails.
- ``tests/gen_cases.py`` and the case files were not changed.
