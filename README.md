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
`make image-top readme-picture` from commit 5c669ca's scripts.

## Status

The design is **not signed off**. The RTL, its model and testbench, and the
flow through placement at both levels are in place; clock trees, routing,
GDS and the whole sign-off are not done yet.

| target | limit | measured | run and commit |
| --- | --- | --- | --- |
| bit-exact clusters against the model | every word | 8 of 8 bench runs pass | `signoff run --only lock,design,bench`, egc_top, 13c440a |
| latency, first cell in to last cluster out | at most 1,120 cycles | 872 | bench workload run, 13c440a |
| event interval | at most 560 cycles | 560 | bench workload run, 13c440a |
| cells per event | at least 1,024 | 1,024 | bench workload run, 13c440a |
| clusters per event | at least 12 | 14 | bench workload run, 13c440a |
| RTL coverage (lines, branches) | 90% | passed | `signoff --only coverage`, egc_top, 3a82908 |
| mutants caught (all, control) | 85%, 70% | 86.7% (26 of 30), 85% (17 of 20); seven survivors listed in runs/mutants-1 | `signoff --only mutants`, egc_top, 13c440a |
| tile setup at placement, SS | WNS about -45 ps or better | +20.0 ps, TNS 0 | runs/tile-place-2, 5c669ca |
| top setup at placement, SS | WNS about -45 ps or better | +61.9 ps, TNS 0 | runs/top-place-1, 5c669ca |
| tile starting utilization | 60% | 59.8% start, 62.7% placed | runs/tile-place-2, 5c669ca |
| channels between tiles | at most 12 um | 5.184 um | runs/top-place-1, 5c669ca |
| outline | about 3:1 | 680.8 x 216.3 um, 3.15:1 | runs/top-place-1, 5c669ca |
| SLVT share, tile and top | at most 28% of cells | 14.3%, 7.4% | runs/tile-place-2, runs/top-place-1 |
| RVT share after Vt recovery | at least 35% of cells | 49.5%, 77.6% before recovery | placement only |
| setup and hold at SS and FF after routing | met | not run | |
| static IR drop | 0.4% tile, 1.6% top | not run | |
| DRC, LVS, antennas | clean | not run | |

Open items stand in `signoff/pending` with their figures.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, place
and route, simulation and equivalence), Verilator 5, OpenROAD and KLayout
for pictures and GDS, Python 3.11, and the sign-off command `signoff`,
which is the project's sign-off and is not part of the repository.
`build/` is where every result goes; make it a link to a scratch disk if you
like.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, testbench and its sign-off groups at both levels, the tile through placement with its flow guard, equivalence of the placed tile, floorplan and Vt checks, early sign-off at both levels |
| `make bench` | the testbench's eight runs in Verilator |
| `python3 tests/gen_cases.py` | regenerates the case files in `tests/cases/` with the reference model |
| `make place-tile abstract-tile` | the tile through placement and its abstract |
| `make place-top` | the top through placement |

## Documents

- `doc/specification.rst`: the clusterer specification, with the algorithm bit for bit.
- `doc/interface.rst`: ports, word formats, registers, errors and resets.
- `doc/floorplan.rst`: floorplan, power and budgets.
- `doc/integration.rst`: how to connect the block.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the runs table and the records of runs that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
