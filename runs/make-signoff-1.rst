Sign-off of both levels from a clean checkout
=============================================

``make signoff THREADS=8`` ran on a fresh clone of commit d756299, with an
empty build folder, from 04:14 to 05:27 UTC.
It rebuilt the tile and the top from the sources to GDS, ran the whole
sign-off of each level and then the project's own checks.
The rebuilt layouts are the same, byte for byte, as those of the working
build (the final DEF and netlist of both levels, and both synthesized
netlists, compared by sha256).

Summary
-------

The summary as ``flow/signoff_all.sh`` wrote it
(``build/signoff_all/summary.txt``):

.. code-block:: text

   commit d756299, started 2026-12-21 04:14 UTC
   tile-layout          pass    154 s  6_gds: done in 34 s
   tile-views           pass     15 s  7_abstract_ff: done in 5 s
   top-layout           pass    242 s  6_final_image: done in 10 s
   signoff-tile         pass   1162 s  SIGNOFF PASS egc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   signoff-top          pass   2673 s  SIGNOFF PASS egc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan-tile            pass      8 s  scan: [    7.5 s] SCAN PASS egc_tile, 2 chains
   scan-top             pass     34 s  scan: [   32.2 s] SCAN PASS egc_top, 36 chains
   scan-broken          pass     24 s  scan-tile-broken: chain 0 broken at SE failed, as it must
   fourstate            pass      2 s  fourstate: PASS, unknown start and 4 random starts
   fourstate-broken     pass      3 s  fourstate-broken: failed, as it must
   vt-tile              pass      1 s  vt_mix: PASS, SLVT 9.1% is within 28%
   vt-top               pass      2 s  vt_mix: ok SLVT 7.5%, at most 28%
   floorplan-tile       pass      2 s  check_floorplan: PASS
   floorplan-top        pass      1 s  check_floorplan: PASS
   leakage-tile         pass      2 s  leakage: 38.60 uW at TT, build/egc_tile/6_final.odb
   leakage-top          pass      2 s  leakage: 1070.00 uW at TT, build/egc_top/6_final.odb
   flat-timing          pass     53 s  flat: ff hold_wns_ps 7.8
   handoff              pass     25 s  handoff: build/handoff/egc_tile, 13 files, commit d756299d25c9f9d3531ff94b04f0b683062cb6f8, tree clean
   finished 2026-12-21 05:27 UTC

Sign-off verdicts
-----------------

.. code-block:: text

   figures: bench_latency_cycles=872 bench_cycles_per_event=560 bench_cells_per_event=1024 bench_clusters_per_event=14 synth_cells=29145 die_area_um2=8055.6 core_area_um2=7667.9 cell_area_um2=5057.4 wire_length_um=1.8073e+05 power_mw=11.225 period_ns=0.89285 setup_slack_ns=0.011162 hold_slack_ns=0.012368 timed_endpoints=22616 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS egc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: bench_latency_cycles=872 bench_cycles_per_event=560 bench_cells_per_event=1024 bench_clusters_per_event=14 synth_cells=30624 die_area_um2=1.4836e+05 core_area_um2=1.4621e+05 cell_area_um2=6898.3 wire_length_um=3.9969e+05 power_mw=216.11 period_ns=0.89285 setup_slack_ns=0.050871 hold_slack_ns=0.007105 timed_endpoints=56612 exceptions=22 excepted_endpoints=9384 max_delays_ns=10.893
   SIGNOFF PASS egc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The worst items of each level:

.. list-table::
   :header-rows: 1

   * - item
     - egc_tile
     - egc_top
   * - setup at SS, functional
     - +11.2 ps, inside the fit's determinant
     - +50.9 ps, u_regfile.u_seed_excl.q[1] to u_seed_dispatch.s1_stored[0]
   * - hold at FF, functional
     - +12.4 ps, a window register's scan input
     - +9.8 ps, between two merger registers (QN to SI)
   * - hold at FF, shift
     - +12.4 ps
     - +7.1 ps, scan_in[35] to u_cfg_port.wdata_q[9]
   * - static drop, VDD and VSS
     - 0.14%, 0.14% (limit 0.4%)
     - 0.83%, 1.50% (limit 1.6%)
   * - DRC deck
     - 0 markers judged, on 36 of 88 windows
     - 0 markers judged, on 304 of 1,518 windows
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 86.7%, 80%
     - 96.7%, 95%

Not checked here
----------------

- lock is N/A in this run, because a clone outside the project's home has
  no locked limits to compare with.
  ``make signoff THREADS=6`` in the working checkout, on commit dbe6316,
  which changes only documents, judged it and ended the same way:

  .. code-block:: text

     signoff-tile   pass   1529 s  SIGNOFF PASS egc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
     signoff-top    pass   3494 s  SIGNOFF PASS egc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     signoff_all: both levels signed off and every own check passed
- The DRC deck runs on sampled windows, and markers in the rules that
  stock blocks also break are not judged.
- One SPEF serves every corner.
