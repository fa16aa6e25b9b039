RTL equivalence with release 1.0, first run
============================================

This release adds clock enables to register groups of the tile and the
top, and a clock gate in front of the SRAM macro in ``egc_sram_256x64``.
Synthesis turns the plain enables into clock gates on the kit's
integrated cell.
None of it is meant to change a result at the ports.
This run asks the equivalence checker, module by module, whether the new
RTL is equal to that of release 1.0 (commit ``a5e989a``), with the clock
gates taken as enables.

How a module is compared
------------------------

``tools/rtl_equivalence.py`` lists the modules whose source text differs
between the commit and the work tree.
For each of them it writes a reference of the release's module, synthesizes
the release's and the new module with ``tools/synth.tcl`` (clock gates on,
as in the flow), and proves the new netlist against the release's
reference.
Only the new netlist enters the proof.
The release's synthesis shows that the old source still goes through the
same script.

The comparison is sequential, at the module's own ports, from the module's
reset on:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module has
     - start of the proof
   * - ``rst``
     - one cycle of ``rst``
   * - ``rst_west`` (``egc_tile``)
     - two cycles of ``rst_west``, because the tile registers its reset once
   * - ``rst_core_n``, ``rst_cfg_n``
     - both low for four cycles, through the two-stage synchronizers
   * - no reset
     - any power-up state of the new module must act as one of the release's

``scan_en`` is held at 0.
Where the new module has a ``scan_en`` that the release's lacks
(``egc_sram_256x64``, ``egc_cell_map``), the input is tied low in the new
netlist.
New outputs (``live_busy`` of the receiver, ``replay_busy`` of the replay)
have no counterpart and are left out of the comparison.
At the top, ``egc_tile`` is a box in both designs and is compared on its
own.
Modules that a changed module instantiates but that did not change are taken
as they are, inside the proof.
Each proof has a wall budget of 600 s and 2 or 3 threads.
A module that the checker can't finish in that time is undecided, which is
never a pass.

