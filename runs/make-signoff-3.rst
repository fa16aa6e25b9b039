Release sign-off of release 1.1 from a clean checkout
=====================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 5ff5206 beside the project's home, with an empty build folder, from
19:41 to 22:33 UTC (172 minutes).
It rebuilt the tile and the top from the sources to GDS, ran the
Vt-recovery ECO of each level, ran the whole sign-off of egc_tile and
egc_top with ``--record``, then of egc_tile_vt and egc_top_vt with
``--release``, then the project's own checks on the closed and the
recovered layouts, and wrote the hand-off set.
The command exited 2 (make) because egc_top and the two releases failed
and flat timing failed, as below.

The record rows of egc_tile_vt and egc_top_vt, which a release compares
with and can't write, came from sign-off runs of the same layouts with the
main checks (``--only``, ``--record``): egc_tile_vt's on the working build
of commit 5ff5206, whose tile and recovered tile equal the release run's
byte for byte, committed before the run; egc_top_vt's on the release
run's own top after its ECO, written into the clone's record while the
run went on, before its release runs started.
The clone's only change is that file, which ``--record`` also writes for
the closed levels.

Summary
-------

The summary as ``flow/signoff_all.sh`` wrote it
(``build/signoff_all/summary.txt``):

.. code-block:: text

   commit 5ff5206, started 2026-12-21 19:41 UTC
   tile-layout          pass    186 s  6_gds: done in 37 s
   tile-views           pass     17 s  7_abstract_ff: done in 5 s
   top-layout           pass    356 s  6_final_image: done in 13 s
   eco-tile             pass    371 s  vt_report: wrote build/egc_tile_vt/reports/vt_recovery.txt
   eco-top              pass    337 s  vt_report: wrote build/egc_top_vt/reports/vt_recovery.txt
   signoff-tile         pass   1353 s  SIGNOFF OPEN egc_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff-top          FAIL   2963 s  SIGNOFF FAIL egc_top (not signed off): 27 passed; failed: slack; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-tile-vt      FAIL   1264 s  SIGNOFF FAIL egc_tile_vt (not signed off): 28 passed; failed: mutants; not applicable: macros, antenna, rebuilt, levels, faults
   signoff-top-vt       FAIL   2845 s  SIGNOFF FAIL egc_top_vt (not signed off): 28 passed; failed: slack, levels, goals; not applicable: antenna, rebuilt, faults
   scan-tile            pass     11 s  scan: [   10.1 s] SCAN PASS egc_tile, 2 chains
   scan-top             pass     47 s  scan: [   41.3 s] SCAN PASS egc_top, 36 chains
   scan-broken          pass     26 s  scan-tile-broken: chain 0 broken at SE failed, as it must
   fourstate            pass     42 s  fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   fourstate-broken     pass     39 s  fourstate-broken: failed, as it must
   vt-tile              pass      2 s  vt_mix: PASS, SLVT 3.5% and RVT 52.0% of 36652 cells
   vt-top               pass      7 s  vt_mix: PASS, SLVT 8.9% and RVT 78.7% of 44093 cells
   floorplan-tile       pass      3 s  check_floorplan: PASS
   floorplan-top        pass      4 s  check_floorplan: PASS
   vt-broken            pass      2 s  vt-broken: RVT cells as L failed on RVT, as they must
   floorplan-broken     pass      9 s  check-broken: top_clock_east failed on cell stream pins, as it must
   leakage-tile         pass      3 s  leakage: 26.30 uW at TT, build/egc_tile/6_final.odb
   leakage-top          pass      2 s  leakage: 1080.00 uW at TT, build/egc_top/6_final.odb
   flat-timing          FAIL    212 s  flat-timing: FAIL, 4 sessions, setup wns_ps +15.5 (func ss, inside_tile), hold wns_ps -2.5 (shift ff, top)
   scan-top-vt          pass     81 s  scan: [   73.2 s] SCAN PASS egc_top, 36 chains
   vt-tile-vt           pass      5 s  vt_mix: PASS, SLVT 3.0% and RVT 76.4% of 36652 cells
   vt-top-vt            pass     14 s  vt_mix: PASS, SLVT 2.1% and RVT 92.8% of 44093 cells
   flat-timing-vt       FAIL     42 s  
   handoff              pass     89 s  handoff: build/handoff/egc_tile, 13 files, commit 5ff520682014fd3812289e198234edc69a97dd94, tree dirty
   finished 2026-12-21 22:33 UTC

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - what failed
     - power
     - setup SS
     - hold FF
   * - egc_tile
     - OPEN
     - mutants (25 of 30, bar 26), listed in ``signoff/pending``
     - 8.821 mW
     - +15.5 ps
     - +10.6 ps
   * - egc_top
     - FAIL
     - hold/shift/FF -2.452 ps, scan_in[35] to u_cfg_port.wdata_q[7]/SI;
       levels open through the tile
     - 161.353 mW
     - +34.2 ps
     - -2.5 ps
   * - egc_tile_vt (release)
     - FAIL
     - mutants, as at egc_tile (a release allows nothing open)
     - 8.751 mW
     - +4.9 ps
     - +10.6 ps
   * - egc_top_vt (release)
     - FAIL
     - the same hold miss, its hold goal, and levels through the tile
     - 160.263 mW
     - +4.9 ps
     - -2.5 ps

Every other check passed at every configuration, record, frozen, goals
(but the top's hold goal) and lock among them.
The static drop was 0.15% (VDD) and 0.11% (VSS) at the tile and 0.38%
(VDD) and 0.47% (VSS) at the top, against 0.4% and 1.6%.
The DRC deck ran on 36 of the tile's 88 windows and 304 of the top's
1,518, with no violation.
The top counts each tile at the power of the tile's own run: 8.821 mW in
egc_top and 8.751 mW in egc_top_vt.

The hold miss comes from the layout steps, which time the functional mode
with scan_en free and had given the scan inputs no hold check, so no step
repaired the path from scan_in[35]; the register port's data flops now sit
behind an inferred clock gate, whose clock arrives later than release
1.0's.
Flat timing of the recovered layouts stopped before writing its figures,
because the worst setup path of its port class was a bounded path to
scan_out[33] with no capture clock, which the script takes as a fault.

The flow's SPEF of each level equals sign-off's extraction of the same
DEF but for its date line (``6_final.spef`` against
``signoff/egc_tile/parasitics/SS.spef``, and ``6_final_slow.spef`` against
``signoff/egc_top/parasitics/SS.spef``).
The tile and recovered tile of this run equal, byte for byte, those of the
working build whose sign-off runs run record power-2 quotes.

Not checked here
----------------

- The DRC deck runs on sampled windows, and markers in the rules that
  stock blocks also break are not judged.
- One SPEF serves every corner, since the kit's extraction rules hold one
  RC model.
- The SRAM's timing view is typical only and its layout is a black box, so
  the top's SS and FF figures on SRAM paths, its power and its GDS rest on
  estimates for the SRAM's part.
