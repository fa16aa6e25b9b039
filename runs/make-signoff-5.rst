Release sign-off of release 1.2 from a clean checkout
=====================================================

``make signoff THREADS=12`` ran on a fresh clone of commit 7ef7000 beside
the project's home, with an empty build folder, from 15:43 to 17:52 UTC
on 2026-12-22 (129 minutes), without ``--record``, so that no file of the
tree changed during the run.
It rebuilt the tile and the top from the sources to GDS, ran the
Vt-recovery ECO of each level and the event counters' ECO on the
recovered top, ran the whole sign-off of egc_tile and egc_top, then of
egc_tile_vt, egc_top_vt and egc_top_counters as releases, then the
project's own checks on the closed, the recovered and the ECO layouts,
and wrote both hand-off sets from a clean tree.
The command exited 2 (make) because the three recovered configurations
failed as releases, on the tile's mutants check and on the levels check
that follows it; every own check passed.

The layouts equal those of release 1.1's release run and of the ECO's
earlier run byte for byte (sha256 of ``6_final.def``: tile 9b0a03a21f00,
top c2ac410bdba7, recovered tile e597ad3f460e, recovered top d9599d3dfc99,
ECO db39a7f50b0d; the first two as in run record make-signoff-4).
An earlier start of the same run on commit 1b74c49, on the same machine,
gave the same ECO DEF and the same verdicts up to egc_top_vt, and was
stopped to take the commits that make the ECO's equivalence proof
conclusive.

Summary
-------

The summary as ``flow/signoff_all.sh`` wrote it
(``build/signoff_all/summary.txt``):

