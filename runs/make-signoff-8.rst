Release sign-off of release 1.4 from a clean checkout
=====================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 24f9224 beside the project's home, with an empty build folder, from
16:20 to 18:30 UTC on 2026-12-23 (130 minutes).
It rebuilt the tile and the top from the sources to GDS, ran the
Vt-recovery ECO of each level and the event counters' ECO on the new
recovered top, ran the whole sign-off of egc_tile and egc_top with their
figures recorded, then of egc_tile_vt, egc_top_vt and egc_top_counters as
releases, then the project's own checks on the closed, the recovered and
the ECO layouts, and wrote both hand-off sets.
The recorded figures equal those committed in 24f9224, so the clone's
tree stayed clean and both hand-off sets say so.
The command exited 2 (make) because the three release runs failed, on the
tile's mutants check and the levels check that follows it; every own check
passed.

Every layout equals the working build from which the figures in 24f9224
were recorded (sha256 of ``6_final.def``: tile 9b0a03a21f00 and recovered
tile e597ad3f460e, both as in release 1.3; top 5ebcbb80315b, recovered top
30437b77792f, ECO 9cad95194090).

Summary
-------

The summary as ``flow/signoff_all.sh`` wrote it
(``build/signoff_all/summary.txt``), with the equivalence step's line
shortened; the whole line, which names the checker, stands in
``tools/logs/make-signoff-8.txt``.

