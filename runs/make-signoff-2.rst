Release sign-off from a clean checkout
======================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 51f897e beside the project's home, so that the locked limits were
judged, with an empty build folder, from 10:42 to 13:46 UTC (184 minutes).
It rebuilt the tile and the top from the sources to GDS, ran the
Vt-recovery ECO of each level, ran the whole sign-off of egc_tile and
egc_top with ``--record``, then of egc_tile_vt and egc_top_vt with
``--release``, and then the project's own checks on the closed and on the
recovered layouts, and wrote the hand-off set.
The command exited 0.

The working build that run records eco-vt-1, top-ir-1 and flat-timing-1
describe was on an earlier machine and is gone, so the layouts were not
compared byte for byte with it.
The ECO reports of this run (``build/egc_tile_vt/reports/vt_recovery.txt``
and ``build/egc_top_vt/reports/vt_recovery.txt``) give the same Vt mix,
moves, leakage and slack as eco-vt-1, and sign-off gives the same figures
as those records.

Summary
-------

The summary as ``flow/signoff_all.sh`` wrote it
(``build/signoff_all/summary.txt``):

.. code-block:: text

   commit 51f897e, started 2026-12-21 10:42 UTC
   tile-layout          pass    168 s  6_gds: done in 34 s
   tile-views           pass     17 s  7_abstract_ff: done in 4 s
   top-layout           pass    286 s  6_final_image: done in 14 s
   eco-tile             pass    494 s  vt_report: wrote build/egc_tile_vt/reports/vt_recovery.txt
   eco-top              pass    385 s  vt_report: wrote build/egc_top_vt/reports/vt_recovery.txt
   signoff-tile         pass   1182 s  SIGNOFF PASS egc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff-top          pass   3200 s  SIGNOFF PASS egc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-tile-vt      pass   1261 s  SIGNOFF PASS egc_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff-top-vt       pass   3405 s  SIGNOFF PASS egc_top_vt: 31 passed; not applicable: antenna, rebuilt, faults
   scan-tile            pass     16 s  scan: [   14.9 s] SCAN PASS egc_tile, 2 chains
   scan-top             pass     62 s  scan: [   55.3 s] SCAN PASS egc_top, 36 chains
   scan-broken          pass     35 s  scan-tile-broken: chain 0 broken at SE failed, as it must
   fourstate            pass     49 s  fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   fourstate-broken     pass     50 s  fourstate-broken: failed, as it must
   vt-tile              pass      3 s  vt_mix: PASS, SLVT 9.1% and RVT 50.1% of 33985 cells
   vt-top               pass      8 s  vt_mix: PASS, SLVT 8.1% and RVT 77.1% of 45239 cells
   floorplan-tile       pass      2 s  check_floorplan: PASS
   floorplan-top        pass      4 s  check_floorplan: PASS
   vt-broken            pass      2 s  vt-broken: RVT cells as L failed on RVT, as they must
   floorplan-broken     pass     10 s  check-broken: top_clock_east failed on cell stream pins, as it must
   leakage-tile         pass      2 s  leakage: 38.60 uW at TT, build/egc_tile/6_final.odb
   leakage-top          pass      3 s  leakage: 1080.00 uW at TT, build/egc_top/6_final.odb
   flat-timing          pass    128 s  flat-timing: PASS, 4 sessions, setup wns_ps +5.8 (func ss, inside_tile), hold wns_ps +7.5 (shift ff, top)
   scan-top-vt          pass     61 s  scan: [   53.1 s] SCAN PASS egc_top, 36 chains
   vt-tile-vt           pass      4 s  vt_mix: PASS, SLVT 8.1% and RVT 70.6% of 33985 cells
   vt-top-vt            pass      9 s  vt_mix: PASS, SLVT 2.1% and RVT 93.4% of 45239 cells
   flat-timing-vt       pass    133 s  flat-timing: PASS, 4 sessions, setup wns_ps +5.0 (func ss, top), hold wns_ps +7.5 (shift ff, top)
   handoff              pass     70 s  handoff: build/handoff/egc_tile, 13 files, commit 51f897e28600f2adc987c634a9190ae3ab0812ea, tree dirty
   finished 2026-12-21 13:46 UTC

The leakage lines of the top count its own cells and the SRAMs at TT,
rounded by the sign-off engine's power report; the ECO report splits them
(47.2 uW of own cells and 1,031.2 uW of SRAMs before recovery).
"tree dirty" on the hand-off line is the sign-off record: ``--record``
wrote the closed levels' rows into ``runs/signoff.csv`` of the clone
before the hand-off step ran, and that file is the only change in the
clone's tree (``git status``).
Those rows are committed with this record.

Sign-off verdicts
-----------------

