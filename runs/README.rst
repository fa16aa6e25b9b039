Runs
====

Each row is one flow run that reached the stage shown, on the scripts of
the commit named.
Timing is at SS with 5% derates and 30 ps setup uncertainty; before the
clock tree it is with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - tile-place-1
     - egc_tile
     - 81b923f
     - placement
     - +20.8 ps
     - 0
     - +22.4 ps
     - not routed
     - not run
     - 83.4 x 96.7 um, 62.9%
   * - tile-place-2
     - egc_tile
     - 5c669ca
     - placement
     - +20.0 ps
     - 0
     - +19.2 ps
     - not routed
     - not run
     - 76.9 x 104.8 um, 62.7%
   * - top-place-1
     - egc_top
     - 5c669ca
     - placement
     - +61.9 ps
     - 0
     - -19.8 ps
     - not routed
     - not run
     - 680.8 x 216.3 um

   * - tile-route-1
     - egc_tile
     - 07176f8
     - routed, GDS, views, whole sign-off
     - +11.2 ps (sign-off)
     - 0
     - +12.4 ps (FF)
     - 0 over the tracks
     - 0
     - 76.9 x 104.8 um, 66.4%
   * - top-route-1
     - egc_top
     - fd3999c
     - routed, GDS, whole sign-off, re-checks
     - +37.9 ps (sign-off)
     - 0
     - +8.9 ps (FF)
     - 0
     - 0
     - 680.0 x 216.3 um, 85.9%
   * - top-route-2
     - egc_top
     - 813e8e1
     - top scan chains, routed, GDS, whole sign-off
     - +50.9 ps (sign-off)
     - 0
     - +7.1 ps (FF, shift)
     - 0
     - 0
     - 686.0 x 216.3 um, 86%
   * - top-route-3 (make-signoff-2)
     - egc_top
     - 1aff327
     - register port's reset rule, routed, GDS, whole sign-off
     - +36.2 ps (sign-off)
     - 0
     - +7.9 ps (FF)
     - 0
     - 0
     - 686.0 x 216.3 um, 85.8%
   * - eco-vt-1
     - egc_tile
     - 247994d
     - Vt recovery of the routed tile, whole sign-off
     - +9.3 ps (sign-off)
     - 0
     - +12.4 ps (FF)
     - no new routing
     - 0
     - 76.9 x 104.8 um, 66.4%
   * - eco-vt-1
     - egc_top
     - 247994d
     - Vt recovery of the routed top, whole sign-off
     - +9.6 ps (sign-off)
     - 0
     - +7.9 ps (FF)
     - no new routing
     - 0
     - 686.0 x 216.3 um, 85.8%
   * - make-signoff-3
     - egc_tile
     - 5ff5206
     - clock enables, wire models fitted to sign-off, routed, GDS, whole sign-off
     - +15.5 ps (sign-off)
     - 0
     - +10.6 ps (FF)
     - 0
     - 0
     - 76.9 x 104.8 um, 71.2%
   * - make-signoff-3
     - egc_top
     - 5ff5206
     - clock enables, SRAM clock gates, routed, GDS, whole sign-off
     - +34.2 ps (sign-off)
     - 0
     - -2.5 ps (FF, shift)
     - 0
     - 0
     - 686.0 x 216.3 um, 85.8%
   * - power-2
     - egc_tile
     - 5ff5206
     - Vt recovery of the routed tile, sign-off with the main checks
     - +4.9 ps (sign-off)
     - 0
     - +10.6 ps (FF)
     - no new routing
     - not run
     - 76.9 x 104.8 um
   * - power-2
     - egc_top
     - 5ff5206
     - Vt recovery of the routed top, sign-off with the main checks
     - +4.9 ps (sign-off)
     - 0
     - -2.5 ps (FF, shift)
     - no new routing
     - not run
     - 686.0 x 216.3 um
   * - clock-tree-1
     - egc_tile
     - 3b2f20e
     - tree built for power, routed (kept)
     - +11.5 ps (flow)
     - 0
     - +11.1 ps (FF, flow)
     - 0
     - not run
     - 76.9 x 104.8 um
   * - clock-tree-1
     - egc_top
     - 3b2f20e
     - tree with clusters of 30 and a 50 ps slew aim, routed (rejected)
     - +42.8 ps (flow)
     - 0
     - +9.6 ps (FF, flow)
     - 0
     - not run
     - 686.0 x 216.3 um
   * - make-signoff-4
     - egc_tile
     - cd96640
     - tree built for power, routed, GDS, whole sign-off
     - +11.5 ps (sign-off)
     - 0
     - +11.6 ps (FF)
     - 0
     - 0
     - 76.9 x 104.8 um, 70.0%
   * - make-signoff-4
     - egc_top
     - cd96640
     - shift-mode hold budget at the scan inputs, routed, GDS, whole sign-off
     - +54.7 ps (sign-off)
     - 0
     - +9.5 ps (FF, both modes)
     - 0
     - 0
     - 686.0 x 216.3 um, 85.8%

   * - make-signoff-5
     - egc_top_counters
     - 7ef7000
     - event counters ECO on the recovered top, routed, GDS, whole sign-off as a release
     - +4.3 ps (sign-off)
     - 0
     - +9.5 ps (FF, both modes)
     - 0
     - 0
     - 686.0 x 216.3 um
   * - make-signoff-6
     - egc_top_counters
     - 5d3df87
     - event counters ECO placed in free rows with no cell of the start repaired, routed, GDS, whole sign-off as a release
     - +2.4 ps (sign-off)
     - 0
     - +8.0 ps (FF, both modes)
     - 0
     - 0
     - 686.0 x 216.3 um
   * - make-signoff-7
     - egc_tile
     - e4f37a7
     - rebuilt with the shift mode timing scan_en, routed, GDS, whole sign-off
     - +11.5 ps (sign-off)
     - 0
     - +11.6 ps (FF, both modes)
     - 0
     - 0
     - 76.9 x 104.8 um, 70.0%
   * - make-signoff-7
     - egc_top
     - e4f37a7
     - mended replay queue, routed, GDS, whole sign-off
     - +33.1 ps (sign-off)
     - 0
     - +8.8 ps (FF, both modes)
     - 0
     - 0
     - 686.0 x 216.3 um, 85.8%
   * - make-signoff-7
     - egc_top_counters
     - e4f37a7
     - event counters ECO on the new recovered top, three cells one Vt faster, routed, GDS, whole sign-off as a release
     - +2.9 ps (sign-off)
     - 0
     - +8.8 ps (FF, both modes)
     - 0
     - 0
     - 686.0 x 216.3 um
   * - make-signoff-8
     - egc_tile
     - 24f9224
     - rebuilt from the sources, as release 1.3's, routed, GDS, whole sign-off
     - +11.5 ps (sign-off)
     - 0
     - +11.6 ps (FF, both modes)
     - 0
     - 0
     - 76.9 x 104.8 um, 70.0%
   * - make-signoff-8
     - egc_top
     - 24f9224
     - replay cut at 272 cycles, routed, GDS, whole sign-off
     - +34.1 ps (sign-off)
     - 0
     - +9.3 ps (FF, both modes)
     - 0
     - 0
     - 686.0 x 216.3 um, 85.8%
   * - make-signoff-8
     - egc_top_counters
     - 24f9224
     - event counters ECO on the new recovered top, two cells one Vt faster, routed, GDS, whole sign-off as a release
     - +3.9 ps (sign-off)
     - 0
     - +7.7 ps (FF, both modes)
     - 0
     - 0
     - 686.0 x 216.3 um

