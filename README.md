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

The picture is the routed top level of release 1.4 after its Vt recovery
(686.0 x 216.3 um), made by `make readme-picture` on the release run of
commit 24f9224.

## Status

**Release 1.4: a replay is cut at 272 cycles, so every accepted event's
replay starts by cycle 559 of its event; not signed off, on the tile's
mutant alone.**
A replay takes at most 272 cycles, the most that an event in layer order
needs. A longer one, which only an event that breaks the layer order can
need, sends its first 271 beats of cells and then its end beat, and its
words are malformed as before (`Interface of egc_top`, section `Replay
queue`).
An accepted event's replay therefore starts at most 559 cycles after its
first beat, whatever malformed and discarded events come before it, so its
cell map set and each tile's final axis are still its own when the replay
reads them, and the specification's schedule holds.
The late_replay bench run passes, also with 12 and 16 tiles (`make
queue-tiles`).

The tile's sources are unchanged, and its layouts come out as release
1.3's, byte for byte. The top was laid out again from the sources,
recovered, and given the event counters' ECO (`eco/counters.patch`,
rebased), which takes two cells of the start one Vt faster. Every ECO
script runs in the build, so none is kept outside it.
`make signoff` ran on a clean checkout of commit 24f9224
(`runs/make-signoff-8`) with the closed levels' figures recorded, which
equalled those committed, so its hand-off sets name a clean tree. The
commits after it change only run records, a tools log excerpt, the
picture and documents.
That run gave egc_tile SIGNOFF OPEN and egc_top SIGNOFF OPEN (the tile's
mutants and the levels check that follows it), and egc_tile_vt, egc_top_vt
and egc_top_counters SIGNOFF FAIL as releases on the same checks alone;
their record checks passed, and so did the ECO's goals, whose power bound
is the recovered top's 147.323 mW within 0.05 mW (at most 147.37 mW).
Every own check passed, among them scan shift through all chains, the
four-state check, flat timing in both modes with scan_en's paths, the
equivalence proof of the ECO netlist, and both hand-off sets.
The continuous-integration run (`.ci/run`, which installs the system
packages that the build uses and calls `make ci`) passed on commit
e84428e in a clean clone with an empty home folder, in 918 s; the commits
after it change only documents.

Since release 1.4, late_replay ends with a step of masked rows (commit
5f2edc6): whole rows of the cell map are masked after each other kind of
row, which no case had before. A tile whose east replay register held a
beat of valid cells over such a row, so that every tile east of it counted
those cells twice, passed every step of `make ci` before; the step fails
it with four wrong words (`make masked-rows-broken`, part of `make ci`),
and the tile's sign-off bench now runs late_replay too (`runs/masked-rows-1`).
On commit 5f2edc6 the sign-off bench and coverage groups pass at both
levels and the mutants group at the top (`make signoff-function`), with
egc_top's mutants at 93.3% and 95.0%: the control draw's 103, the tile's
replay register enable with the valid term of its west beat inverted,
which survived release 1.4's run, is now caught.
The tile's mutants check, run alone on the same commit, still catches 25
of 30 (the same five survivors) and 85.0% of its control draw.

**Release 1.3** gave the replay queue a fifth place, numbered every event
and timed scan_en in the shift mode; its figures are in
`runs/make-signoff-7` and its README at commit b2e7079.
**Release 1.2** added MALFORMED_COUNT and OVERFLOW_COUNT as a functional
ECO on release 1.1's recovered top, with no cell of the start repaired;
its figures are in `runs/make-signoff-6` and its README at commit
5d3df87.
**Release 1.1** recovered the dynamic power of both levels (tile 11.17 to
7.81 mW, block 214.9 to 147.5 mW at TT on the workload) by clock enables,
SRAM clock gates, a tile clock tree built for power and Vt recovery
(`runs/power-3`, `runs/make-signoff-4`).

