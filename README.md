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

The picture is the routed top level after its Vt recovery (686.0 x 216.3 um),
made by `make image-top-vt readme-picture` with the scripts of commit 30e3207.

## Status

**Release 1.0: both levels and their Vt recovery are signed off.**
`make signoff` ran on a clean checkout of commit 51f897e
(`runs/make-signoff-2`); the commits after it change only documents and
run records, the sign-off record `runs/signoff.csv` among them.
It rebuilt egc_tile and egc_top from the sources to GDS, ran the
Vt-recovery ECO of each level, and ran the sign-off command on egc_tile and
egc_top, and then on egc_tile_vt and egc_top_vt (the recovered layouts) as
releases (`signoff run --release`).
All four ended in SIGNOFF PASS, in the functional and the shift mode, and
every own check of the run passed.
The lock was judged in that run.
`signoff/pending` is empty.
The continuous-integration run (`.ci/run`, which calls `make ci`) passed
on commit 51f897e in a clean clone with an empty home folder.

| target | limit | measured | run |
| --- | --- | --- | --- |
| bit-exact clusters against the model | every word | 9 of 9 bench runs pass | sign-off bench, both levels |
| latency, first cell in to last cluster out | at most 1,120 cycles | 872 | bench workload run |
| event interval | at most 560 cycles | 560 | bench workload run |
| cells per event | at least 1,024 | 1,024 | bench workload run |
| clusters per event | at least 12 | 14 | bench workload run |
| coverage, lines and branches | 90% | tile 100%, 100%; top 100%, 100% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | tile 86.7%, 80%; top 96.7%, 95% | sign-off mutants |
| tile setup at SS, hold at FF, after Vt recovery | met | +9.3 ps, +12.4 ps (before: +11.2 ps, +12.4 ps) | sign-off slack |
| top setup at SS, hold at FF, after Vt recovery | met | +9.6 ps, +7.9 ps (before: +36.2 ps, +7.9 ps) | sign-off slack |
| flat timing, setup at SS and hold at FF, after Vt recovery | met | +5.0 ps, +7.5 ps (before: +5.8 ps, +7.5 ps) | `make flat-timing` on each |
| static IR drop | tile 0.4%, top 1.6% | tile 0.14% VDD, 0.14% VSS; top 0.69% VDD, 0.78% VSS | sign-off ir, after Vt recovery |
| DRC, LVS | clean | clean at both levels, DRC on sampled windows | sign-off drc and lvs |
| tile starting utilization | 60% | 59.8% at the start, 66.4% routed | `make check-tile`, sign-off placement |
| channels between tiles | at most 12 um | 5.184 um | `make check-top` |
| outline | about 3:1, frozen | 686.016 x 216.270 um, 3.17:1; tile 76.896 x 104.760 um | sign-off goals on die_area_um2 |
| SLVT share, each level | at most 28% of cells | tile 8.1%, top 2.1% (before: 9.1%, 8.1%) | `make vt-tile vt-top` on the recovered DEFs |
| RVT share after Vt recovery | at least 35% of cells | tile 70.6%, top 93.4% (before: 50.1%, 77.1%) | `make eco-tile eco-top` |
| leakage at TT, before and after Vt recovery | reported | tile 38.6 to 31.7 uW; top's own cells 47.2 to 17.6 uW; block with SRAMs and 14 tiles 1,618.5 to 1,492.2 uW | `make eco-tile eco-top`, `runs/eco-vt-1` |
| scan shift through every chain | intact | all 36 chains of the routed top pass, before and after Vt recovery | `make scan-tile scan-top` |
| four-state reset | no unknown control output, registers at their defaults | pass, both reset orders, unknown and 16 random starts | `make fourstate` |

The figures come from the `make signoff` run on commit 51f897e
(`runs/make-signoff-2`), which also ran every command that the table
names; its ECO reports and sign-off figures are the same as those of the
earlier working build that `runs/eco-vt-1`, `runs/top-ir-1` and
`runs/flat-timing-1` describe.
The top's figures before Vt recovery are those of the rebuilt top with the
register port's reset rule.

### RTL freeze and the change after it

The RTL was frozen at commit d756299, with the die outline of egc_top at
686.016 x 216.270 um (0.1484 mm2) and that of egc_tile at
76.896 x 104.760 um (0.0081 mm2).
The floorplan scripts state these sizes, and the floorplan check and the
sign-off goals fail on any other.
One change came after the freeze, with its reason from the design review:
the register port now serves a request only once its clk_core side has
seen rst_cfg_n released and the request low (review case C5, commit
1aff327, `runs/bench-reset-order`).
It touches the top only, and the tile's RTL and layout are those of the
freeze.

### Open

- The sign-off DRC deck runs on sampled windows (304 of the top's 1,518,
  36 of the tile's 88), and markers in rules that stock blocks also break
  are not judged.
- The kit's extraction rules hold one RC model, so one SPEF serves every
  corner.
- The SRAM has a typical timing view only, no layout in the kit, and only
  the power that its Liberty states, so the top's SS and FF views and its
  power are estimates on the SRAM's part, and the SRAMs are black boxes
  in the GDS.
- Nine mutant survivors stay open (tile 7, 9, 13, 96, 100, 102, 112, top
  2, 111): six need inputs that the design never gives their module,
  three show only in fields that the interface leaves undefined for
  malformed words, and their proofs in a larger module ran out of time
  (`runs/mutants-3`). Tile 0 is proved equal.
- The place and route tool's own timing adds a delay for gate inputs that
  it takes to switch together, which sign-off does not; flat timing turns
  it off, while the layout and ECO steps keep it and are pessimistic by
  up to 10 ps a gate.
- The place and route tool's extraction gives 10% more capacitance than
  sign-off's on the same tile layout. The layout steps, the ECO and flat
  timing use it, so their setup is pessimistic (the tile's worst path reads
  +5.8 ps there and +11.2 ps in sign-off), and the tile's timing views,
  written from it, are slightly optimistic for hold across the tile's
  ports, where flat timing keeps +29.7 ps at FF (`runs/flat-timing-1`,
  section `The gap to the tile's sign-off`).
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
| `make ci` | the test command: model self-test, testbench, mutants and design checks at both levels, the tile through placement with its flow guard, its views, equivalence of the placed tile, floorplan and Vt checks with the copies that they must fail on, and the early sign-off of both levels |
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
| `signoff run signoff/egc_tile.toml` | the tile's whole sign-off; likewise egc_top, egc_tile_vt and egc_top_vt |

## Documents

- `doc/specification.rst`: the clusterer specification, with the algorithm bit for bit.
- `doc/interface.rst`: ports, word formats, registers, errors and resets.
- `doc/floorplan.rst`: floorplan, clock trees, power and budgets of the routed design.
- `doc/integration.rst`: the integrator's guide to the hand-off views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the runs table and the records of runs that decided something; `runs/eco-vt-1.rst` is the Vt-mix and leakage report of both levels.
- `tools/README.rst`: the tools, their versions and which one runs each step.