.. code-block:: text

   commit 7ef7000, started 2026-12-22 15:43 UTC
   tile-layout          pass     93 s  6_gds: done in 17 s
   tile-views           pass      8 s  7_abstract_ff: done in 2 s
   top-layout           pass    172 s  6_final_image: done in 8 s
   eco-tile             pass    178 s  vt_report: wrote build/egc_tile_vt/reports/vt_recovery.txt
   eco-top              pass    200 s  vt_report: wrote build/egc_top_vt/reports/vt_recovery.txt
   eco-counters         pass    127 s  counters_timing: slow setup WNS 4.20 ps TNS 0.00 ps, hold WNS 26.03 ps TNS 0.00 ps
   signoff-tile         pass    712 s  SIGNOFF OPEN egc_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff-top          pass   1604 s  SIGNOFF OPEN egc_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   signoff-tile-vt      FAIL    702 s  SIGNOFF FAIL egc_tile_vt (not signed off): 28 passed; failed: mutants; not applicable: macros, antenna, rebuilt, levels, faults
   signoff-top-vt       FAIL   1533 s  SIGNOFF FAIL egc_top_vt (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   signoff-counters     FAIL   1627 s  SIGNOFF FAIL egc_top_counters (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   scan-tile            pass      9 s  scan: [    8.4 s] SCAN PASS egc_tile, 2 chains
   scan-top             pass     39 s  scan: [   37.3 s] SCAN PASS egc_top, 36 chains
   scan-broken          pass     22 s  scan-tile-broken: chain 0 broken at SE failed, as it must
   fourstate            pass     35 s  fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   fourstate-broken     pass     34 s  fourstate-broken: failed, as it must
   vt-tile              pass      1 s  vt_mix: PASS, SLVT 3.6% and RVT 51.6% of 36336 cells
   vt-top               pass      4 s  vt_mix: PASS, SLVT 10.2% and RVT 75.5% of 44499 cells
   floorplan-tile       pass      1 s  check_floorplan: PASS
   floorplan-top        pass      2 s  check_floorplan: PASS
   vt-broken            pass      1 s  vt-broken: RVT cells as L failed on RVT, as they must
   floorplan-broken     pass      6 s  check-broken: top_clock_east failed on cell stream pins, as it must
   leakage-tile         pass      1 s  leakage: 26.60 uW at TT, build/egc_tile/6_final.odb
   leakage-top          pass      2 s  leakage: 1080.00 uW at TT, build/egc_top/6_final.odb
   flat-timing          pass    104 s  flat-timing: PASS, 4 sessions, setup wns_ps +11.5 (func ss, inside_tile), hold wns_ps +7.4 (func ff, top)
   pass2-proof          pass      1 s  pass2-proof: the enable's invariant: PASS (sby exit 0), log in /var/cache/egc/rel14/build/formal/pass2/sby.log
   pass2-proof-broken   pass      1 s  pass2-proof-broken: the false claim failed, as it must
   scan-top-vt          pass     32 s  scan: [   29.2 s] SCAN PASS egc_top, 36 chains
   vt-tile-vt           pass      1 s  vt_mix: PASS, SLVT 3.2% and RVT 75.3% of 36336 cells
   vt-top-vt            pass      5 s  vt_mix: PASS, SLVT 1.8% and RVT 92.2% of 44499 cells
   flat-timing-vt       pass     94 s  flat-timing: PASS, 4 sessions, setup wns_ps +5.0 (func ss, top), hold wns_ps +7.4 (func ff, top)
   scan-counters        pass     30 s  scan: [   26.7 s] SCAN PASS egc_top, 36 chains
   fourstate-counters   pass     25 s  fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   vt-counters          pass      3 s  vt_mix: PASS, SLVT 1.9% and RVT 91.9% of 44947 cells
   flat-timing-counters pass     86 s  flat-timing: PASS, 4 sessions, setup wns_ps +4.2 (func ss, top), hold wns_ps +7.0 (func ff, top)
   equiv-counters       pass     24 s  [the proof's line, which names the checker: tools/logs/make-signoff-5.txt]
   equiv-counters-broken pass    151 s  eco-counters-equiv-broken: proved different, as it must
   handoff              pass     30 s  handoff: build/handoff/egc_tile, 13 files, commit 7ef70008513e856a35f0c0f2946676d3bc5e52b7, tree clean
   handoff-counters     pass     20 s  handoff: build/handoff_counters/egc_tile, 13 files, commit 7ef70008513e856a35f0c0f2946676d3bc5e52b7, tree clean
   finished 2026-12-22 17:52 UTC

The quote shortens one line: the equivalence step's own line names the
checker, so it stands with the checker's verdict lines in
``tools/logs/make-signoff-5.txt``.

Verdicts
--------

- egc_tile: SIGNOFF OPEN, 27 passed; open: mutants (25 of 30, 83.3%, bar
  85%; the row in ``signoff/pending``).
- egc_top: SIGNOFF OPEN, 29 passed; open: levels, which follows the tile.
- egc_tile_vt, as a release: SIGNOFF FAIL, 28 passed; failed: mutants.
- egc_top_vt, as a release: SIGNOFF FAIL, 30 passed; failed: levels.
- egc_top_counters, as a release: SIGNOFF FAIL, 30 passed; failed:
  levels. Its record check passed (19 items): every figure equals the
  recorded run of run record eco-counters-1.

Excerpt of the egc_top_counters run (``build/signoff_all/signoff-counters.log``):

::

    PASS  frozen       7 of 7 items passed, 210 s
            note: clock_tree: frozen.except allows 73 changes
    PASS  slack        36 of 36 items passed, 189 s
    PASS  rtl          7 of 7 items passed, 1056 s
    PASS  mutants      2 of 2 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 1619 s
            note: the deck ran on 304 of the die's 1518 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL egc_top_counters (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

Figures of egc_top_counters from that run's ``report.json``: setup +4.3 ps
at SS in both modes, hold +9.5 ps at FF in both modes and +26.0 ps at SS;
block power 147.486 mW at TT on the workload (release 1.1's recovered
top: 147.461 mW in the same run); static drop 0.47%; 448 cells added,
0 removed, 0 moved, 989 nets rerouted; mutants 93.3% and 85%.

Equivalence of the ECO netlist
------------------------------

``make eco-counters-equiv`` proved the ECO's ``6_final.v`` equal to the
patched RTL in 21 s of the checker's time: 163 outputs and 9,994 pins of
the tiles and SRAMs compared, 9,539 registers of the RTL against 9,586 of
the netlist, scan_en held at 0, the scan outputs left out of both, and
glitches on clocks and resets not looked for (``tools/README.rst``,
section Equivalence). ``make eco-counters-equiv-broken``, the same proof
on a copy in which the patch's gate ``counters_patch._440_`` is an AND in
place of an OR, ended proved different, as it must.

Hand-off
--------

``make handoff`` and ``make eco-counters-handoff`` wrote
``build/handoff`` (from the recovered databases) and
``build/handoff_counters`` (the top from the ECO database, the tile
recovered), 13 files a level, each marked with commit 7ef7000 and
"tree clean".

Not run or not met
------------------

- The three release runs fail on the tile's mutants row alone; its second
  try with the command's version 1.6d on the same day gave the same 25 of
  30 (``signoff/pending``).
- The commits after 7ef7000 change only the tools' README, run records and
  the README.
