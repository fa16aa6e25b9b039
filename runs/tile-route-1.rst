Tile routing: clock tree, route and first sign-off
==================================================

The tile was taken from placement through the clock tree, global and
detailed routing to a final database, DEF, netlist, SPEF, GDS and its
views for the top, and the whole sign-off was run on three layouts in
turn.
Scripts of the commit that adds this record, with ``make final-tile``,
``make gds-tile`` and ``make abstract-tile`` at five threads.
The figures below are those of the third layout unless a column says
otherwise.
Timing in the flow is the tile alone, SS for setup and FF for hold, 5%
derates, 30 ps setup and 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - cells, area
     - notes
   * - placement
     - +23.6 ps
     - not timed at FF
     - 31,866, 4,830 um2, 63%
     - ideal clock, estimated wires
   * - clock tree and repair
     - +5.0 ps
     - +10.0 ps
     - 33,222, 5,020 um2, 65%
     - 264 BUFx12 (RVT), 5 to 6 levels, 1,083 hold buffers
   * - global route, before repair
     - -3.6 ps (TNS -12.8 ps)
     - +2.0 ps
     - 
     - 
   * - global route, repaired
     - +1.2 ps
     - +10.5 ps
     - 33,616, 5,060 um2, 66%
     - 394 more hold buffers
   * - detailed route and repair on extracted wires
     - +5.8 ps
     - +12.9 ps
     - 33,985, 5,091 um2, 66%
     - 369 more hold buffers, one round
   * - final, extracted again
     - +5.8 ps
     - +12.9 ps
     - 33,985, 5,091 um2, 66%
     - SLVT 9.1%, LVT 40.8%, RVT 50.1%
   * - sign-off
     - +11.2 ps
     - +12.4 ps
     - 33,985, 5,057 um2, 66.4%
     - TT hold +22.9 ps, SS hold +37.5 ps

The tree was estimated with M5's resistance, and the tree builder
reported 250 to 262 ps of latency with 11.6 ps of skew.
On the extracted wires the registers' latency is 213 to 267 ps at SS and
110 to 144 ps at FF (early and late derates included), and sign-off read
a mean latency of 236 ps at SS and 125 ps at FF, 16.6 ps of skew, 8.4 ps
of port skew and 26.6 ps of clock slew.
The clock gates are clocked about 140 ps before the last register, as
the tree balances their branches.
Global routing kept 25% of every layer in reserve and ended with three
gcell edges one track over that reserve, near (17, 76) um, and none over
the real tracks.
The most crowded layers, M4 and M6, were 43% used.
Detailed routing ended with no violation, no antenna violation and no
wiring fault, at 180,730 um of wire and 310,289 vias.

The worst setup path runs from ``u_pass1.u_fit.u_det.wide_held[13]`` to
``u_pass1.u_fit.u_det.part[49]`` through 29 cells, the same deep
determinant stage that bound placement, and the flow's
``report_clock_min_period`` gives 887.1 ps for the 892.85 ps clock.

Sign-off
--------

The first whole run, on the first layout, failed six groups because the
top's bench did not build (the configuration did not yet name the kit's
SRAM, which the top's cell map holds), and drc:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 479 s
         fail rule/V1.S.3: 82 of 'Min. corner-to-corner spacing between two V1
         instances—both without a 5 nm M2 end-cap : 30nm' at (22.93, 66.94) ...

Every one of the 82 markers had a V1 cut of the supply grid's M1 to M5
via stack on one side, and a signal via (60) or a V1 inside a scan flop
(22) on the other.
The grid had M1 rails only, so its V1 cuts had no M2 end cap, a rule
that the technology LEF does not give the router.
M2 rails were added over the M1 rails, as in the platform's own grid, and
the grid now steps M1 to M2 to M5 to M6.
The layout was rebuilt from the floorplan, and ``--only drc,lvs`` and
then the second whole run passed drc.

The second layout met timing at sign-off with +9.6 ps of setup and
+9.4 ps of hold, but only +2.6 ps of setup in the flow, and timing-driven
detailed routing on estimated wires then took FF hold to +6.0 ps.
A round of repair on extracted wires (``repair_routed_timing``, 5 ps of
setup and 10 ps of hold in hand) was added after detailed routing, and
the third layout was routed from the unchanged global routes.

