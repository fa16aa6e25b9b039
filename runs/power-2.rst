Dynamic power of release 1.1
============================

Release 1.0 drew 214.9 mW at TT on the workload run, and 54.1 mW of it
went to flop clock pins at edges where the register kept its value
(run record power-1).
Release 1.1 clocks each register group only while it may take a new value,
clocks each SRAM only in a cycle with an access, and times and extracts the
layout steps as sign-off does.
This record gives the power by group and by unit after these changes, and
each change's expected and measured saving.

The figures come from sign-off's power check (``power_mw``, TT, the
workload run, mode func), split by ``make power-report-tile`` and
``make power-report-top`` as in run record power-1.
The closed levels' figures are those of the release run (run record
make-signoff-3).
The recovered tile's figures come from a sign-off run, with the main
checks, of the recovered tile of the working build of commit 5ff5206,
whose tile and recovered tile equal the release run's byte for byte, and
the recovered top's from such a run of the release run's own recovered top
(both with ``--record``, whose rows the release runs compare with).
The split by group and by unit was made by ``make power-report-tile`` and
``make power-report-top`` on those runs' power folders.
The release figures of 1.0 are those of run record power-1.

Power by level
--------------

.. list-table::
   :header-rows: 1

   * - level
     - 1.0 closed
     - 1.0 after Vt recovery
     - 1.1 closed
     - 1.1 after Vt recovery
     - change after Vt recovery
   * - egc_tile
     - 11.225 mW
     - 11.170 mW
     - 8.821 mW
     - 8.751 mW
     - -21.7% (target at least -15%, at most 9.49 mW)
   * - egc_top, the block with 14 tiles
     - 215.803 mW
     - 214.912 mW
     - 161.353 mW
     - 160.263 mW
     - -25.4% (target at least -12%, at most 189.1 mW)

Tile by group
-------------

.. list-table::
   :header-rows: 1

   * - group
     - 1.0, after Vt recovery (mW)
     - 1.1, after Vt recovery (mW)
   * - flop clock pins
     - 4.963
     - 2.234
   * - clock tree buffers
     - 2.468
     - 2.467
   * - clock gates
     - 0.047 (27 gates)
     - 0.321 (134 gates)
   * - register outputs
     - 0.823
     - 0.829
   * - combinational logic
     - 2.869
     - 2.901
   * - total
     - 11.170
     - 8.751

Tile by unit, after Vt recovery, in mW (the unnamed clock tree buffers
count with the chain unit, because their names carry no module):

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - 1.0
     - 1.1
   * - chain (and the clock tree)
     - 1,334 / 1,335
     - 3.208
     - 3.809
   * - pass-2 cell
     - 672
     - 1.768
     - 0.570
   * - det
     - 319
     - 1.572
     - 1.576
   * - pass 2
     - 863 / 867
     - 1.420
     - 0.287
   * - divider
     - 628
     - 1.181
     - 1.215
   * - window
     - 394
     - 0.982
     - 0.740
   * - sums
     - 401
     - 0.313
     - 0.336
   * - link
     - 134
     - 0.305
     - 0.041
   * - pass 1 (final axis, event ends)
     - 122
     - 0.182
     - 0.014
   * - fit
     - 89
     - 0.154
     - 0.088
   * - axes
     - 340
     - 0.066
     - 0.071
   * - output
     - 14
     - 0.019
     - 0.003

Top by group
------------

.. list-table::
   :header-rows: 1

   * - group
     - 1.0, after Vt recovery (mW)
     - 1.1, after Vt recovery (mW)
   * - flop clock pins
     - 4.583
     - 2.002
   * - clock tree buffers
     - 4.303
     - 3.644
   * - clock gates
     - 0.144 (245 gates)
     - 0.505 (368 gates)
   * - register outputs
     - 0.629
     - 0.598
   * - combinational logic
     - 3.550
     - 3.295
   * - SRAMs, Liberty
     - 25.319
     - 7.704
   * - SRAMs, the limits' 2.5 mW each
     - 20.000
     - 20.000
   * - 14 tiles, each at its own sign-off
     - 156.384 (11.170 each)
     - 122.516 (8.751 each)
   * - total
     - 214.912
     - 160.263

Top's own cells by unit, after Vt recovery, in mW (the clock tree buffers
that carry no module name count under "own"):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0
     - 1.1
   * - cell map, without the SRAMs
     - 0.942
     - 0.789
   * - own (unnamed clock tree and top-level registers)
     - 3.498
     - 2.587
   * - replay
     - 3.127
     - 1.323
   * - receiver
     - 2.154
     - 1.933
   * - seed dispatch
     - 1.366
     - 1.124
   * - pileup
     - 0.765
     - 0.768
   * - merger
     - 0.548
     - 0.279
   * - register file
     - 0.540
     - 1.044
   * - register port
     - 0.175
     - 0.054

The register file's share nearly doubled although its logic did not
change; its 2,093 flops were already behind their own gates in release
1.0. The report puts more of the clk_core tree's buffers at them now; this
was not traced further.


