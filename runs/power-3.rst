Dynamic power of release 1.1, with the tile's tree built for power
==================================================================

Release 1.1's candidate (commit 5ff5206, run records power-2 and
make-signoff-3) gated the register groups and the SRAM clocks of both
levels, but kept the tile's clock tree of release 1.0.
Release 1.1 also builds the tile's tree for power (run record
clock-tree-1).
This record gives the power by group and by unit of release 1.1 after
its Vt recovery, against release 1.0 and the candidate, and the saving of
the tree.

The figures come from sign-off's power check (``power_mw``, TT, the
workload run, mode func) of the recovered levels of the pre-build of
commit f5d1f0a (``/var/cache/egc/pre13_build``), the runs that recorded
the recovered configurations' figures in ``runs/signoff.csv``, split by
``make power-report-tile`` and ``make power-report-top`` on those runs'
power folders.
The release run (run record make-signoff-4) builds the same layouts and
gives the same power figures, as that record shows.
The figures of release 1.0 and of the candidate are those of run record
power-2.

Power by level, after Vt recovery
---------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - 1.0
     - 1.1 candidate
     - 1.1
     - change from 1.0
   * - egc_tile
     - 11.170 mW
     - 8.751 mW
     - 7.808 mW
     - -30.1% (target at least -15%, at most 9.49 mW)
   * - egc_top, the block with 14 tiles
     - 214.912 mW
     - 160.263 mW
     - 147.461 mW
     - -31.4% (target at least -12%, at most 189.1 mW)

Tile by group
-------------

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 (mW)
     - 1.1 candidate (mW)
     - 1.1 (mW)
   * - flop clock pins
     - 4.963
     - 2.234
     - 2.230
   * - clock tree buffers
     - 2.468 (264)
     - 2.467 (541)
     - 1.429 (273)
   * - clock gates
     - 0.047 (27 gates)
     - 0.321 (134 gates)
     - 0.404 (134 gates)
   * - register outputs
     - 0.823
     - 0.829
     - 0.828
   * - combinational logic
     - 2.869
     - 2.901
     - 2.917
   * - total
     - 11.170
     - 8.751
     - 7.808

Tile by unit, in mW (the unnamed clock tree buffers count with the chain
unit, because their names carry no module):

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - 1.0
     - 1.1 candidate
     - 1.1
   * - chain (and the clock tree)
     - 1,335
     - 3.208
     - 3.809
     - 3.222
   * - det
     - 319
     - 1.572
     - 1.576
     - 1.561
   * - divider
     - 628
     - 1.181
     - 1.215
     - 1.183
   * - window
     - 394
     - 0.982
     - 0.740
     - 0.554
   * - pass-2 cell
     - 672
     - 1.768
     - 0.570
     - 0.518
   * - sums
     - 401
     - 0.313
     - 0.336
     - 0.323
   * - pass 2
     - 867
     - 1.420
     - 0.287
     - 0.237
   * - fit
     - 89
     - 0.154
     - 0.088
     - 0.086
   * - axes
     - 340
     - 0.066
     - 0.071
     - 0.072
   * - link
     - 134
     - 0.305
     - 0.041
     - 0.037
   * - pass 1 (final axis, event ends)
     - 122
     - 0.182
     - 0.014
     - 0.012
   * - output
     - 14
     - 0.019
     - 0.003
     - 0.003

The report gives a named tree buffer to the unit of the registers that
it drives, so some of the tree's saving shows in the window, the pass-2
cells and pass 2, and the rest in the chain.

Top by group
------------

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 (mW)
     - 1.1 candidate (mW)
     - 1.1 (mW)
   * - flop clock pins
     - 4.583
     - 2.002
     - 2.004
   * - clock tree buffers
     - 4.303
     - 3.644
     - 3.893 (469)
   * - clock gates
     - 0.144 (245 gates)
     - 0.505 (368 gates)
     - 0.548 (368 gates)
   * - register outputs
     - 0.629
     - 0.598
     - 0.605
   * - combinational logic
     - 3.550
     - 3.295
     - 3.399
   * - SRAMs, Liberty
     - 25.319
     - 7.704
     - 7.703
   * - SRAMs, the limits' 2.5 mW each
     - 20.000
     - 20.000
     - 20.000
   * - 14 tiles, each at its own sign-off
     - 156.384 (11.170 each)
     - 122.516 (8.751 each)
     - 109.310 (7.808 each)
   * - total
     - 214.912
     - 160.263
     - 147.461

Top's own cells by unit, in mW (the clock tree buffers that carry no
module name count under "own"):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0
     - 1.1 candidate
     - 1.1
   * - cell map, without the SRAMs
     - 0.942
     - 0.789
     - 0.780
   * - own (unnamed clock tree and top-level registers)
     - 3.498
     - 2.587
     - 2.605
   * - replay
     - 3.127
     - 1.323
     - 1.402
   * - receiver
     - 2.154
     - 1.933
     - 2.032
   * - seed dispatch
     - 1.366
     - 1.124
     - 1.138
   * - pileup
     - 0.765
     - 0.768
     - 0.935
   * - merger
     - 0.548
     - 0.279
     - 0.228
   * - register file
     - 0.540
     - 1.044
     - 1.148
   * - register port
     - 0.175
     - 0.054
     - 0.048

The cell map's 0.780 mW is its 28.483 mW less the SRAMs' 27.703 mW.
The report of release 1.1 also lists 0.130 mW of cells that drive ports
alone and 0.003 mW in the reset synchronizer, which the candidate's
report did not list apart; they are left out of this table.

The change and its saving
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - expected
     - measured
   * - the tile's tree built for power: buffers sized by load from BUFx4
       to BUFx12 under a BUFx12 root, leaf clusters of up to 30 sinks at a
       slew aim of 50 ps at SS (commit 3b2f20e)
     - 1.04 mW less in the tree and 0.93 mW less for the closed tile, from
       the workload estimate on the candidate's activity (run record
       clock-tree-1)
     - the recovered tile 8.751 to 7.808 mW (0.943 mW): the tree 2.467 to
       1.429 mW, the gates 0.321 to 0.404 mW, logic 2.901 to 2.917 mW;
       at the block the tiles 122.516 to 109.310 mW, and the top's own
       cells 10.044 to 10.449 mW, with a tree of 469 buffers from a new
       synthesis over the new tile view

The top's own cells now draw 0.41 mW more, most of it in a tree that the
tree builder made larger on the new synthesis; why was not traced.

The tile's Vt recovery
----------------------

The ECO ran unchanged in method (``make eco-tile eco-top``):

- tile: 36,336 cells, SLVT 3.6% to 3.2%, RVT 51.6% to 75.3%, leakage at
  TT of its own cells 26.607 to 19.901 uW, setup in the ECO's own timing
  +11.51 to +5.00 ps;
- top: 44,499 cells, SLVT 10.2% to 1.8%, RVT 75.5% to 92.2%, setup in the
  ECO's own timing +54.57 to +4.99 ps.
