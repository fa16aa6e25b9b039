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

![Routed top level: SRAM pairs and top logic in the west, two rows of seven tiles, merger in the east](doc/egc_top.png)

The picture is the routed top level (686.0 x 216.3 um), made by
`make image-top readme-picture` with the scripts of commit 813e8e1.

## Status

**Both levels are signed off.** `make signoff` ran on a clean checkout of
commit d756299: it rebuilt egc_tile and egc_top from the sources to GDS,
and the sign-off command ended in SIGNOFF PASS at both levels, in the
functional and the shift mode (`runs/make-signoff-1`).
Every own check of that run passed too.
Its lock check was N/A, because the clone had no locked limits beside it.
`make signoff` in the working checkout, on commit dbe6316 (which changes
only documents), judged the lock too and ended in SIGNOFF PASS at both
levels, with every own check passing.
The continuous-integration run (`.ci/run`, which calls `make ci`) passed on commit dbe6316.
`signoff/pending` is empty, and `runs/` holds the record of every run that
decided something.

| target | limit | measured | run |
| --- | --- | --- | --- |
| bit-exact clusters against the model | every word | 8 of 8 bench runs pass | sign-off bench, both levels |
| latency, first cell in to last cluster out | at most 1,120 cycles | 872 | bench workload run |
| event interval | at most 560 cycles | 560 | bench workload run |
| cells per event | at least 1,024 | 1,024 | bench workload run |
| clusters per event | at least 12 | 14 | bench workload run |
| coverage, lines and branches | 90% | tile 100%, 100%; top 100%, 100% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | tile 86.7%, 80%; top 96.7%, 95% | sign-off mutants |
| tile setup at SS, hold at FF | met | +11.2 ps, +12.4 ps | sign-off slack |
| top setup at SS, hold at FF | met | +50.9 ps, +7.1 ps (shift; +9.8 ps functional) | sign-off slack |
| flat timing, setup at SS and hold at FF | met | +5.8 ps (inside a tile), +7.8 ps | `make flat-timing` |
| static IR drop | tile 0.4%, top 1.6% | tile 0.14%; top 0.83% VDD, 1.50% VSS | sign-off ir |
| DRC, LVS | clean | clean at both levels, DRC on sampled windows | sign-off drc and lvs |
| tile starting utilization | 60% | 59.8% at the start, 66.4% routed | `make check-tile`, runs/tile-route-1 |
| channels between tiles | at most 12 um | 5.184 um | `make check-top` |
| outline | about 3:1 | 686.0 x 216.3 um, 3.17:1 | floorplan |
| SLVT share | at most 28% of cells | tile 9.1%, top 7.5% | `make vt-tile vt-top` on the final DEF |
| RVT share after Vt recovery | at least 35% of cells | tile 50.1%, top 77.5%, before recovery | recovery not run |
| leakage at TT | reported | tile 38.6 uW; top's own cells and SRAMs 1,070 uW (the SRAMs 1,030 uW) | `make leakage-tile leakage-top` |
| scan shift through every chain | intact | all 36 chains of the routed top pass | `make scan-tile scan-top` |
| four-state reset | no unknown control output | pass | `make fourstate` |

All figures come from the `make signoff` run on commit d756299
(`runs/make-signoff-1`), which also ran every command that the table names.
The layouts are the same, byte for byte, as those of the runs recorded in
`runs/tile-route-1` and `runs/top-route-2`.

### RTL freeze

The RTL is frozen at commit d756299; the RTL itself last changed at commit
06f1ce5.
The frozen die outline of egc_top is 686.016 x 216.270 um, an area of
0.1484 mm2, and that of egc_tile is 76.896 x 104.760 um (0.0081 mm2).
The tile's outline follows from its 60% starting utilization, and the
top's from two rows of seven tiles with 5.184 um channels and a logic strip
sized from the top's own cells (`doc/floorplan.rst`).
A later RTL change needs a reason from a report, a review or a failing
test.

### Open

- Vt recovery is not run yet, so the RVT share and the leakage above are
  from before it.
- Review case C5 (the power-up order of the two resets) is a rule for the
  integrator, which the logic does not enforce and no run breaks on
  purpose (`doc/design_review.rst`).
- The sign-off DRC deck runs on sampled windows (304 of the top's 1,518,
  36 of the tile's 88), and markers in rules that stock blocks also break
  are not judged.
- The kit's extraction rules hold one RC model, so one SPEF serves every
  corner.
- The top's VSS drop is 1.50% against its 1.6% share.
- Four tile mutants (all modules) and four in control logic survive, as
  do one and one at the top; those of the earlier draws are argued
  equivalent by reasoning in `runs/mutants-2`, without a proof.
- In the layout steps, setup from scan_en is left out of the functional
  timing (the shift mode times it), and flat timing counts its port
  budgets from a tile register's clock arrival, 13.5 ps before the top's.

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
| `make ci` | the test command: model self-test, testbench, mutants and design checks at both levels, the tile through placement with its flow guard, its views, equivalence of the placed tile, floorplan and Vt checks, and the early sign-off of both levels |
| `make bench` | the testbench's nine runs |
| `python3 tests/gen_cases.py` | regenerates the case files in `tests/cases/` with the reference model |
| `make signoff` | both levels from the sources to GDS, the whole sign-off of each, and every own check below, with a summary in `build/signoff_all/summary.txt` |
| `make final-tile gds-tile` then `make abstract-tile` | the tile to GDS and its routed views |
| `make final-top gds-top` | the top to GDS on the tile's views |
| `make abstract-top handoff` | the top's LEF and timing views, and the hand-off sets of both levels in `build/handoff` |
| `make flat-timing` | the routed top with every tile's netlist and SPEF, timed at SS and FF |
| `make scan-tile scan-top fourstate` | scan shift through every chain, and the four-state reset check |
| `make vt-tile vt-top check-tile check-top leakage-tile leakage-top` | Vt mix, utilization, channels and leakage at TT |
| `signoff run signoff/egc_tile.toml` | the tile's whole sign-off, then the same for egc_top |

## Documents

- `doc/specification.rst`: the clusterer specification, with the algorithm bit for bit.
- `doc/interface.rst`: ports, word formats, registers, errors and resets.
- `doc/floorplan.rst`: floorplan, power and budgets.
- `doc/integration.rst`: how to connect the block.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the runs table and the records of runs that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
