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
       30 all      not equal     egc_tile_pass2, differs, /var/cache/egc/mutant_proofs/bad/30
   mutant_proofs: 0 of 1 proved equal

The script exited 1, and the equivalence checker's report names
``word_done`` in frame 3.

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
     - proved equal by the equivalence checker, from the reset with
       registers free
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
     - no answer after 535 s of the checker's budget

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

      7 all      undecided     egc_tile_pass1, no answer
     96 control  undecided     egc_tile_pass1, no answer
    100 control  undecided     egc_tile_pass1, no answer
    102 control  undecided     egc_tile_pass1, no answer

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

Survivors at the ports
----------------------

Each open survivor was traced from its counterexample back to the ports of
egc_top.
In every counterexample the module gets inputs that the design never gives
it: the fit starts runs one or two cycles apart, the axis queue is written
in consecutive cycles, the link sees a run end in every cycle, and pass 2
gets a replay's first beat in the cycle after an end beat.
Six of the nine can't reach a port with any stream.
The other three reach the cluster words, but only the axis fields of a
malformed event's words, which `Interface of egc_top`, section `Cluster
stream`, leaves undefined and the testbench does not compare.
No bench step can kill any of them, so none was added, and
``tests/gen_cases.py`` and the case files are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - what the difference needs
     - what keeps it from the pins
   * - tile 7
     - a second load of ``early_run`` between steps 6 and 16 of a run, so
       two starts less than 10 cycles apart
     - The link starts a run only once its gap count has reached 12
       (``SPACING``), so the fit's starts are at least 12 cycles apart
       whatever the stream holds.
   * - tile 96
     - another step 24 in the cycle after the run's own, so two starts
       one cycle apart
     - the link's gap count, as for tile 7
   * - tile 102
     - the next run's dydz divide loaded before step 25 of the run ahead,
       so two starts at most 11 cycles apart
     - the link's gap count, as for tile 7
   * - tile 100
     - two runs that start 12 to 15 cycles apart, then a later run whose
       window reads the slot that the first should have written
     - In a well-formed event only the last run can start less than 16
       cycles after the run ahead, and no window reads a slot after it. A
       layer spacing fault reaches the case, and the event is malformed.
   * - tile 13
     - slot 3 read by run 4k+6 before A(4k+3) is written, so layer 4k+6
       less than 30 cycles after layer 4k+4
     - Reached only with a layer spacing fault, as for tile 100.
   * - tile 112
     - a run end in the cycle in which the waiting run starts, so three
       run ends within 12 cycles
     - In a well-formed event only the last run waits, and no run ends
       after it. A layer spacing fault reaches the case.
   * - tile 9
     - a reader of word bit 126 (bit 128 of the cluster beat) east of the
       tile
     - No tile reads it, because the output logic takes only the token bit
       and the token's fields from the west. The merger keeps bits 103:0
       and 117:116 of each word and sends the reserved bits as 0.
   * - top 2
     - a replay's first beat one or two cycles after the end beat of the
       replay before, with a final axis taken during that replay
     - The slope copy comes one cycle late at most, and the replay starts
       an event at least 32 cycles (``REPLAY_GAP``) after the previous end
       beat.
   * - top 111
     - no counterexample, the proof is undecided
     - The counter is loaded with 15 at every end beat and read only while
       a token is pending, which only an end beat sets. The mutated counter
       reads 13, 14, 15, 12, 9 and so on, and reads zero in the same cycle
       as the real one, 16 cycles after the end beat.

Words of the mutants in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants benches of both levels were built again in
``/var/cache/egc/mut_tests/sim`` (tile) and ``/var/cache/egc/mut_tests/simtop``
(top), from the draw's mutated netlists, with a copy of the testbench that
prints every east word.
Each mutant, chosen with ``+signoff_mutant``, was run beside the same bench
with no mutant, and the words were compared field by field.
The tile mutants ran on two malformed stimuli written from the reference
model by scratch generators kept in that folder, outside the repository:

- probe 1, 40 events of 8 to 14 layers with four showers and layer spacings
  of 2 to 16 cycles (160 words, all malformed)
- probe 2, the fourteen offset lines of the fits run's
  ``narrow_windows_three_runs_back`` step with one layer spacing of 13
  cycles, and a seven-layer form of them with LINK_WINDOW of layer 6 at 10
  and one spacing of 12, each beside the same event with every spacing at
  16 (56 words, 28 malformed)

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - mutant
     - probe 1
     - probe 2
   * - tile 100
     - no difference
     - x0 and dxdz in all 14 words of event 1
   * - tile 13
     - no difference
     - all four axis fields in all 14 words of event 2
   * - tile 112
     - all four axis fields in 9 words of 4 events
     - no difference
   * - tiles 7, 96, 102 and 9
     - no difference
     - no difference

Every word that differs belongs to an event with malformed set. Word
counts, last flags, cycles and every defined field were the same, and every
run ended with ``BENCH PASS``.
Top 2 and top 111 were run on the case files of the tree in eight runs
(workload, findings, fits, malformed, registers, reset_core, reset_cfg and
random, 611 words), and no word differs in any field.
The reset_order run fails on this build with no mutant as well (``read of
0x05 returned 00000fdb, expected 000000a4``), because the top's mutated
netlist was drawn before the register port changed, so it was left out.

Proofs in a larger context
~~~~~~~~~~~~~~~~~~~~~~~~~~

Tiles 7, 96 and 102 were proved again at ``egc_tile_pass1``, the smallest
module that holds the link's gap count, with ``--context egc_tile_pass1
--wall 900 --threads 1`` and the options of the make lines above, one
folder a mutant in ``/var/cache/egc/mut_tests/proofs/``:

.. code-block:: text

      7 all      undecided     egc_tile_pass1, no answer
     96 control  undecided     egc_tile_pass1, no answer
    102 control  undecided     egc_tile_pass1, no answer

Each ended with no answer after 831 s (830 s and 832 s for the other
two), with no relation found between the registers.
The checker's report adds that the proof may hold if the registers that
the reset leaves unset are chosen after it.
That setting lets something off, is not in the script, and was not tried.
Top 111 was proved again at its own module, egc_replay, which holds the
counter's load and its one reader, with ``--wall 900 --threads 1``:

.. code-block:: text

    111 control  undecided     egc_replay, no answer

It ended with no answer after 773 s, with ``token_wait_q[1]`` paired by
name and differing, as in the first run.
No proof was tried for tiles 13, 100 and 112, whose difference reaches the
pins, nor for tile 9 and top 2, whose invariants lie in the merger and the
replay of egc_top, above any tile context.
Note that the equivalence checker on one thread kept about two cores busy (200% in
``ps``), so three proofs side by side take about six.

Still open
~~~~~~~~~~

- All nine stay survivors of the draw. Tiles 7, 96 and 102 and top 111 have
  undecided proofs. Tile 9 and top 2 rest on the reasons above and on the
  simulation, with no proof.
- Tiles 13, 100 and 112 change only fields that the interface leaves
  undefined in a malformed word. No step can kill them while the testbench
  compares only the defined fields.
- Tile 9 is not seen through the scan chain either, because the bench holds
  ``scan_en`` at 0. A scan capture was not tried.
- The real bench (``tests/run_bench.sh``) and the sign-off's design and
  bench groups were not run, because no case file changed.

The checker's own messages and exit codes of these proofs are in
``tools/logs/mutants-3.txt``.
