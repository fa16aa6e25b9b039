# egc_top: endcap electron and photon clusterer

egc_top finds pileup-subtracted electron and photon clusters in one
120-degree sector of an endcap calorimeter's Level-1 trigger.
It takes up to 1,024 cells an event on its west edge, two a cycle, stores
them in a ping-pong map of eight 256x64 SRAMs, and streams them through 14
hardened tiles (egc_tile) in two rows of seven.
The tile that owns a seed follows the shower layer by layer with an exact
least-squares refit of its axis, then sums the energy in a cylinder around
the final axis while the map replays the event, subtracts the pileup, and
sends one 128-bit cluster word east.
The design targets ASAP7 at 1.12 GHz.

![Routed top level after Vt recovery: SRAM pairs and top logic in the west, two rows of seven tiles, merger in the east](doc/egc_top.png)

The picture is the routed top level of release 1.1 after its Vt recovery
(686.0 x 216.3 um), made by `make image-top-vt readme-picture` on the
release run of commit cd96640.

## Status

**Release 1.2: MALFORMED_COUNT and OVERFLOW_COUNT, added as a functional
ECO on release 1.1's routed, Vt-recovered top; not signed off, on the
tile's mutant alone.**
The RTL, model and testbench changes are a patch (`eco/counters.patch`)
that `make eco-counters` applies to a copy of the sources, so that `make`
still rebuilds release 1.1 unchanged. The stage synthesizes the patched
top and the patch, adds the patch's cells, 42 tap buffers and their
repair in the least crowded square of rows beside the register port with
every cell of the start locked, stitches the 69 new flops into a clk_core
chain where its scan input net has slack, and routes the nets of the new
cells. No cell of release 1.1 moves, goes or changes master: repair is
limited to the new logic (`runs/eco-counters-2`). The release candidate
before it, at commit 7ef7000, needed 188 cells of the port's read path
taken one Vt down (`runs/eco-counters-1`).
`make signoff` ran on a clean checkout of commit 5d3df87
(`runs/make-signoff-6`), rebuilding release 1.1's four configurations
and the ECO from the sources; the commits after it change only documents,
run records and a tools log excerpt.
That run gave egc_top_counters, as a release, SIGNOFF FAIL on its levels
check alone (30 passed, the record check among them), which follows the
recovered tile's mutants row in `signoff/pending`, and release 1.1's
configurations the same verdicts as in its own release run.
Every own check passed, among them the equivalence checker's proof of the
ECO netlist against the patched RTL (and its failure, as it must, on a
copy with one gate changed), scan shift through all 36 chains, the
four-state check of the patched RTL (which reads both counters), flat
timing with the recovered tiles, and the hand-off sets, written from a
clean tree.
The ECO adds 444 cells, removes, moves and resizes none, and reroutes 574
nets. Setup is +2.4 ps at SS in the functional mode and hold +8.0 ps at
FF in both modes, the
block draws 147.48 mW at TT on the workload (release 1.1: 147.46 mW), and
the top's own cells are 1.8% SLVT and 92.2% RVT.
The interface's Event counters section and review findings E1 to E8 give
the rules and their tests.
The continuous-integration run (`.ci/run`, which installs the system
packages that the build uses and calls `make ci`) passed on commit 48f280f
in a clean clone with an empty home folder, in 703 s; the commits after it
change only documents, run records and a tools log excerpt.