Changes and their savings
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - expected
     - measured
   * - SRAM clocks gated by their access (egc_sram_256x64 through
       egc_clock_gate, sized up to ICGx4 at the top)
     - 17.6 mW: the SRAMs' clock pins drew 24.1 mW while an access comes
       in 27% of cycles
     - the SRAMs' Liberty power 25.32 to 7.70 mW (17.6 mW)
   * - tile register groups clocked only while they may take a new value
       (east chain registers, pass 2 and its cells, window, link, final
       axis), 107 inferred gates in front of 4,487 of the 5,315 flops
       with the 27 instantiated ones
     - about 2.4 mW a tile from the groups' flop counts and open shares,
       less the 0.6 mW of the west chain registers, which stay ungated
       (review case G1)
     - 2.73 mW less on the flops' clock pins (4.963 to 2.234 mW), 0.27 mW
       more in the gates (0.047 to 0.321 mW), the tree unchanged (2.47
       mW); the closed tile 11.225 to 8.821 mW
   * - top register groups clocked only while they may take a new value
       (row entries, replay, receiver, seed dispatch, merger, pileup,
       register port), 115 inferred gates
     - about 1.3 mW of the top's own 13.3 mW
     - the top's own cells 13.21 to 10.04 mW after Vt recovery (3.17 mW): flop clock pins 4.58 to 2.00 mW, the tree 4.30 to 3.64 mW, logic 3.55 to 3.30 mW
   * - layout steps timed and extracted as sign-off does (run record
       rc-fit-1)
     - cells that the flow had upsized or made faster for slack that
       sign-off did not need
     - the closed tile's SLVT share 9.1% to 3.5% and its leakage at TT
       38.6 to 26.3 uW; the flow's final setup now equals sign-off's
       (+15.5 ps on the tile)
   * - Vt-recovery ECO, unchanged in method
     - leakage
     - tile 8.821 to 8.751 mW, leakage at TT 26.3 to 19.4 uW; the top's own cells' leakage at TT 46.5 to 17.5 uW

What limits more
----------------

The tile's clock tree draws 2.47 mW, 28% of the recovered tile: 541
BUFx12 buffers, because the tile's tree is built from that one buffer
size, which the tree builder also puts behind the gates (release 1.0 had
264 at the same power).
A tree built for power, with smaller buffers behind the gates and the
gates placed by their flops, is the largest saving left in the tile and
was not tried in this release.
The west chain registers (666 flops a tile, about 1.0 mW of clock-pin
power) stay ungated, because their enable could only come from the late
west ports (review case G1); the live stream is busy in 91% of cycles, so
its registers gain little anyway.
The divider and determinant (2.8 mW) already sit behind the instantiated
gates of release 1.0 and switch in most cycles of an event.
The top's clk_core tree draws 3.64 mW of its own cells' 10.04 mW across
the 686 um die; it was built as in release 1.0 and not rebuilt for power.
The SRAMs' 27.7 mW is now mostly the limits' 2.5 mW each, which no design
change moves.

Sign-off notes
--------------

The tile's mutants check caught 25 of 30 draws, one short of its bar.
Four survivors are those of release 1.0 (run record mutants-3).
The fifth, draw 24, holds bit 0 of ``close_s[6]`` at 1 in the enable of
``u_pass2.contribution_s7``, so that register loads in every cycle, as it
did in release 1.0.
Without a close, both ``contribution[0]`` and ``contribution[1]`` are zero,
so the loaded value equals the held one and no output can change.
The command's proof of this draw runs under a limit of 20 s of CPU, and
its log was empty, so the draw counts as a survivor.
No test can catch it, and the design and the draw stay as they are, so
the miss stands in ``signoff/pending``.

The ECO keeps 5 ps of setup in its own timing; on the recovered tile it
read +4.99 ps and sign-off +4.922 ps, which the ECO configurations' goal
of 4.5 ps allows for.

The top misses hold in the shift mode at FF by 2.452 ps, from scan_in[35]
to ``u_cfg_port.wdata_q[7]``, the first scan flop of the clk_cfg chain.
The functional constraints give the scan inputs no hold check in the layout
steps, so no step repaired the path, and the register port's data flops
now sit behind an inferred clock gate whose clock arrives later.
An earlier top of the working build kept +0.1 ps there in flat timing;
the release run's top, synthesized against the final tile's views, misses.

The flow's extraction now equals sign-off's: on the release run's layouts
the flow's SPEF and sign-off's SS.spef of the same DEF differ only in
their date line, at the tile and at the top.

Commit c807590's message gave 121 inferred gates in front of 4,906 flops;
those counts were of an earlier version of the tile RTL, in which the west
chain registers were gated too. The released tile has 107 inferred gates
beside its 27 instantiated ones, and 4,487 of its 5,315 flops behind a
gate.

Not measured
------------

- Glitch power: sign-off's activity comes from a run without cell delays.
- The SRAMs' power is their Liberty's plus the 2.5 mW each that the
  limits give, so the top's figures are estimates on the SRAMs' part.
- The split of a flop's power into its clock pin and the rest comes from
  the project's own session (``flow/common/power_split.tcl``), which stills
  the data pins' own internal power only.
