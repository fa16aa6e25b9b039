Release sign-off of release 1.1 from a clean checkout
=====================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit cd96640 beside the project's home, with an empty build folder, from
01:16 to 04:00 UTC (164 minutes).
It rebuilt the tile and the top from the sources to GDS, ran the
Vt-recovery ECO of each level, ran the whole sign-off of egc_tile and
egc_top with ``--record``, then of egc_tile_vt and egc_top_vt with
``--release``, then the project's own checks on the closed and the
recovered layouts, and wrote the hand-off set.
The command exited 2 (make) because the two recovered configurations
failed as releases, on the tile's mutants check and on the levels check
that follows it; every own check passed.

The record rows of egc_tile_vt and egc_top_vt, which a release compares
with and can't write, came from sign-off runs on a pre-build of commit
f5d1f0a (``/var/cache/egc/pre13_build``, built with the same make targets
and thread counts), committed before the run in commit dac9f66:
egc_tile_vt's from a whole run, egc_top_vt's from a run with the main
checks (``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions``).
The commits between f5d1f0a and cd96640 change no layout input: the
release run's tile and top DEF and the top's synthesized netlist equal
the pre-build's byte for byte (sha256 9b0a03a2... for the tile's
``6_final.def`` and c2ac410b... for the top's).
The pre-build's runs used the merger's check fix of commit 07a1f56 in
their working tree, which the release commit holds.

Summary
-------

The summary as ``flow/signoff_all.sh`` wrote it
(``build/signoff_all/summary.txt``):

.. code-block:: text

   commit cd96640, started 2026-12-22 01:16 UTC
   tile-layout          pass    197 s  6_gds: done in 32 s
   tile-views           pass     19 s  7_abstract_ff: done in 5 s
   top-layout           pass    300 s  6_final_image: done in 13 s
   eco-tile             pass    447 s  vt_report: wrote build/egc_tile_vt/reports/vt_recovery.txt
   eco-top              pass    400 s  vt_report: wrote build/egc_top_vt/reports/vt_recovery.txt
   signoff-tile         pass   1254 s  SIGNOFF OPEN egc_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff-top          pass   3061 s  SIGNOFF OPEN egc_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-tile-vt      FAIL   1180 s  SIGNOFF FAIL egc_tile_vt (not signed off): 28 passed; failed: mutants; not applicable: macros, antenna, rebuilt, levels, faults
   signoff-top-vt       FAIL   2381 s  SIGNOFF FAIL egc_top_vt (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   scan-tile            pass     12 s  scan: [   10.5 s] SCAN PASS egc_tile, 2 chains
   scan-top             pass     45 s  scan: [   40.1 s] SCAN PASS egc_top, 36 chains
   scan-broken          pass     24 s  scan-tile-broken: chain 0 broken at SE failed, as it must
   fourstate            pass     40 s  fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   fourstate-broken     pass     44 s  fourstate-broken: failed, as it must
   vt-tile              pass      3 s  vt_mix: PASS, SLVT 3.6% and RVT 51.6% of 36336 cells
   vt-top               pass      7 s  vt_mix: PASS, SLVT 10.2% and RVT 75.5% of 44499 cells
   floorplan-tile       pass      2 s  check_floorplan: PASS
   floorplan-top        pass      4 s  check_floorplan: PASS
   vt-broken            pass      2 s  vt-broken: RVT cells as L failed on RVT, as they must
   floorplan-broken     pass      8 s  check-broken: top_clock_east failed on cell stream pins, as it must
   leakage-tile         pass      2 s  leakage: 26.60 uW at TT, build/egc_tile/6_final.odb
   leakage-top          pass      3 s  leakage: 1080.00 uW at TT, build/egc_top/6_final.odb
   flat-timing          pass    144 s  flat-timing: PASS, 4 sessions, setup wns_ps +11.5 (func ss, inside_tile), hold wns_ps +7.4 (func ff, top)
   pass2-proof          pass      2 s  pass2-proof: the enable's invariant: PASS (sby exit 0), log in /var/cache/egc/release12_build/formal/pass2/sby.log
   pass2-proof-broken   pass      2 s  pass2-proof-broken: the false claim failed, as it must
   scan-top-vt          pass     63 s  scan: [   55.5 s] SCAN PASS egc_top, 36 chains
   vt-tile-vt           pass      4 s  vt_mix: PASS, SLVT 3.2% and RVT 75.3% of 36336 cells
   vt-top-vt            pass     11 s  vt_mix: PASS, SLVT 1.8% and RVT 92.2% of 44499 cells
   flat-timing-vt       pass    122 s  flat-timing: PASS, 4 sessions, setup wns_ps +5.0 (func ss, top), hold wns_ps +7.4 (func ff, top)
   handoff              pass     62 s  handoff: build/handoff/egc_tile, 13 files, commit cd966400937008f32e2a7e94033fcb547b68ca0f, tree dirty
   finished 2026-12-22 04:00 UTC

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - what did not pass
     - power
     - setup SS
     - hold FF
   * - egc_tile
     - OPEN
     - mutants (25 of 30, bar 26), listed in ``signoff/pending``
     - 7.875 mW
     - +11.5 ps
     - +11.6 ps
   * - egc_top
     - OPEN
     - levels, open through the tile
     - 148.551 mW
     - +54.7 ps
     - +9.5 ps
   * - egc_tile_vt (release)
     - FAIL
     - mutants, as at egc_tile (a release allows nothing open)
     - 7.808 mW
     - +5.0 ps
     - +11.6 ps
   * - egc_top_vt (release)
     - FAIL
     - levels: the recovered tile's run failed (on its mutants)
     - 147.461 mW
     - +4.9 ps
     - +9.5 ps

Every other check passed at every configuration, slack, gatesim, clocks,
record, frozen, goals and lock among them.
The static drop was 0.17% (VDD) and 0.15% (VSS) at the tile, at leaf
buffers of its clock tree, and 0.38% (VDD) and 0.47% (VSS) at the closed
top, against 0.4% and 1.6%.
The DRC deck ran on 36 of the tile's 88 windows and 304 of the top's
1,518, with no violation in the rules that it judges (22,282 markers in 12
stock-broken rules on the tile and 524,900 in 15 on the top, not judged).
The top counts each tile at the power of the tile's own run: 7.875 mW in
egc_top and 7.808 mW in egc_top_vt.
The tile's mutants check drew the same 30 as the candidate's; survivor 24
is the one of run record mutants-4, and its row starts with 'tool:'.
The top's mutants check caught 28 of 30 (93.3%) and 18 of 20 in control
logic (90%).
Port skew at SS was 8.3 ps at the tile over 1,337 port registers and
21.6 ps on the top's clk_core over 234, against 44.6 ps, with a clock
slew at TT of 39.5 ps and 40.0 ps against 60 ps.

Own checks
----------

Every own check passed, on the closed and on the recovered layouts:

- scan shift through both chains of the tile and all 36 chains of the top,
  before and after the Vt recovery, and the broken-chain copy failed as it
  must;
- the four-state reset check in both reset orders, and its broken copy;
- the Vt mix: tile SLVT 3.6% and RVT 51.6% of 36,336 cells closed, 3.2% and
  75.3% recovered; top SLVT 10.2% and RVT 75.5% of 44,499 cells closed,
  1.8% and 92.2% recovered;
- the floorplan checks of both levels and their broken copies;
- leakage at TT: 26.60 uW for the closed tile and 1,080 uW for the closed
  top's own cells and SRAMs (``make leakage-tile leakage-top``);
- flat timing of the closed layouts (setup +11.5 ps inside a tile, hold
  +7.4 ps at a port of the top) and of the recovered ones (setup +5.0 ps
  in the top, hold +7.4 ps);
- ``make pass2-proof`` and ``pass2-proof-broken`` (run record mutants-4);
- the hand-off set of both levels from the recovered databases, marked
  "tree dirty" because ``--record`` had rewritten the clone's
  ``runs/signoff.csv``.

``make clock-report`` then ran on the run's layouts (after the run, in
the same clone), and ``make view-figures-tile`` on its recovered tile's
views; their figures are those of `Floorplan, power and budgets` and
`Integrating egc_top`.
The run's closed-level rows of ``runs/signoff.csv`` were committed after
it.

