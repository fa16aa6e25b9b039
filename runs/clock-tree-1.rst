Clock trees built for power
===========================

Release 1.1's candidate (commit 5ff5206, run record make-signoff-3) left
the tile's clock tree as release 1.0 had built it: BUFx12 alone, 541 of
them, drawing 2.47 mW of the recovered tile's 8.75 mW at TT on the
workload (run record power-2, section `What limits more`).
This record gives the attempts at both levels' trees, how each was judged,
and the one that was kept.

How the attempts were judged
----------------------------

Sign-off's power check simulates the routed netlist on the workload and
takes about 20 minutes a level.
The attempts were judged instead by ``make power-estimate-tile`` and
``make power-estimate-top`` (``flow/common/power_estimate.tcl``, an
OpenROAD session), which read a layout's DEF and SPEF and set the activity
file of an earlier sign-off run on every pin of the same name.
Pins that the new layout added or renamed, the new tree's buffers and new
repair buffers among them, take the activity that the timer propagates
from their inputs, so that a tree buffer switches as the clock or the
clock gate that drives it.
The activity came from the release run of commit 5ff5206
(``POWER_EST_FROM`` set to that run's sign-off folder, configurations
egc_tile_vt and egc_top_vt).

The estimate was first run on the layouts that sign-off had measured:

.. list-table::
   :header-rows: 1

   * - layout
     - estimate
     - sign-off's power check
   * - recovered tile of the release run of 5ff5206
     - 8.748 mW (leakage 0.024455 mW)
     - 8.751 mW (leakage 0.024455 mW)
   * - recovered top of the same run, its own cells and the SRAMs'
       Liberty power, tiles not counted
     - 18.788 mW
     - 17.748 mW

At the tile the estimate equals sign-off's figure to 0.003 mW.
At the top it reads 1.04 mW (5.9%) more, 0.67 mW of it on the port
buffers, 0.25 mW on the flops and 0.11 mW on BUFx4 cells; the cause was
not found.
The top's attempts below are therefore compared with each other only.
Each estimate is the closed layout, before the Vt-recovery ECO.

The tile
--------

Each attempt was built from the placed tile of commit b41405e with
``make final-tile`` at 4 threads, on the same RTL, synthesis and placement.
Timing is the flow's own at its final stage (setup at SS, hold at FF,
extracted as sign-off does).
The tree builder's report gives the buffers and the latency to the
registers at SS.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - latency at SS, skew, largest slew
     - setup, hold
     - cells
     - estimate, of it the tree
   * - BUFx12 alone, default clusters (release 1.1 candidate)
     - 541 BUFx12
     - 289.5 to 308.2 ps, 18.6 ps, 37.9 ps
     - +15.5 ps, +10.6 ps
     - 36,652
     - 8.818 mW, 2.466 mW
   * - BUFx4 to BUFx12 under a BUFx12 root, clusters of up to 30 sinks,
       slew aim 50 ps (kept)
     - 273: 208 BUFx6f, 33 BUFx12, 27 BUFx4, 5 BUFx8
     - 249.8 to 267.0 ps, 17.2 ps, 49.9 ps
     - +11.5 ps, +11.1 ps
     - 36,336
     - 7.893 mW, 1.428 mW
   * - the same cells, clusters of up to 48 sinks, slew aim 55 ps
     - 309
     - 273.2 to 283.1 ps, 9.9 ps, 54.4 ps
     - +11.8 ps, +12.7 ps
     - 35,939
     - 8.049 mW, 1.623 mW

The cause was the tree's leaves.
Built from BUFx12 alone with the tree builder's default clusters, 499 of
the 541 buffers were leaves that drove 8 to 12 registers each at a slew
of at most 37.9 ps, and each BUFx12 on an ungated branch drew 16 to
24 uW.
With buffers sized by load and leaf clusters of up to 30 sinks, the leaves
are mostly BUFx6f, and the tree's estimate falls by 1.04 mW, 11.8% of the
tile.
The clock gates then drive more wire and draw 0.08 mW more (0.404 against
0.321 mW), and the logic 0.10 mW more.
The slew aim of 50 ps at SS stays under sign-off's limit of 60 ps at TT.
Larger clusters at a slower slew took more buffers and a later tree, and
saved less.
The kept settings are in ``flow/tile/settings.tcl`` (commit 3b2f20e).

The top
-------

Each attempt was built from the placed top of commit b41405e over the
kept tile's views, with ``make final-top`` at 4 threads.
Those builds kept the top's synthesis made over the candidate tile's
view, because the synthesis stage did not then hash the tile's view
(mended in commit cd96640), so the three rows on the kept tile compare
trees on one and the same netlist, not the netlist that a clean build
gives; see `The top as built` below.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers, both clocks
     - setup at SS, hold at FF
     - estimate of the top's own cells and SRAMs, of it the tree
   * - release 1.1's tree (BUFx4 to BUFx24, default clusters and slew),
       over the tile of the candidate
     - 415
     - +39.7 ps, +10.0 ps
     - 18.910 mW, 3.594 mW
   * - the same tree over the kept tile (kept)
     - 396: 162 BUFx16f, 99 BUFx24, 52 BUFx12, 46 BUFx8, 37 BUFx4
     - +37.1 ps, +8.4 ps
     - 18.514 mW, 3.615 mW
   * - BUFx4 to BUFx16f under a BUFx24 root, clusters of up to 30 sinks,
       slew aim 50 ps
     - 675
     - +42.8 ps, +9.6 ps
     - 19.152 mW, 3.884 mW
   * - release 1.1's cells, slew aim 45 ps
     - 692
     - not read
     - 20.155 mW, 4.448 mW

The top's tree is long: its registers are clocked about 600 ps after the
port at SS, so that they meet the tiles' registers, whose clock pins
spread along the 686 um die and whose own trees add about 260 ps.
In the kept tree, 125 BUFx16f that each draw more than 8 uW, at or near
the full clock rate, draw 2.07 mW together.
Both attempts to build it for power gave the tree builder a slower slew
aim, and both took more buffers, mostly smaller ones that draw more
together.
Neither was kept, so the top's tree stays as release 1.1 built it.
On the same netlist, the kept tile's views saved 0.40 mW at the top
itself, in repair cells; a clean build does not keep that saving (below).

The top as built
~~~~~~~~~~~~~~~~

A clean build over the kept tile's views synthesizes the top anew and
builds release 1.1's tree with 450 buffers on clk_core and 15 on clk_cfg
(the pre-build of commit f5d1f0a at 12 threads, ``/var/cache/egc/pre13_build``).
Its estimate is 19.691 mW for the top's own cells and the SRAMs' Liberty
power, of it 3.846 mW in the tree, against 18.910 mW for the candidate.
Sign-off's power check of its recovered top (the run of that pre-build
that recorded the figures, split by ``make power-report-top``) gives the
top's own cells 10.449 mW against the candidate's 10.044 mW: the tree
3.893 against 3.644 mW, the gates 0.548 against 0.505 mW, flop clock pins
2.004 against 2.002 mW, register outputs 0.605 against 0.598 mW and logic
3.399 against 3.295 mW.
The top's own cells thus draw 0.41 mW more over the kept tile, while the
14 tiles draw 13.21 mW less (109.310 against 122.516 mW).
Why the new synthesis takes more tree buffers was not traced.

What was not tried
------------------

- A tree of the top with the registers' latency cut, which the tiles'
  clock pins far east of the port bind.
- The gates' placement by their flops. The placer already puts each gate
  among its flops, which the tile's leaf clusters show; it was not measured.