.. code-block:: text

   figures: ... synth_cells=29145 die_area_um2=8055.6 core_area_um2=7667.9 cell_area_um2=5057.4 wire_length_um=1.8073e+05 power_mw=11.225 period_ns=0.89285 setup_slack_ns=0.011162 hold_slack_ns=0.012368 timed_endpoints=22616 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS egc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=30268 die_area_um2=1.4836e+05 core_area_um2=1.4621e+05 cell_area_um2=6972.8 wire_length_um=4.0085e+05 power_mw=215.8 period_ns=0.89285 setup_slack_ns=0.03618 hold_slack_ns=0.007853 timed_endpoints=56624 exceptions=22 excepted_endpoints=9388 max_delays_ns=10.893
   SIGNOFF PASS egc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=29145 die_area_um2=8055.6 core_area_um2=7667.9 cell_area_um2=5057.4 wire_length_um=1.8073e+05 power_mw=11.17 period_ns=0.89285 setup_slack_ns=0.00934 hold_slack_ns=0.012368 timed_endpoints=22616 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS egc_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: ... synth_cells=30268 die_area_um2=1.4836e+05 core_area_um2=1.4621e+05 cell_area_um2=6972.8 wire_length_um=4.0085e+05 power_mw=214.91 period_ns=0.89285 setup_slack_ns=0.00957 hold_slack_ns=0.007853 timed_endpoints=56624 exceptions=22 excepted_endpoints=9388 max_delays_ns=10.893
   SIGNOFF PASS egc_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The bench figures (the ``...``) were the same in all four: latency 872
cycles, 560 cycles an event, 1,024 cells and 14 clusters an event.
``record`` is not applicable in the closed levels' runs because
``--record`` writes the figures instead of comparing them; in the releases
it passed (18 and 19 items), as did ``frozen`` (18 and 24 items), ``goals``
(12 and 13 items) and ``lock``.

Worst slack of each configuration, the least over both modes, from
``build/signoff/CONFIG/timing/MODE/CORNER/{setup,hold}.rpt``:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - egc_tile
     - +11.2 ps
     - +219.0 ps
     - +37.5 ps
     - +12.4 ps
   * - egc_tile_vt
     - +9.3 ps
     - +219.0 ps
     - +37.2 ps
     - +12.4 ps
   * - egc_top
     - +36.2 ps
     - +276.9 ps
     - +30.9 ps
     - +7.9 ps
   * - egc_top_vt
     - +9.6 ps
     - +274.5 ps
     - +30.9 ps
     - +7.9 ps

The worst paths:

- egc_tile, setup SS: u_pass1.u_fit.u_det.narrow_held[8] to part[49];
  hold FF: u_pass1.u_window.s1_product_x[15] to s1_window[0][2], in both
  modes.
- egc_tile_vt, setup SS: replay[206] to u_pass2.shift_y_s1[11].
- egc_top, setup SS: cell_data[32] to u_receiver.in_cell0[32]; hold FF:
  u_pileup.waiting_sum[12] to waiting_sum[13] (+7.9 ps), then scan_in[35]
  to u_cfg_port.wdata_q[5] in shift mode (+8.2 ps).
- egc_top_vt, setup SS: u_replay.beat_z[0][1] to u_replay.replay[55];
  hold FF as in egc_top.

Static drop, from ``build/signoff/CONFIG/report.json``:

.. list-table::
   :header-rows: 1

   * - configuration
     - VDD
     - VSS
   * - egc_tile, egc_tile_vt
     - 0.14%, 0.99 mV at clkbuf_leaf_89_clk_core
     - 0.14%, 1.00 mV at _47385_
   * - egc_top
     - 0.69%, 4.84 mV at sram_clock_buffer_114
     - 0.78%, 5.47 mV at sram_clock_buffer_07
   * - egc_top_vt
     - 0.69%, 4.84 mV at sram_clock_buffer_114
     - 0.78%, 5.47 mV at sram_clock_buffer_07

The limits are 0.4% at the tile and 1.6% at the top.
The DRC deck ran on 36 of the tile's 88 windows and on 304 of the top's
1,518.

Other runs on the same build
----------------------------

- ``make clock-report`` in the clone after the run gave the clock figures
  of the top and the tile that ``doc/floorplan.rst`` and
  ``doc/integration.rst`` give (for example clk_core at SS 623.9 / 643.3 /
  655.9 ps at the top's 9,048 registers, skew 32.1 ps).
- ``.ci/run`` passed in another fresh clone of commit 51f897e with an
  empty home folder, beside the sign-off run at the lowest priority, from
  10:43 to 11:04 UTC.
- The gap between the flat run's +5.8 ps and the tile's own sign-off was
  traced on this build (run record flat-timing-1, section `The gap to the
  tile's sign-off`).

Not checked here
----------------

- The DRC deck runs on sampled windows, and markers in the rules that
  stock blocks also break are not judged.
- One SPEF serves every corner, since the kit's extraction rules hold one
  RC model.
- The SRAM's timing view is typical only and its layout is a black box, so
  the top's SS and FF figures on SRAM paths, its power and its GDS rest on
  estimates for the SRAM's part.
- The nine mutant survivors of run record mutants-3 stay open; sign-off's
  mutants check passed at both levels with them.