You run it with ``make rtl-equivalence``, which writes under
``build/rtl_equivalence``.
``RTL_EQUIV_ARGS="--module NAME --context ENCLOSING"`` proves a module at an
enclosing one, so that the module sees only the inputs that the design
gives it.
The include was not yet in the Makefile when the runs below were made, so
they named it with a second ``-f``, with ``RTL_EQUIV_BUILD`` in a scratch
folder outside the repository (``$OUT`` in the log excerpt) and with 2
proofs of 3 threads side by side for the first run and 3 of 2 for the
others.
The checker's own verdicts are in the log excerpt `Equivalence checker
output of run record rtl-equivalence-1`.

Results
-------

The first run took the work tree as it stood at its start.
Three files of the top changed while it ran (``egc_receiver``,
``egc_replay``, ``egc_seed_dispatch``), so the second run took the then
current tree for those, for ``egc_top``, and for the three modules whose
first proof could not run.
Two of these had a new input tied low by a literal that the checker does
not read, and the reference of the top lacked the declaration of
the tile that it boxes.
Both faults are mended in the script.
At the end of the work no RTL file differed from the second run's copy, and
every file outside those three was as in the first run, so the two runs
together cover the final tree.
An empty cell of the second run means the module was not run again.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - module
     - first run
     - second run
     - evidence
   * - ``egc_cfg_port``
     - proved equal
     - 
     - proved in 3 s, with both clocks and the port's reset
   * - ``egc_merger``
     - proved equal
     - 
     - proved in 123 s
   * - ``egc_tile_output``
     - proved equal
     - 
     - proved in 3 s
   * - ``egc_tile_pass1_link``
     - proved equal
     - 
     - proved in 3 s
   * - ``egc_seed_dispatch``
     - not equal
     - not equal
     - ``close_count[10]`` in frame 4, a data field of the close record, with
       ``close_valid`` low in both designs in every frame of the trace
   * - ``egc_tile_pass2_cell``
     - not equal
     - 
     - ``energy_out[12]`` in frame 8, a data field, with ``in_cylinder`` low
       in both designs in every frame of the trace
   * - ``egc_receiver``
     - not equal
     - not equal
     - ``live[59]``, a lane field of the live beat, in frame 8, with a
       trace that the checker marks as incomplete
   * - ``egc_tile_pass1_window``
     - not equal
     - 
     - ``energy[10]`` in frame 4, a data field that the link reads only with
       ``candidate`` or ``seed_cell``, with a trace marked as incomplete
   * - ``egc_tile``
     - not equal
     - 
     - ``live_east[100]``, a lane field of the live beat, in frame 8, with a
       trace marked as incomplete
   * - ``egc_sram_256x64``
     - could not run
     - not equal
     - the macro's clock pin ``u_ram.clk`` in frame 1
   * - ``egc_cell_map``
     - could not run
     - not equal
     - the macro's clock pin ``g_ram[0].u_sram.u_ram.clk`` in frame 2
   * - ``egc_pileup``
     - undecided
     - 
     - budget spent after 564 s
   * - ``egc_replay``
     - undecided
     - undecided
     - budget spent after 567 s
   * - ``egc_tile_pass1``
     - undecided
     - 
     - budget spent after 567 s
   * - ``egc_tile_pass2``
     - undecided
     - 
     - budget spent after 563 s
   * - ``egc_top``
     - could not run
     - not equal
     - the clock pin of an SRAM macro in frame 2, as in the cell map

Four of the sixteen modules are proved equal.
Both runs exit 1.

The script was also run on a copy of the RTL whose output stage samples the
token fields when no insertion comes (``if (!insert)``).
It reported ``egc_tile_output`` as not equal, at ``clus_next[107]`` in
frame 6, and exited 1.
``make rtl-equivalence-broken`` repeats this check.

Note that the pass of ``egc_cfg_port`` counts no tick of either clock
during its reset, as the checker's verdict line says.
Its proof starts from the power-up state with ``rst_cfg_n`` low, and the
four reset cycles of the job were not applied.
The two-clock proofs of ``egc_top`` did not get far enough for this to
matter.

Not equal at their own ports
----------------------------

The differences that the checker shows are of the kind that the new enables
bring.
A register that now holds instead of loading an idle value shows the old
value on an output whose valid is low, where the release showed the idle
value.
In ``egc_seed_dispatch`` and ``egc_tile_pass2_cell`` the checker's trace is
complete and shows it: the differing output is a data field, and its valid
(``close_valid``, ``in_cylinder``) is low in both designs throughout.
In ``egc_receiver``, ``egc_tile_pass1_window`` and ``egc_tile`` the
differing output is also a data field, but the checker marks its trace as
incomplete, and the trace does not show the valid bits at the frame of the
difference.
For these three, that the valid is low is a reading of the RTL, not
something that the checker showed.

The SRAM wrapper and the cell map, which holds eight of them, differ at the
macro's clock pin.
The checker takes a library clock gate as the enable of the flip-flops
behind it, but it compares a macro at its pins, so a gated macro clock is
a different pin value.
This is a limit of the comparison, not a difference that the checker found
at a port: whether the macro's ``rdata`` holds while its clock stands is
not in its timing model, and nothing here proves it.

Not decided
-----------

``egc_pileup``, ``egc_replay``, ``egc_tile_pass1`` and ``egc_tile_pass2``
ran out of their 600 s.
The checker found no relation between the registers of the two designs in
that time.
It names the registers that no reset sets as a possible reason.
No proof was run with the checker's weaker assumptions about them.

Proofs at an enclosing module were tried where the enclosing module is
small enough to hope for an answer.
``egc_tile_pass2_cell`` at ``egc_tile_pass2`` and
``egc_tile_pass1_window`` at ``egc_tile_pass1`` were both undecided after
566 s, as the enclosing modules are on their own.
For the modules of the top (``egc_receiver``, ``egc_seed_dispatch``,
``egc_pileup``, ``egc_replay``), the enclosing module is ``egc_top``, whose
proof fails at the SRAM clock pins before it reaches them.
``egc_tile`` has no enclosing module that a proof can take, because the top
holds fourteen tiles and boxes them.

For every module that is not proved equal, the locked testbench and the
mutants check stand in for the proof.
Neither was run for this record.