**Release 1.1: dynamic power recovered at both levels; not signed off, on
one mutant that no test can catch.**
The tile draws 7.81 mW at TT on the workload after its Vt recovery
(release 1.0: 11.17 mW, target at most 9.49 mW), and the block
147.5 mW (1.0: 214.9 mW, target at most 189.1 mW).
Register groups of both levels are clocked only while they may take a new
value, each SRAM is clocked only in a cycle with an access, the tile's
clock tree is built for power, and the layout steps time and extract as
sign-off does (`runs/power-2`, `runs/power-3`, `runs/clock-tree-1`).
`make signoff` ran on a clean checkout of commit cd96640
(`runs/make-signoff-4`); the commits after it change only documents, run
records and the picture.
That run gave egc_tile SIGNOFF OPEN and egc_top SIGNOFF OPEN (every
check passed but the tile's mutants and the top's levels check, which
follows the tile), and egc_tile_vt and egc_top_vt SIGNOFF FAIL as
releases, which allow nothing open, on the same two checks.
The one miss is the tile's mutants check, 25 of 30 caught against a bar
of 26: its fifth survivor holds a term of a clock enable at 1, which
changes no output, as `make pass2-proof` proves by induction, while
sign-off's own proof of it did not decide (`runs/mutants-4`,
`signoff/pending`).
With it listed, egc_tile is OPEN, egc_top is open at its levels check,
and the recovered configurations, which run as releases, can't pass.
Every own check of the run passed: scan shift through every chain, the
four-state reset check, the Vt mix, the floorplan checks, leakage, flat
timing of the closed and the recovered layouts, the proof of the tile's
mutant survivor, the copies that each check must fail on, and the
hand-off set.
The continuous-integration run (`.ci/run`, which calls `make ci`) passed
on commit cd96640 in a clean clone with an empty home folder, in 1,351 s.