.. list-table::
   :header-rows: 1

   * - figure
     - 1: M1 rails
     - 2: M1 and M2 rails
     - 3: and routed repair
   * - drc, V1.S.3 markers in the 36 windows drawn
     - 82
     - 0
     - 0
   * - setup WNS, flow (SS)
     - +11.6 ps
     - +2.6 ps
     - +5.8 ps
   * - hold WNS, flow (FF)
     - +6.7 ps
     - +8.0 ps
     - +12.9 ps
   * - setup WNS, sign-off (SS)
     - +18.0 ps
     - +9.6 ps
     - +11.2 ps
   * - hold WNS, sign-off (FF)
     - +6.2 ps
     - +9.4 ps
     - +12.4 ps
   * - clock skew, port skew
     - 27.5 ps, 10.8 ps
     - 15.8 ps, 7.4 ps
     - 16.6 ps, 8.4 ps
   * - cell area, utilization
     - 4,996 um2, 65.6%
     - 5,027 um2, 66.0%
     - 5,057 um2, 66.4%
   * - wire, vias
     - 179,875 um, 306,528
     - 180,107 um, 307,817
     - 180,730 um, 310,289

The setup figures of the first two columns moved with the placement,
which changed when the grid did, and not with the rails.

The third whole run ended in SIGNOFF OPEN with 25 checks passed and two
open, both on the pending list.
The bench caught 23 of 30 mutants (76.7%, against at least 85%), and the
survivors lie in the pass-1 link, the pass-2 run join, the dividers'
operands, the fit and the output, where the bench needs better tests.
The record check found no row for the tile in ``runs/signoff.csv``,
which a run with ``--record`` writes once this layout is kept.
Power at the workload was 11.2 mW and the static drop 0.14%.

Flow decisions
--------------

scan_en is left free in the layout flow so that the shift paths get hold
repair.
Behind the tree its setup at the functional period bound the clock
gates' test enables (-7 ps), although functional sign-off holds it at 0
and the shift mode times it at 10 ns, so the flow now sets a setup false
path from scan_en after it reads the constraints.
The views are written without that exception, so their scan arcs keep
their setup checks.

The flow's timing after ``extract_parasitics`` first read no wires until
the SPEF was read back (hold showed -10 ps that sign-off did not see).
The final stage now reads its own SPEF before it reports.

Detailed routing starts only if the global routes meet hold and miss
setup by at most 9 ps (1% of the period).

Not done or not checked
-----------------------

- drc runs on 36 of the die's 88 windows.
  A second draw (``--only drc --seed 2``) passed on the second and the
  third layout, and windows that neither draw took were not checked.
- One SPEF serves every corner, because the kit's extraction rules hold
  one RC model.
- The flow's own equivalence proof (``make equiv-tile``) was not run on
  the final netlist.
  Sign-off's equiv and rtl checks passed on it, rtl with 595 of 16,597
  compare points on random simulation only.
- No Vt recovery was run, and RVT is at 50.1%.
- The tile's views were not checked against flat timing of the top.

Sign-off of the committed layout
--------------------------------

After the test steps for surviving mutants and the record, the whole
sign-off of the third layout, on the scripts of commit c57506c, ended in SIGNOFF PASS.
Lines of that run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  lvs          7 of 7 items passed, 155 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  equiv        5 of 5 items passed, 398 s
   PASS  crossings    2 of 2 items passed, 422 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  slack        30 of 30 items passed, 451 s
   PASS  corners      11 of 11 items passed, 451 s
   PASS  routing      6 of 6 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 823 s
   PASS  bench        11 of 11 items passed, 978 s
   PASS  power        3 of 3 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1248 s
   PASS  exceptions   3 of 3 items passed, 1274 s
   PASS  constrained  19 of 19 items passed, 1275 s
   PASS  clocks       10 of 10 items passed, 1275 s
   PASS  sdc          20 of 20 items passed, 1276 s
   PASS  gatesim      16 of 16 items passed, 1350 s
   PASS  rtl          6 of 6 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1397 s
   PASS  mutants      2 of 2 items passed, 1662 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS egc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Coverage was 100% of lines and branches, the mutant draws caught 86.7%
(all modules) and 80% (control), and the static drop was 0.14%.
