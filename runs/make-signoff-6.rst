Release sign-off of release 1.2 from a clean checkout, with the reworked ECO
===========================================================================

``make signoff THREADS=12`` ran on a fresh clone of commit 5d3df87 beside
the project's home, with an empty build folder, from 20:18 to 22:18 UTC
on 2026-12-22 (120 minutes), without ``--record``, so that no file of the
tree changed during the run.
It rebuilt the tile and the top from the sources to GDS, ran the
Vt-recovery ECO of each level and the event counters' ECO on the
recovered top (the placement of run record eco-counters-2, with no cell
of the start repaired), ran the whole sign-off of egc_tile and egc_top,
then of egc_tile_vt, egc_top_vt and egc_top_counters as releases, then
the project's own checks on the closed, the recovered and the ECO
layouts, and wrote both hand-off sets from a clean tree.
The command exited 2 (make) because the three recovered configurations
failed as releases, on the tile's mutants check and on the levels check
that follows it; every own check passed.

The layouts of release 1.1 equal those of its release run byte for byte,
and the ECO's equals the build of run record eco-counters-2 (sha256 of
``6_final.def``: recovered tile e597ad3f460e, recovered top d9599d3dfc99,
as in run record make-signoff-5; ECO 84722f7d7609).

Summary
-------

The summary as ``flow/signoff_all.sh`` wrote it
(``build/signoff_all/summary.txt``):