.. code-block:: text

   commit 24f9224, started 2026-12-23 16:20 UTC
   tile-layout          pass     81 s  6_gds: done in 15 s
   tile-views           pass      7 s  7_abstract_ff: done in 2 s
   top-layout           pass    186 s  6_final_image: done in 9 s
   eco-tile             pass    222 s  vt_report: wrote build/egc_tile_vt/reports/vt_recovery.txt
   eco-top              pass    190 s  vt_report: wrote build/egc_top_vt/reports/vt_recovery.txt
   eco-counters         pass    130 s  counters_timing: slow setup WNS 3.92 ps TNS 0.00 ps, hold WNS 25.20 ps TNS 0.00 ps
   signoff-tile         pass    713 s  SIGNOFF OPEN egc_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff-top          pass   1554 s  SIGNOFF OPEN egc_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-tile-vt      FAIL    679 s  SIGNOFF FAIL egc_tile_vt (not signed off): 28 passed; failed: mutants; not applicable: macros, antenna, rebuilt, levels, faults
   signoff-top-vt       FAIL   1598 s  SIGNOFF FAIL egc_top_vt (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   signoff-counters     FAIL   1728 s  SIGNOFF FAIL egc_top_counters (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   scan-tile            pass      6 s  scan: [    6.4 s] SCAN PASS egc_tile, 2 chains
   scan-top             pass     34 s  scan: [   31.3 s] SCAN PASS egc_top, 36 chains
   scan-broken          pass     18 s  scan-tile-broken: chain 0 broken at SE failed, as it must
   fourstate            pass     28 s  fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   fourstate-broken     pass     33 s  fourstate-broken: failed, as it must
   vt-tile              pass      2 s  vt_mix: PASS, SLVT 3.6% and RVT 51.6% of 36336 cells
   vt-top               pass      2 s  vt_mix: PASS, SLVT 7.9% and RVT 78.5% of 43928 cells
   floorplan-tile       pass      2 s  check_floorplan: PASS with 1 listed miss: starting utilization
   floorplan-top        pass      1 s  check_floorplan: PASS
   vt-broken            pass      2 s  vt-broken: RVT cells as L failed on RVT, as they must
   floorplan-broken     pass      5 s  check-broken: the tile without its listed miss failed on starting utilization, as it must
   leakage-tile         pass      2 s  leakage: 26.60 uW at TT, build/egc_tile/6_final.odb
   leakage-top          pass      1 s  leakage: 1070.00 uW at TT, build/egc_top/6_final.odb
   flat-timing          pass     85 s  flat-timing: PASS, 4 sessions, setup wns_ps +11.5 (func ss, inside_tile), hold wns_ps +9.3 (func ff, top)
   pass2-proof          pass      1 s  pass2-proof: the enable's invariant: PASS (sby exit 0), log in /var/cache/egc/rel17/build/formal/pass2/sby.log
   pass2-proof-broken   pass      1 s  pass2-proof-broken: the false claim failed, as it must
   scan-top-vt          pass     29 s  scan: [   26.0 s] SCAN PASS egc_top, 36 chains
   vt-tile-vt           pass      1 s  vt_mix: PASS, SLVT 3.2% and RVT 75.3% of 36336 cells
   vt-top-vt            pass      3 s  vt_mix: PASS, SLVT 2.3% and RVT 92.6% of 43928 cells
   flat-timing-vt       pass     75 s  flat-timing: PASS, 4 sessions, setup wns_ps +5.0 (func ss, inside_tile), hold wns_ps +9.3 (func ff, top)
   scan-counters        pass     32 s  scan: [   28.5 s] SCAN PASS egc_top, 36 chains
   fourstate-counters   pass     29 s  fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   vt-counters          pass      4 s  vt_mix: PASS, SLVT 2.3% and RVT 92.5% of 44372 cells
   flat-timing-counters pass     76 s  flat-timing: PASS, 4 sessions, setup wns_ps +3.9 (func ss, top), hold wns_ps +7.7 (func ff, top)
   equiv-counters       pass     24 s  equivalence: PASS (the checker exit 0)
   equiv-counters-broken pass    131 s  eco-counters-equiv-broken: proved different, as it must
   handoff              pass     35 s  handoff: build/handoff/egc_tile, 13 files, commit 24f92245b8fc82c9ef4fe487d16121382cc7dd5d, tree clean
   handoff-counters     pass     20 s  handoff: build/handoff_counters/egc_tile, 13 files, commit 24f92245b8fc82c9ef4fe487d16121382cc7dd5d, tree clean
   finished 2026-12-23 18:30 UTC

Verdicts
--------

- egc_tile: SIGNOFF OPEN, 26 passed; open: mutants (25 of 30, 83.3%, bar
  85%; the row in ``signoff/pending``, tried again here with the same
  five survivors).
- egc_top: SIGNOFF OPEN, 28 passed; open: levels, which follows the tile.
- egc_tile_vt, as a release: SIGNOFF FAIL, 28 passed; failed: mutants.
- egc_top_vt, as a release: SIGNOFF FAIL, 30 passed; failed: levels. Its
  record check passed (19 items).
- egc_top_counters, as a release: SIGNOFF FAIL, 30 passed; failed:
  levels. Its record check passed (19 items), and its goals (14 items)
  passed, among them 444 cells added, 2 resized (at most 3), 540 nets
  rerouted (at most 700) and 147.342 mW (at most 147.37).

Excerpt of the egc_top_counters run (``build/signoff_all/signoff-counters.log``):

::

    PASS  slack        36 of 36 items passed, 193 s
    PASS  frozen       7 of 7 items passed, 218 s
            note: clock_tree: frozen.except allows 73 changes
    PASS  mutants      2 of 2 items passed, 1235 s
    PASS  drc          3 of 3 items passed, 1719 s
            note: the deck ran on 304 of the die's 1518 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL egc_top_counters (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

Figures
-------

From the runs' ``report.json`` files:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS, func / shift
     - hold at FF, both modes
     - power at TT
     - mutants, all and control
   * - egc_tile
     - +11.5 ps / +4,506 ps
     - +11.6 ps
     - 7.875 mW
     - 83.3%, 80%
   * - egc_tile_vt
     - +5.0 ps / +4,506 ps
     - +11.6 ps
     - 7.808 mW
     - 83.3%, 80%
   * - egc_top
     - +34.1 ps / +2,931 ps
     - +9.3 ps
     - 148.364 mW
     - 93.3%, 90%
   * - egc_top_vt
     - +4.9 ps / +2,870 ps
     - +9.3 ps
     - 147.323 mW
     - as egc_top
   * - egc_top_counters
     - +3.9 ps / +2,868 ps
     - +7.7 ps
     - 147.342 mW
     - 93.3%, 85%

The shift-mode setup is that of scan_en's paths. The counters ECO took
two cells of the start one Vt faster (``_45311_`` OR2x2 R to L and
``_42892_`` AND4x1 L to SL) and its own timing read +3.92 ps of setup at
SS. Static drop at the recovered top 0.39% VDD and 0.48% VSS, at the
recovered tile 0.17% and 0.15%. Vt mix of the top's own cells after
recovery 2.3% SLVT and 92.6% RVT of 43,928, after the ECO 2.3% and 92.5%
of 44,372. Flat timing: closed +11.5 ps setup and +9.3 ps hold, recovered
+5.0 ps and +9.3 ps, after the ECO +3.9 ps and +7.7 ps; scan_en's worst
paths in the shift mode +2,943.7 ps of setup at SS and +54.6 ps of hold at
FF (closed), +2,883.4 ps and +55.0 ps (recovered).

Mutant survivors of egc_top are 11 (an entry's clock enable in the replay
queue), 28 (pass 2's pending_fresh) and 103 (the tile's replay_load), all
in logic that the cut did not change; egc_top_counters adds 94 (the
counters' held read data). None lies in the replay's new cycle counter or
cut, which late_replay drives.

Equivalence of the ECO netlist
------------------------------

``make eco-counters-equiv`` proved the ECO's ``6_final.v`` equal to the
patched RTL, scan_en held at 0, the scan outputs left out of both, and
glitches on clocks and resets not looked for. ``make
eco-counters-equiv-broken`` ended proved different, as it must.

Not run or not met
------------------

- The three release runs fail on the tile's mutants row alone.
- The tile's starting utilization, 61.6% against 60% within 1 point, is a
  listed miss of ``make check-tile``.
- The commits after 24f9224 change only run records, a tools log excerpt,
  the picture and documents.
