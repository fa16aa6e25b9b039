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

![Placed top level: SRAM pairs and top logic in the west, two rows of seven tiles, merger in the east](doc/egc_top.png)

The picture is the placed top level (680.8 x 216.3 um), made by
`make image-top readme-picture` with the scripts of commit 5c669ca.

## Status

**egc_tile is signed off** (SIGNOFF PASS, whole run on the routed tile,
scripts of commit f4f09e5). **egc_top is not signed off**: it is routed to
GDS and meets timing, but its own registers are not yet scan flops, so its
eight scan chains are missing (the open rows in `signoff/pending`).
A whole sign-off run of the final top layout (scripts of commit fd3999c)
had passed every check but structure, which is open on those chains, when
this README was written; its DRC had not finished, and its record was not
written. DRC and LVS of that layout passed in an earlier run of the decks
alone. `runs/` holds the record of every run that decided something.
The figures below come from the runs and commits named in the table; the
continuous-integration run (`make ci`) passed on commit fd3999c.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| bit-exact clusters against the model | every word | 8 of 8 bench runs pass | sign-off bench, both levels, fd3999c |
| latency, first cell in to last cluster out | at most 1,120 cycles | 872 | bench workload run |
| event interval | at most 560 cycles | 560 | bench workload run |
| cells per event | at least 1,024 | 1,024 | bench workload run |
| clusters per event | at least 12 | 14 | bench workload run |
| coverage, lines and branches | 90% | tile 100%, 100%; top 100%, 99.6% | whole sign-off runs |
| mutants caught, all and control | 85%, 70% | tile 86.7%, 80%; top 96.7%, 95% | runs/mutants-2 |
| tile setup at SS, hold at FF | met | +11.2 ps, +12.4 ps | runs/tile-route-1, f4f09e5 |
| top setup at SS, hold at FF | met | +37.9 ps, +8.9 ps | runs/top-route-1, fd3999c |
| static IR drop | tile 0.4%, top 1.6% | tile 0.14%; top 0.83% VDD, 1.37% VSS (re-check) | runs/tile-route-1, runs/top-route-1 |
| DRC, LVS | clean | tile clean; top clean on the final layout (`--only decks` re-check) | runs/tile-route-1, runs/top-route-1 |
| tile starting utilization | 60% | 59.8% at the start, 66.4% routed | runs/tile-route-1 |
| channels between tiles | at most 12 um | 5.184 um | runs/top-place-1 |
| outline | about 3:1 | 680.0 x 216.3 um, 3.14:1 | runs/top-route-1 |
| SLVT share | at most 28% of cells | tile 9.1%, top 6.5% | runs/tile-route-1, runs/top-route-1 |
| RVT share after Vt recovery | at least 35% of cells | tile 50.1%, top 80.4%, before recovery | recovery not run |
| leakage at TT | reported | tile 41.5 uW placed, 48.3 uW routed; top's own cells and SRAMs 1.1 mW | `make leakage-tile leakage-top`, sign-off power |
| scan shift through every chain | intact | tile's 2 chains pass; top's own 8 chains not stitched | `make scan-tile` |
| four-state reset | no unknown control output | pass | `make fourstate` |

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, place
and route, simulation and equivalence), Verilator 5, OpenROAD and KLayout
for pictures and GDS, Python 3.11, and the sign-off command `signoff`,
which is the project's sign-off and is not part of the repository.
`build/` is where every result goes; make it a link to a scratch disk if you
like.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, testbench, mutants and design checks at both levels, the tile through placement with its flow guard, its views, equivalence of the placed tile, floorplan and Vt checks, and the early sign-off of both levels |
| `make bench` | the testbench's eight runs |
| `python3 tests/gen_cases.py` | regenerates the case files in `tests/cases/` with the reference model |
| `make final-tile gds-tile` then `make abstract-tile` | the tile to GDS and its routed views |
| `make final-top gds-top` | the top to GDS on the tile's views |
| `make scan-tile fourstate leakage-tile` | the project's own scan, reset and leakage checks |
| `signoff run signoff/egc_tile.toml` | the tile's whole sign-off, then the same for egc_top |

## Documents

- `doc/specification.rst`: the clusterer specification, with the algorithm bit for bit.
- `doc/interface.rst`: ports, word formats, registers, errors and resets.
- `doc/floorplan.rst`: floorplan, power and budgets.
- `doc/integration.rst`: how to connect the block.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the runs table and the records of runs that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