| release | commit | figures from | run record | sign-off |
| --- | --- | --- | --- | --- |
| 1.0 | a5e989a | `make signoff` on a clean checkout of 51f897e | `runs/make-signoff-2` | SIGNOFF PASS at egc_tile, egc_top, egc_tile_vt and egc_top_vt |
| 1.1 candidate | 2738ba1 | `make signoff` on a clean checkout of 5ff5206 | `runs/make-signoff-3` | not signed off: egc_tile OPEN (mutants), egc_top FAIL (hold -2.5 ps in the shift mode), egc_tile_vt and egc_top_vt FAIL as releases |
| 1.1 | d7daeaa | `make signoff` on a clean checkout of cd96640 | `runs/make-signoff-4` | not signed off: egc_tile and egc_top OPEN (the tile's mutants), egc_tile_vt and egc_top_vt FAIL as releases on the same |
| 1.2 candidate | 7ef7000 | `make signoff` on a clean checkout of 7ef7000 | `runs/make-signoff-5` (the ECO: `runs/eco-counters-1`) | not signed off: egc_top_counters FAIL as a release on its levels check alone (the tile's mutants); its ECO took 188 cells of release 1.1 one Vt down, repair outside the new logic |
| 1.2 | 5d3df87 | `make signoff` on a clean checkout of 5d3df87 | `runs/make-signoff-6` (the ECO: `runs/eco-counters-2`) | not signed off: egc_top_counters FAIL as a release on its levels check alone (the tile's mutants); release 1.1's four configurations as in 1.1 |
| 1.3 | e4f37a7 | `make signoff` on a clean checkout of e4f37a7 | `runs/make-signoff-7` (the ECO: `runs/eco-counters-3`) | not signed off: egc_tile and egc_top OPEN (the tile's mutants), egc_tile_vt, egc_top_vt and egc_top_counters FAIL as releases on the same |
| 1.4 | 24f9224 | `make signoff` on a clean checkout of 24f9224 | `runs/make-signoff-8` | not signed off: egc_tile and egc_top OPEN (the tile's mutants), egc_tile_vt, egc_top_vt and egc_top_counters FAIL as releases on the same |

Each release rebuilds from its commit with `git checkout COMMIT && make
signoff`.
The repository carries no tags.

| target | limit | measured | run |
| --- | --- | --- | --- |
| bit-exact clusters against the model | every word | 11 of 11 bench runs pass | sign-off bench, both levels |
| latency, first cell in to last cluster out | at most 1,120 cycles | 872 | bench workload run |
| event interval | at most 560 cycles | 560 | bench workload run |
| cells per event | at least 1,024 | 1,024 | bench workload run |
| clusters per event | at least 12 | 14 | bench workload run |
| power at TT on the workload, after Vt recovery | tile at most 9.49 mW, block at most 189.1 mW | tile 7.81 mW, block 147.3 mW (before recovery: 7.87 and 148.4 mW; release 1.0: 11.17 and 214.9 mW) | sign-off power |
| coverage, lines and branches | 90% | tile 100%, 99.6%; top 100%, 99.8% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | tile **83.3%** (missed), 80%; top 93.3%, 90% | sign-off mutants |
| tile setup at SS, hold at FF | met | recovered +5.0 ps, +11.6 ps; closed +11.5 ps, +11.6 ps | sign-off slack |
| top setup at SS, hold at FF, both modes | met | recovered +4.9 ps, +9.3 ps; closed +34.1 ps, +9.3 ps | sign-off slack |
| scan_en in the shift mode, setup at SS and hold at FF | met | tile +4,506 ps (hold +18.9 ps, release 1.3); top +2,870 ps, +55.0 ps | sign-off slack and `make flat-timing` of release 1.4, `runs/scan-en-1` |
| event counters ECO: setup at SS, hold at FF, both modes | met | +3.9 ps, +7.7 ps | sign-off slack of egc_top_counters |
| event counters ECO: block power at TT | within 0.05 mW of the recovered top's 147.323 mW | 147.342 mW | sign-off power of egc_top_counters |
| event counters ECO: Vt mix of the top's own cells | SLVT at most 28%, RVT at least 35% | SLVT 2.3%, RVT 92.5% of 44,372 | `make vt-top` on the ECO's DEF |
| event counters ECO: flat timing | met | setup +3.9 ps, hold +7.7 ps | `make eco-counters-flat` |
| event counters ECO: equivalence of the ECO netlist with the patched RTL | proved | proved equal; a copy with one gate changed proved different | `make eco-counters-equiv eco-counters-equiv-broken` |
| event counters ECO: cells added, removed, moved, resized; nets rerouted | estimate 398 cells and 42 taps; none removed or moved; at most 3 resized | 444 added, 0 removed, 0 moved, 2 resized one Vt faster; 540 nets rerouted (goal at most 700) | sign-off frozen and goals of egc_top_counters |
| flat timing, setup at SS and hold at FF, both modes | met | closed: setup +11.5 ps, hold +9.3 ps; recovered: setup +5.0 ps, hold +9.3 ps; scan_en in the shift mode +2,944 ps and +54.6 ps (closed) | `make flat-timing` on each |
| static IR drop | tile 0.4%, top 1.6% | tile 0.17% VDD, 0.15% VSS; top 0.39% VDD, 0.48% VSS | sign-off ir |
| DRC, LVS | clean | clean at both levels, DRC on sampled windows | sign-off drc and lvs |
| tile starting utilization | 60% | **61.6%** (missed, listed; the check allows 1 point), 70.0% routed | `make check-tile`, sign-off placement |
| channels between tiles | at most 12 um | 5.184 um | `make check-top` |
| outline | about 3:1, frozen | 686.016 x 216.270 um, 3.17:1; tile 76.896 x 104.760 um | sign-off goals on die_area_um2 |
| SLVT share, each level | at most 28% of cells | tile 3.2%, top 2.3% (before Vt recovery: 3.6%, 7.9%) | `make vt-tile vt-top` |
| RVT share after Vt recovery | at least 35% of cells | tile 75.3%, top 92.6% (before: 51.6%, 78.5%) | `make eco-tile eco-top` |
| leakage at TT, before and after Vt recovery | reported | tile 26.6 to 19.9 uW; top's own cells 42.5 to 18.0 uW | `make eco-tile eco-top` |
| scan shift through every chain | intact | the tile's 2 chains and all 36 chains of the routed top pass, before and after Vt recovery and after the ECO | `make scan-tile scan-top` |
| four-state reset | no unknown control output, registers at their defaults | pass, both reset orders, unknown and 16 random starts | `make fourstate` |

The figures come from the `make signoff` run on commit 24f9224
(`runs/make-signoff-8`), but for the tile's scan_en hold, which comes from
release 1.3's run on the same tile layout (`runs/make-signoff-7`). Earlier releases' figures are in their own
READMEs at the commits of the release table.

### RTL freeze and the changes after it

The RTL was frozen at commit d756299, with the die outline of egc_top at
686.016 x 216.270 um (0.1484 mm2) and that of egc_tile at
76.896 x 104.760 um (0.0081 mm2).
The floorplan scripts state these sizes, and the floorplan check and the
sign-off goals fail on any other.
Five changes came after the freeze.
The register port serves a request only once its clk_core side has seen
rst_cfg_n released and the request low (review case C5, commit 1aff327,
`runs/bench-reset-order`).
Release 1.1 adds clock enables to register groups of both levels and a
clock gate to each SRAM (`Clusterer specification`, section `Clock
gating`, review cases G1 to G5); the outlines and ports are unchanged.
The checks in the merger, the replay and the cell map now start once
their module has seen its reset (commit 07a1f56), through a flag that
synthesis drops with the checks, so the netlist is unchanged.
Release 1.3 gives the replay queue a fifth place and numbers every event
(commit ef43837, `runs/replay-queue-1`), and release 1.4 cuts a replay
at 272 cycles (commit 48ea7a6, `runs/late-replay-1`); the ports and
outlines are unchanged.

### Open

- The tile's mutants check misses its bar by one draw: 25 of 30 caught
  (83.3%, bar 85%). Four survivors are those of release 1.0, and the
  fifth holds a term of the clock enable of `u_pass2.contribution_s7` and
  `counted_s7` at 1, which makes them load in every cycle as in release
  1.0. `make pass2-proof` proves by induction that both are zero whenever
  that enable is low, so no output changes and no test can catch it; the
  sign-off command's proof, which would replace such a mutant, did not
  decide it within its time, and the equivalence checker left it
  undecided after 815 s (`runs/mutants-4`). Tries with the command's
  version 1.6d on 2026-12-22 and 2026-12-23, the last a whole egc_tile
  run of the release 1.4 sources built again in an empty build folder,
  gave the same result, and so did a run of the check alone on commit
  5f2edc6, whose tile bench also runs late_replay. The
  item stands in `signoff/pending` as a row of the command, with the
  proof in its place.
  With it listed, egc_tile is OPEN, egc_top is open at its levels check,
  and the recovered configurations and the ECO's can't pass as releases.
- The tile starts at 61.6% of its frozen core, against 60% within 1
  point: release 1.1's clock gating grew the synthesized area by 3.4%
  after the outline was frozen. `make check-tile` lists this miss and
  fails if it ever passes.
- That an accepted event's replay starts by cycle 559 of its event is
  derived in the interface (section `Replay queue`) and driven by the
  late_replay run's steps; no formal proof covers every stream.
- No bench run compares which cells a cut replay sends, nor that a replay
  of exactly 272 cycles sends all of its cells. An event that needs 272
  cycles or more breaks the layer order or the spacing rule, so its words
  are malformed and the bench compares only their sequence and flags, and
  the model does not work out the cut's cells. The replay's length is
  checked through the discarded events behind it (`runs/late-replay-1`).
- The event counters' ECO on the top takes two cells of the start one
  Vt faster, and keeps +3.9 ps of setup at SS (`runs/make-signoff-8`).
  The long wires from the receiver's taps to the patch add coupling to
  neighbouring nets, which no step of the ECO steers.
- The mutants check of egc_top_counters passes its bars with four
  survivors in a run of its function groups on commit 5f2edc6 (11, 30,
  94, 105; egc_top's are 11, 28 and 104, the same changes under other
  numbers), and no test was added for them (`runs/eco-counters-1`,
  section Mutant survivors). The one in the new logic (94, the counters'
  held read data never cleared while the request is low) can show only to
  a requester that breaks the interface's handshake or its reset width;
  one in the replay queue (11, an entry's clock enable) is absorbed by the
  cycles between two starts; the two in tile instances (30, the hold term
  of pass 2's pending_fresh inverted, and 105, the closed_s7 term of the
  clock enable of contribution_s7 inverted) passed every bench run with
  the change in every tile. These are readings of the RTL and hand runs on
  release 1.2, not proofs, and were not repeated on later releases.
- A tile without the slot-0 close term of its own beat in the load of its
  east replay register holds a beat whose only mark is that close while
  masked rows follow, and the tiles east of it see the close again. The
  repeat finds the open run at zero and no cell inside, so no word
  changes: on such a copy every port of egc_top matched the RTL's in all
  31,409 cycles of late_replay (`runs/masked-rows-1`). No test can catch
  that copy; this rests on a reading of the RTL and that one hand run, not
  on a proof. No case has a row of valid cells that closes a run ahead of
  a masked row.
- The equivalence proof of the ECO netlist turns off the checker's rule
  against pulses on clocks and resets, which refuses any job with two
  clocks, so glitches on clk_core, clk_cfg and the resets are not looked
  for by it (`tools/README.rst`, section Equivalence).
- The interface's register port limits added in release 1.3 (an
  acknowledge within 11 clk_cfg cycles of cfg_ack falling for a request
  raised while it was high, clk_cfg stopping while the port is idle, the
  clk_core edges of an access and of a STATUS bit) were checked against
  the RTL by reading it, and no bench run checks them. The edge counts
  take the request's synchronizer as settling at its first clk_core edge;
  where it does not, the access comes one edge later.
- The bench runner (`tests/run_bench.sh`) fails a run that ends in a
  simulator error, such as a failed RTL assertion, but prints no detail
  line for it; the run's log holds the message.
- The layout steps repair scan_en's hold but cut its setup, which only the
  shift mode at sign-off times, with over 2.7 ns to spare.
- Measured on release 1.1 and not again: the top's clock tree drew 0.41
  mW more than the 1.1 candidate's, and two attempts to build it for
  power were not kept (`runs/clock-tree-1`); the power estimate (`make
  power-estimate-top`) read the top's own cells 1.04 mW (5.9%) high, for a
  reason not found.
- The recovered tile's leakage goal (0.03349 mW) was set from the
  estimate of the closed tile, 0.1% under sign-off's figure of 0.03353 mW
  for it, so it is slightly tighter than the closed tile's leakage that
  its comment names; the recovered tile's 0.02503 mW meets it.
- Equivalence with release 1.0 is proved for 4 of the 16 modules that
  release 1.1 changed; the others differ on data fields while their valid
  is low, can't be compared at the gated SRAM clock pin, or were
  undecided in 600 s (`runs/rtl-equivalence-1`). The locked testbench and
  the mutants stand in for them.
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
| `make ci` | the test command: model self-test, design, testbench and coverage checks at both levels and mutants at the top, the replay_queue and late_replay runs with 12 and 16 tiles, late_replay on a copy of the RTL with a faulty tile, the event counters' patched copy with its model self-test and its lock, design and bench checks, the tile through placement with its flow guard, its views, equivalence of the placed tile, floorplan and Vt checks with the copies that they must fail on, and the early sign-off of both levels |
| `make bench` | the testbench's eleven runs |
| `make queue-tiles` | the replay_queue and late_replay runs on the RTL built with 12 and with 16 tiles |
| `make masked-rows-broken` | the late_replay run on a copy of the RTL whose tiles hold a beat of valid cells at their east edge while a masked row follows, which its masked rows step must fail |
| `python3 tests/gen_cases.py` | regenerates the case files in `tests/cases/` with the reference model |
| `make signoff` | both levels from the sources to GDS, both Vt-recovery ECOs and the event counters' ECO, the whole sign-off of the five configurations (the recovered ones and the ECO's as releases), and every own check below, with a summary in `build/signoff_all/summary.txt`; `SIGNOFF_ARGS=--record` records the closed levels' figures |
| `make final-tile gds-tile` then `make abstract-tile` | the tile to GDS and its routed views |
| `make final-top gds-top` | the top to GDS on the tile's views |
| `make eco-tile eco-top` | the Vt-recovery ECO of each routed level, with its Vt-mix and leakage report in `build/egc_*_vt/reports/vt_recovery.txt` |
| `make handoff` | the hand-off sets of both levels from the recovered databases, in `build/handoff` |
| `make flat-timing` | the routed top with every tile's netlist and SPEF, timed in both modes at SS and FF, with scan_en's paths in the shift mode |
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
| `make eco-counters-bench eco-counters-model` | the patched testbench's twelve runs and the patched model's self-test, on the copy |
| `make eco-counters-scan eco-counters-equiv eco-counters-figures` | scan shift through every chain of the patched top, its equivalence with the patched RTL, and its Vt mix and leakage |
| `make eco-counters-equiv-broken` | the same equivalence proof on a copy of the ECO netlist with one gate changed, which must end proved different |
| `signoff run signoff/egc_tile.toml` | the tile's whole sign-off; likewise egc_top, egc_tile_vt, egc_top_vt and egc_top_counters |

## Documents

- `doc/specification.rst`: the clusterer specification, with the algorithm bit for bit.
- `doc/interface.rst`: ports, word formats, registers, errors and resets.
- `doc/floorplan.rst`: floorplan, clock trees, power and budgets of the routed design.
- `doc/integration.rst`: the integrator's guide to the hand-off views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the runs table and the records of runs that decided something; `runs/eco-vt-1.rst` is the Vt-mix and leakage report of both levels, `runs/power-1.rst`, `runs/power-2.rst` and `runs/power-3.rst` the power of release 1.0, of release 1.1's candidate and of release 1.1 by group and by unit.
- `tools/README.rst`: the tools, their versions and which one runs each step.