Records of runs that decided something:

- tile-place-1: SLVT held under its cap by a swap step after repair.
- tile-place-2: the tile outline for a 3:1 top, chain pins on M4 only.
- top-place-1: fences and repair order for the top's placement.
- bench-discarded-event: a lost word found in simulation, and the replay
  change that fixed it.
- mutants-1: the top's mutant draws, and a test step for two survivors.
- tile-route-1: the tile through routing and three sign-off runs.
- top-route-1: the top through routing, its SRAM clock taps, supply mesh
  and port buffers, and the first sign-off.
- top-route-2: the top's own scan chains, the routed top's whole sign-off
  and its flat timing.
- make-signoff-1: both levels rebuilt from a clean checkout and signed off,
  with the project's own checks.
- bench-reset-order: the register port's reset rule, a bench run that
  fails on the old port and passes on the new.
- flat-timing-1: flat timing counts its port budgets from the top's own
  registers, in both modes.
- mutants-3: the equivalence checker on every survivor of both levels.
- top-ir-1: the cause of the top's higher VSS drop, and the bump array
  moved to the west edge.
- eco-vt-1: the Vt-recovery ECO of both levels, with the Vt mix and the
  leakage at TT before and after, and where the fast cells stay.
- make-signoff-2: both levels and their Vt recovery rebuilt from a clean
  checkout and signed off, the recovered ones as releases, with the
  project's own checks.