.. code-block:: text

   commit 5d3df87, started 2026-12-22 20:18 UTC
   tile-layout          pass     76 s  6_gds: done in 15 s
   tile-views           pass      8 s  7_abstract_ff: done in 2 s
   top-layout           pass    150 s  6_final_image: done in 7 s
   eco-tile             pass    180 s  vt_report: wrote build/egc_tile_vt/reports/vt_recovery.txt
   eco-top              pass    162 s  vt_report: wrote build/egc_top_vt/reports/vt_recovery.txt
   eco-counters         pass    106 s  counters_timing: slow setup WNS 2.35 ps TNS 0.00 ps, hold WNS 21.00 ps TNS 0.00 ps
   signoff-tile         pass    720 s  SIGNOFF OPEN egc_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff-top          pass   1511 s  SIGNOFF OPEN egc_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff-tile-vt      FAIL    669 s  SIGNOFF FAIL egc_tile_vt (not signed off): 28 passed; failed: mutants; not applicable: macros, antenna, rebuilt, levels, faults
   signoff-top-vt       FAIL   1407 s  SIGNOFF FAIL egc_top_vt (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   signoff-counters     FAIL   1602 s  SIGNOFF FAIL egc_top_counters (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   scan-tile            pass      6 s  scan: [    5.1 s] SCAN PASS egc_tile, 2 chains
   scan-top             pass     23 s  scan: [   21.7 s] SCAN PASS egc_top, 36 chains
   scan-broken          pass     13 s  scan-tile-broken: chain 0 broken at SE failed, as it must
   fourstate            pass     20 s  fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   fourstate-broken     pass     20 s  fourstate-broken: failed, as it must
   vt-tile              pass      1 s  vt_mix: PASS, SLVT 3.6% and RVT 51.6% of 36336 cells
   vt-top               pass      3 s  vt_mix: PASS, SLVT 10.2% and RVT 75.5% of 44499 cells
   floorplan-tile       pass      1 s  check_floorplan: PASS
   floorplan-top        pass      1 s  check_floorplan: PASS
   vt-broken            pass      1 s  vt-broken: RVT cells as L failed on RVT, as they must
   floorplan-broken     pass      3 s  check-broken: top_clock_east failed on cell stream pins, as it must
   leakage-tile         pass      1 s  leakage: 26.60 uW at TT, build/egc_tile/6_final.odb
   leakage-top          pass      1 s  leakage: 1080.00 uW at TT, build/egc_top/6_final.odb
   flat-timing          pass     63 s  flat-timing: PASS, 4 sessions, setup wns_ps +11.5 (func ss, inside_tile), hold wns_ps +7.4 (func ff, top)
   pass2-proof          pass      1 s  pass2-proof: the enable's invariant: PASS (sby exit 0), log in /var/cache/egc/rel15/build/formal/pass2/sby.log
   pass2-proof-broken   pass      1 s  pass2-proof-broken: the false claim failed, as it must
   scan-top-vt          pass     23 s  scan: [   21.1 s] SCAN PASS egc_top, 36 chains
   vt-tile-vt           pass      0 s  vt_mix: PASS, SLVT 3.2% and RVT 75.3% of 36336 cells
   vt-top-vt            pass      3 s  vt_mix: PASS, SLVT 1.8% and RVT 92.2% of 44499 cells
   flat-timing-vt       pass     61 s  flat-timing: PASS, 4 sessions, setup wns_ps +5.0 (func ss, top), hold wns_ps +7.4 (func ff, top)
   scan-counters        pass     24 s  scan: [   21.5 s] SCAN PASS egc_top, 36 chains
   fourstate-counters   pass     20 s  fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   vt-counters          pass      3 s  vt_mix: PASS, SLVT 1.8% and RVT 92.2% of 44943 cells
   flat-timing-counters pass     62 s  flat-timing: PASS, 4 sessions, setup wns_ps +2.4 (func ss, top), hold wns_ps +7.4 (func ff, top)
   equiv-counters       pass     18 s  [the proof's line, which names the checker: tools/logs/make-signoff-6.txt]
   equiv-counters-broken pass    165 s  eco-counters-equiv-broken: proved different, as it must
   handoff              pass     24 s  handoff: build/handoff/egc_tile, 13 files, commit 5d3df878c2c5c2bb9e7334042d8357b722643ced, tree clean
   handoff-counters     pass     16 s  handoff: build/handoff_counters/egc_tile, 13 files, commit 5d3df878c2c5c2bb9e7334042d8357b722643ced, tree clean
   finished 2026-12-22 22:18 UTC

The quote shortens one line: the equivalence step's own line names the
checker, so it stands with the checker's verdict lines in
``tools/logs/make-signoff-6.txt``.

Verdicts
--------

- egc_tile: SIGNOFF OPEN, 27 passed; open: mutants (25 of 30, 83.3%, bar
  85%; the row in ``signoff/pending``).
- egc_top: SIGNOFF OPEN, 29 passed; open: levels, which follows the tile.
- egc_tile_vt, as a release: SIGNOFF FAIL, 28 passed; failed: mutants.
- egc_top_vt, as a release: SIGNOFF FAIL, 30 passed; failed: levels.
- egc_top_counters, as a release: SIGNOFF FAIL, 30 passed; failed:
  levels. Its record check passed (19 items): every figure equals the
  recorded run of run record eco-counters-2. Its goals (14 items) passed,
  among them no cell removed, moved or resized, and at most 700 nets
  rerouted.

Excerpt of the egc_top_counters run (``build/signoff_all/signoff-counters.log``):

::

    PASS  slack        36 of 36 items passed, 176 s
    PASS  frozen       7 of 7 items passed, 195 s
            note: clock_tree: frozen.except allows 73 changes
    PASS  rtl          7 of 7 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 1595 s
            note: the deck ran on 304 of the die's 1518 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL egc_top_counters (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

Figures of egc_top_counters from that run's ``report.json``: setup +2.4 ps
at SS in the functional mode (``u_receiver.discard_q`` to
``u_pileup.multiplier[0]``), +4,979 ps in the shift mode; hold +8.0 ps at
FF and +28.0 ps at SS in both modes (into the scan input of
``u_seed_dispatch.tag_row1[5]``); block power 147.480 mW at TT on the
workload (release 1.1's recovered top: 147.461 mW in the same run, so
+0.019 mW); static drop 0.38% VDD and 0.47% VSS; 444 cells added, 0
removed, 0 moved, 0 resized, 574 nets rerouted; mutants 93.3% and 85%;
Vt mix of the top's own cells 1.8% SLVT and 92.2% RVT of 44,943
(``make vt-top`` on the ECO's DEF); flat timing with the recovered tiles
+2.4 ps setup and +7.4 ps hold.

Equivalence of the ECO netlist
------------------------------

``make eco-counters-equiv`` proved the ECO's ``6_final.v`` equal to the
patched RTL, scan_en held at 0, the scan outputs left out of both, and
glitches on clocks and resets not looked for (``tools/README.rst``,
section Equivalence). ``make eco-counters-equiv-broken``, the same proof
on a copy in which the patch's gate ``counters_patch._440_`` is an AND in
place of an OR, ended proved different, as it must.

Hand-off
--------

``make handoff`` and ``make eco-counters-handoff`` wrote
``build/handoff`` (from the recovered databases) and
``build/handoff_counters`` (the top from the ECO database, the tile
recovered), 13 files a level, each marked with commit 5d3df87 and
"tree clean".

Not run or not met
------------------

- The three release runs fail on the tile's mutants row alone; it was
  tried again twice with the command's version 1.6d on 2026-12-22, each
  time with the same 25 of 30 (``signoff/pending``).
- The commits after 5d3df87 change only run records, a tools log excerpt
  and the README.