Changes since the candidate
---------------------------

- The tile's clock tree is built for power (commit 3b2f20e, run record
  clock-tree-1): 273 buffers against 541, and the recovered tile draws
  7.808 mW against 8.751 mW.
- The layout steps give the scan inputs the shift mode's hold budget
  (commit 9567b9f), so the top meets hold in the shift mode.
- The merger's, replay's and cell map's checks start once their module has
  seen its reset (commit 07a1f56). Before it, sign-off's gate-level run
  of the recovered tile, which runs the top's RTL around one tile's
  netlist, failed on the merger's check at 2 ns from two of its three
  random starts; the reset reaches the merger only after the row's tiles
  have passed it on.
- Flat timing takes a worst path under a path delay bound as timed
  against the bound alone (commits bceb74f and a4c5738), where it had
  stopped on the recovered top's port class.
- ``make pass2-proof`` proves the invariant behind the tile's mutant
  survivor 24 (commit 24359c9, run record mutants-4), and its pending row
  now names the sign-off command's proof as the cause.
- The top's synthesis stage is redone when the tile's view changes
  (commit cd96640).

Not checked here
----------------

- The DRC deck runs on sampled windows, and markers in the rules that
  stock blocks also break are not judged.
- One SPEF serves every corner, since the kit's extraction rules hold one
  RC model.
- The SRAM's timing view is typical only and its layout is a black box, so
  the top's SS and FF figures on SRAM paths, its power and its GDS rest on
  estimates for the SRAM's part.
- The recovered tile's leakage goal was set at 0.03349 mW from the
  workload estimate of the closed tile, 0.1% under the closed tile's
  sign-off figure of 0.03353 mW, so it is slightly tighter than its
  comment says.