| release | commit | figures from | run record | sign-off |
| --- | --- | --- | --- | --- |
| 1.0 | a5e989a | `make signoff` on a clean checkout of 51f897e | `runs/make-signoff-2` | SIGNOFF PASS at egc_tile, egc_top, egc_tile_vt and egc_top_vt |
| 1.1 candidate | 2738ba1 | `make signoff` on a clean checkout of 5ff5206 | `runs/make-signoff-3` | not signed off: egc_tile OPEN (mutants), egc_top FAIL (hold -2.5 ps in the shift mode), egc_tile_vt and egc_top_vt FAIL as releases |
| 1.1 | d7daeaa | `make signoff` on a clean checkout of cd96640 | `runs/make-signoff-4` | not signed off: egc_tile and egc_top OPEN (the tile's mutants), egc_tile_vt and egc_top_vt FAIL as releases on the same |
| 1.2 candidate | 7ef7000 | `make signoff` on a clean checkout of 7ef7000 | `runs/make-signoff-5` (the ECO: `runs/eco-counters-1`) | not signed off: egc_top_counters FAIL as a release on its levels check alone (the tile's mutants); its ECO took 188 cells of release 1.1 one Vt down, repair outside the new logic |
| 1.2 | 5d3df87 | `make signoff` on a clean checkout of 5d3df87 | `runs/make-signoff-6` (the ECO: `runs/eco-counters-2`) | not signed off: egc_top_counters FAIL as a release on its levels check alone (the tile's mutants); release 1.1's four configurations as in 1.1 |

Each release rebuilds from its commit with `git checkout COMMIT && make
signoff`.
The repository carries no tags.

| target | limit | measured | run |
| --- | --- | --- | --- |
| bit-exact clusters against the model | every word | 9 of 9 bench runs pass | sign-off bench, both levels |
| latency, first cell in to last cluster out | at most 1,120 cycles | 872 | bench workload run |
| event interval | at most 560 cycles | 560 | bench workload run |
| cells per event | at least 1,024 | 1,024 | bench workload run |
| clusters per event | at least 12 | 14 | bench workload run |
| power at TT on the workload, after Vt recovery | tile at most 9.49 mW, block at most 189.1 mW | tile 7.81 mW, block 147.5 mW (1.0: 11.17 and 214.9 mW; candidate: 8.75 and 160.3 mW) | sign-off power |
| coverage, lines and branches | 90% | tile 100%, 99.6%; top 100%, 99.8% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | tile **83.3%** (missed), 80%; top 93.3%, 90% | sign-off mutants |
| tile setup at SS, hold at FF, after Vt recovery | met | +5.0 ps, +11.6 ps (before: +11.5 ps, +11.6 ps) | sign-off slack |
| top setup at SS, hold at FF, after Vt recovery | met | +4.9 ps, +9.5 ps in both modes (before: +54.7 ps, +9.5 ps) | sign-off slack |
| release 1.2 ECO: setup at SS, hold at FF, both modes | met | +2.4 ps, +8.0 ps (release 1.1: +4.9 ps, +9.5 ps) | sign-off slack of egc_top_counters |
| release 1.2 ECO: block power at TT | within 0.05 mW of 147.461 mW | 147.48 mW | sign-off power of egc_top_counters |
| release 1.2 ECO: Vt mix of the top's own cells | SLVT at most 28%, RVT at least 35% | SLVT 1.8%, RVT 92.2% of 44,943 | `make vt-top` on the ECO's DEF |
| release 1.2 ECO: flat timing | met | setup +2.4 ps, hold +7.4 ps | `make eco-counters-flat` |
| release 1.2 ECO: equivalence of the ECO netlist with the patched RTL | proved | proved equal (163 outputs, 9,994 tile and SRAM pins); a copy with one gate changed proved different | `make eco-counters-equiv eco-counters-equiv-broken` |
| release 1.2 ECO: cells added, removed, moved, resized; nets rerouted | estimate 398 cells and 42 taps; none removed, moved or resized; nets few | 444 added (397 of the patch, 42 taps, a scan enable buffer, 4 of repair), 0 removed, 0 moved, 0 resized; 574 nets rerouted (goal at most 700), 508 of them routed for the ECO | sign-off frozen and goals of egc_top_counters |
| flat timing, setup at SS and hold at FF | met | closed: setup +11.5 ps, hold +7.4 ps; recovered: setup +5.0 ps, hold +7.4 ps | `make flat-timing` on each |
| static IR drop | tile 0.4%, top 1.6% | tile 0.17% VDD, 0.15% VSS; top 0.38% VDD, 0.47% VSS | sign-off ir |
| DRC, LVS | clean | clean at both levels, DRC on sampled windows | sign-off drc and lvs |
| tile starting utilization | 60% | 61.6% at the start, 70.0% routed | `make check-tile`, sign-off placement |
| channels between tiles | at most 12 um | 5.184 um | `make check-top` |
| outline | about 3:1, frozen | 686.016 x 216.270 um, 3.17:1; tile 76.896 x 104.760 um | sign-off goals on die_area_um2 |
| SLVT share, each level | at most 28% of cells | tile 3.2%, top 1.8% (before: 3.6%, 10.2%) | `make vt-tile vt-top` |
| RVT share after Vt recovery | at least 35% of cells | tile 75.3%, top 92.2% (before: 51.6%, 75.5%) | `make eco-tile eco-top` |
| leakage at TT, before and after Vt recovery | reported | tile 26.6 to 19.9 uW; top's own cells 53.8 to 16.4 uW | `make eco-tile eco-top` |
| scan shift through every chain | intact | the tile's 2 chains and all 36 chains of the routed top pass, before and after Vt recovery | `make scan-tile scan-top` |
| four-state reset | no unknown control output, registers at their defaults | pass, both reset orders, unknown and 16 random starts | `make fourstate` |

The figures come from the `make signoff` run on commit cd96640
(`runs/make-signoff-4`), and the power split from `runs/power-3`; the
rows of release 1.2's ECO from the `make signoff` run on commit 5d3df87
(`runs/make-signoff-6`), which gave release 1.1's rows the same values.
Release 1.0's figures are in its own README at commit a5e989a.

### RTL freeze and the changes after it

The RTL was frozen at commit d756299, with the die outline of egc_top at
686.016 x 216.270 um (0.1484 mm2) and that of egc_tile at
76.896 x 104.760 um (0.0081 mm2).
The floorplan scripts state these sizes, and the floorplan check and the
sign-off goals fail on any other.
Three changes came after the freeze.
The register port serves a request only once its clk_core side has seen
rst_cfg_n released and the request low (review case C5, commit 1aff327,
`runs/bench-reset-order`).
Release 1.1 adds clock enables to register groups of both levels and a
clock gate to each SRAM (`Clusterer specification`, section `Clock
gating`, review cases G1 to G5); the outlines and ports are unchanged.
The checks in the merger, the replay and the cell map now start once
their module has seen its reset (commit 07a1f56), through a flag that
synthesis drops with the checks, so the netlist is unchanged.

### Open

- Release 1.2's ECO keeps 2.4 ps of setup at SS, against release 1.1's
  4.9 ps: its worst path starts at the receiver's discard flag, whose tap
  has no buffer branch with more slack. Hold at FF fell from 9.5 to
  8.0 ps, into a scan input on the clock leaf that the new clock gates
  joined (`runs/eco-counters-2`).
- The mutants check of egc_top_counters passes its bars with five
  survivors, and no test was added for them (`runs/eco-counters-1`,
  section Mutant survivors). The one in the new logic (94, the counters'
  held read data never cleared while the request is low) can show only to
  a requester that breaks the interface's handshake or its reset width;
  one in the replay queue (11) is absorbed by the 31 cycles between two
  starts; three in tile instances (30, 104, 105) pass all ten runs even
  with the change in every tile. These are readings of the RTL and hand
  runs, not proofs.
- The equivalence proof of the ECO netlist turns off the checker's rule
  against pulses on clocks and resets, which refuses any job with two
  clocks, so glitches on clk_core, clk_cfg and the resets are not looked
  for by it (`tools/README.rst`, section Equivalence).
- The tile's mutants check misses its bar by one draw: 25 of 30 caught
  (83.3%, bar 85%). Four survivors are those of release 1.0, and the
  fifth holds a term of the clock enable of `u_pass2.contribution_s7` and
  `counted_s7` at 1, which makes them load in every cycle as in release
  1.0. `make pass2-proof` proves by induction that both are zero whenever
  that enable is low, so no output changes and no test can catch it; the
  sign-off command's proof, which would replace such a mutant, did not
  decide it within its time, and the equivalence checker left it
  undecided after 815 s (`runs/mutants-4`). Two more tries with the
  command's version 1.6d, on 2026-12-22, gave the same result. The item
  stands in `signoff/pending` as a row of the command, with the proof in
  its place.
  With it listed, egc_tile is OPEN, egc_top is open at its levels check,
  and the recovered configurations and the ECO's can't pass as releases.
- The top's own cells draw 0.41 mW more than the candidate's, most of it
  in a clock tree of 469 buffers that the tree builder made on the top's
  new synthesis over the new tile view; two attempts to build the top's
  tree for power took more buffers and more power and were not kept
  (`runs/clock-tree-1`).
- The power estimate that judged the tree attempts (`make
  power-estimate-tile`, `power-estimate-top`) equals sign-off's figure at
  the tile, but reads the top's own cells 1.04 mW (5.9%) high, mostly on
  port buffers, for a reason not found.
- The recovered tile's leakage goal (0.03349 mW) was set from the
  estimate of the closed tile, 0.1% under sign-off's figure of 0.03353 mW
  for it, so it is slightly tighter than the closed tile's leakage that
  its comment names; the recovered tile's 0.02503 mW meets it.
- Equivalence with release 1.0 is proved for 4 of the 16 changed modules;
  the others differ on data fields while their valid is low, can't be
  compared at the gated SRAM clock pin, or were undecided in 600 s
  (`runs/rtl-equivalence-1`). The locked testbench and the mutants stand
  in for them.
- The sign-off DRC deck runs on sampled windows (304 of the top's 1,518,
  36 of the tile's 88), and markers in rules that stock blocks also break
  are not judged.
- The kit's extraction rules hold one RC model, so one SPEF serves every
  corner.
- The SRAM has a typical timing view only, no layout in the kit, and only
  the power that its Liberty and the limits state, so the top's SS and FF
  views and its power are estimates on the SRAM's part, and the SRAMs are
  black boxes in the GDS.
- The tile's routing stage repairs timing on the router's own extraction,
  which reads about 10% more capacitance than sign-off's, so that stage
  stays pessimistic; every later stage extracts as sign-off does.
- In the layout steps, setup from scan_en is left out of the functional
  timing; the shift mode times it.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, place
and route, simulation and equivalence), OpenROAD and KLayout for pictures
and GDS, ImageMagick for the README's picture, Python 3.11, and the sign-off
command `signoff`, which is the project's sign-off and is not part of the
repository.
`build/` is where every result goes; make it a link to a scratch disk if you
like.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, design, testbench and coverage checks at both levels and mutants at the top, the event counters' patched copy with its model self-test and its lock, design and bench checks, the tile through placement with its flow guard, its views, equivalence of the placed tile, floorplan and Vt checks with the copies that they must fail on, and the early sign-off of both levels |
| `make bench` | the testbench's nine runs |
| `python3 tests/gen_cases.py` | regenerates the case files in `tests/cases/` with the reference model |
| `make signoff` | both levels from the sources to GDS, both Vt-recovery ECOs, the whole sign-off of the four configurations (the recovered ones as releases), and every own check below, with a summary in `build/signoff_all/summary.txt`; `SIGNOFF_ARGS=--record` records the closed levels' figures |
| `make final-tile gds-tile` then `make abstract-tile` | the tile to GDS and its routed views |
| `make final-top gds-top` | the top to GDS on the tile's views |
| `make eco-tile eco-top` | the Vt-recovery ECO of each routed level, with its Vt-mix and leakage report in `build/egc_*_vt/reports/vt_recovery.txt` |
| `make handoff` | the hand-off sets of both levels from the recovered databases, in `build/handoff` |
| `make flat-timing` | the routed top with every tile's netlist and SPEF, timed in both modes at SS and FF |
| `make clock-report` | clock insertion delay and skew of both routed levels at SS and FF, with the SRAMs' and tiles' clock pins |
| `make scan-tile scan-top fourstate` | scan shift through every chain, and the four-state reset check |
| `make vt-tile vt-top check-tile check-top leakage-tile leakage-top` | Vt mix, utilization, outline, channels and leakage at TT |
| `make mutant-proofs-tile mutant-proofs-top` | equivalence proofs of the mutants check's survivors |
| `make pass2-proof pass2-proof-broken` | proof by induction that the tile's mutant survivor 24 changes no output, and the same script on a false claim, which must fail |
| `make power-report-tile power-report-top` | power by group and by unit from a sign-off run's power check, with each flop's clock-pin share |
| `make power-estimate-tile power-estimate-top` | a layout's power at TT on an earlier sign-off run's workload activity (`POWER_EST_FROM`), in a minute or two |
| `make view-figures-tile` | the recovered tile's boundary figures from its SS and FF timing views |
| `make enable-duty` | the share of cycles in which each register group takes a new value, from the RTL on the workload |
| `make rtl-equivalence` | equivalence of each module changed since release 1.0 with that release's RTL |
| `make eco-counters` | release 1.2's event counters as an ECO on the recovered top, in `build/egc_top_counters`: patched copy, synthesis, placement, routing, extraction, timing, GDS and a picture of the new cells |
| `make eco-counters-bench eco-counters-model` | the patched testbench's ten runs and the patched model's self-test, on the copy |
| `make eco-counters-scan eco-counters-equiv eco-counters-figures` | scan shift through every chain of the patched top, its equivalence with the patched RTL, and its Vt mix and leakage |
| `make eco-counters-equiv-broken` | the same equivalence proof on a copy of the ECO netlist with one gate changed, which must end proved different |
| `signoff run signoff/egc_tile.toml` | the tile's whole sign-off; likewise egc_top, egc_tile_vt and egc_top_vt |

## Documents

- `doc/specification.rst`: the clusterer specification, with the algorithm bit for bit.
- `doc/interface.rst`: ports, word formats, registers, errors and resets.
- `doc/floorplan.rst`: floorplan, clock trees, power and budgets of the routed design.
- `doc/integration.rst`: the integrator's guide to the hand-off views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the runs table and the records of runs that decided something; `runs/eco-vt-1.rst` is the Vt-mix and leakage report of both levels, `runs/power-1.rst`, `runs/power-2.rst` and `runs/power-3.rst` the power of release 1.0, of release 1.1's candidate and of release 1.1 by group and by unit.
- `tools/README.rst`: the tools, their versions and which one runs each step.