- power-1: the power of release 1.0 by group and by unit, and the share of
  cycles in which each register group takes a new value.
- rc-fit-1: the layout steps' wire models fitted to sign-off's extraction
  layer by layer, and the flow's extraction made equal to sign-off's.
- rtl-equivalence-1: each module changed by the clock enables proved
  against release 1.0's RTL where the checker could.
- power-2: the power of release 1.1 by group and by unit, each change's
  expected and measured saving, and the sign-off misses of the release.
- make-signoff-3: both levels and their Vt recovery rebuilt from a clean
  checkout of release 1.1 and judged, with the project's own checks.
- clock-tree-1: both levels' clock trees judged for power by the workload
  estimate; the tile's rebuilt, the top's two attempts rejected.
- mutants-4: the tile's new survivor 24, undecided by sign-off and the
  equivalence checker, and its invariant proved by induction.
- power-3: the power of release 1.1 by group and by unit after the tile's
  tree was built for power.
- make-signoff-4: both levels and their Vt recovery rebuilt from a clean
  checkout of release 1.1 and judged, with the project's own checks.
- eco-counters-1: release 1.2's event counters as a functional ECO on the
  recovered top, its sign-off, and its mutant survivors.
- make-signoff-5: release 1.1's four configurations and the event
  counters' ECO rebuilt from a clean checkout and judged, with the
  project's own checks and the ECO netlist's equivalence proof.
- eco-counters-2: why the first ECO's read path lost 22 ps, and the ECO
  placed again so that no cell of the start is repaired.
- make-signoff-6: release 1.1's four configurations and the reworked
  event counters' ECO rebuilt from a clean checkout and judged, with the
  project's own checks.
- replay-queue-1: an accepted event lost behind four discarded events and
  sequence numbers that parted, a bench run that fails on the old replay
  queue and passes on the new.
- scan-en-1: scan_en timed in the shift mode at both levels, with its
  worst paths.
- eco-counters-3: the event counters' ECO on the new top, round by round,
  down to three Vt swaps on the register port's read path.
- make-signoff-7: release 1.3's five configurations rebuilt from a clean
  checkout and judged, with the project's own checks.
- late-replay-1: replays cut at 272 cycles, so that an accepted event's
  replay starts by cycle 559; a bench run that fails on release 1.3's RTL
  and passes on the new.
- make-signoff-8: release 1.4's five configurations rebuilt from a clean
  checkout and judged, with the project's own checks.
- masked-rows-1: masked rows of the cell map after each kind of replay
  beat, a late_replay step that fails on a tile whose east replay
  register holds a beat of valid cells over them.
