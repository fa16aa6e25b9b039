Wire RC fitted to sign-off's extraction
=======================================

egc_tile is closed at 1.12 GHz (clk_core, 0.89285 ns).
The run record "Flat timing from the top's own clock arrival" (section
"The gap to the tile's sign-off") traced
the 5.4 ps between the flow's setup and sign-off's to the router's own
extraction, which reads 10.0% more wire capacitance than sign-off's
extraction of the same DEF.
The estimates before detailed routing used the platform's per-layer values
(``setRC.tcl``), which had never been compared with sign-off's extraction,
and the layout and ECO stages added the router's delay for gate inputs taken
to switch together, which sign-off does not add.
This record gives the fit of the wire models, what the flow now does with
it, and a tile built on the new models.

Fit of the release layouts
--------------------------

``flow/common/rc_fit.py`` reads a routed DEF (length on each layer and vias
on each cut layer, net by net) and two SPEF files of it, the flow's and
sign-off's, and fits capacitance and resistance per um of each layer by
non-negative least squares over the nets.
It ran on the release 1.0 build (run record "Release sign-off from a clean
checkout"), on the tile
alone, on the top alone, and on both together.
The joint fit, whose sign-off column is now ``flow/common/wire_rc.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - length (um)
     - C setRC (fF/um)
     - C fit to flow
     - C fit to sign-off
     - R setRC (ohm/um)
     - R fit to sign-off
   * - M2
     - 76,454
     - 0.1845
     - 0.1980
     - 0.1616
     - 46.23
     - 29.75
   * - M3
     - 139,591
     - 0.1540
     - 0.1846
     - 0.1670
     - 36.33
     - 31.28
   * - M4
     - 152,194
     - 0.1894
     - 0.1459
     - 0.1353
     - 20.31
     - 18.04
   * - M5
     - 97,138
     - 0.1716
     - 0.1892
     - 0.1762
     - 19.30
     - 18.98
   * - M6
     - 79,958
     - 0.1761
     - 0.1596
     - 0.1593
     - 11.86
     - 11.87
   * - M7
     - 36,248
     - 0.1470
     - 0.1643
     - 0.1636
     - 12.53
     - 12.50

No net of either level runs on M1, M8 or M9, so the fit leaves them out.
The vias fit at 17.6 to 17.8 ohm (V1 to V3), 12.2 ohm (V4, V5) and 8.6 ohm
(V6), against the 17.2, 11.8 and 8.2 ohm that both extractions are given.
A single value for every signal wire fits at 0.1624 fF/um and 19.20 ohm/um
(setRC 0.1733 and 32.32), and for the clock nets, which run with wider
spacing, at 0.1316 fF/um and 19.77 ohm/um (setRC 0.1445 and 51.40).
The per-layer capacitances of the tile alone and of the top alone differ by
up to 0.04 fF/um (M2 0.184 in the tile, 0.147 in the top), because the
lengths on neighbouring layers are correlated and the density differs, so
each value is good for the mix of layers of these layouts rather than for
a lone wire.

Most of the flow's extra capacitance lies on M2 (0.225 against 0.184
fF/um in the tile's own fit), with some on M3 and M4.
Per-net error against sign-off's SPEF of the tile, in percent (median of
the signed error, 90th percentile of its size, and the sum over the nets):

.. list-table::
   :header-rows: 1

   * - model
     - C median, all nets
     - C median, nets of 1 fF or more
     - C p90, nets of 1 fF or more
     - C sum
     - R median
   * - the flow's SPEF (router's extraction)
     - +16.9
     - +9.2
     - 17.3
     - +10.0
     - -2.1
   * - setRC values on the routed lengths
     - +11.6
     - +12.9
     - 36.6
     - +10.3
     - +6.6
   * - fit to sign-off on the routed lengths
     - +6.6
     - +3.8
     - 27.7
     - +2.7
     - +0.2

The 37,000 routed nets include 30,855 below 1 fF, whose median error is
larger because a per-length model leaves out the capacitance at the pins'
landings. The nets of 1 fF or more reproduce the +9.2% median of the
traced gap.
The top gave the same picture: the flow's SPEF +9.4% median and +7.9% sum
over its 14,065 nets of 1 fF or more, setRC +7.0% and +5.0%, and the fit
-3.8% and -2.2%.

rc_fit.py stops with exit code 1 on bad input.
Given a copy of sign-off's tile SPEF cut after 999 nets, it printed::

   rc_fit: FAIL part.spef: the nets don't match the DEF (36001 routed nets missing, 0 not in the DEF, such as _00001_)

and given a copy of the DEF with one point reduced to a single coordinate::

   rc_fit: FAIL bad_point.def: net _00001_ has a point '( 36585 )'

Detailed extraction
-------------------

The router's ``extract_parasitics`` was run on the release tile's database
with each option that could bear on the gap, and the total wire
capacitance compared with sign-off's (28,542 fF over the same nets):

.. list-table::
   :header-rows: 1

   * - router's extraction
     - capacitance over sign-off's
   * - as in the flow, with or without setRC, with the cut resistances set, or with ``-lef_res``
     - 1.100
   * - ``-coupling_threshold 0.1``, ``-cc_model 5`` or ``10``, ``-context_depth 5``, ``-engine legacy``
     - 1.100
   * - ``set_extraction_version`` f48ff27f
     - 1.100
   * - ``set_extraction_version`` e6c046fa, 164eeb49 or 79f63564
     - 1.068
   * - ``-context_depth 2``
     - 1.084
   * - ``-context_depth 0``
     - 0.880
   * - ``-cc_model 0``
     - 0.779
   * - OpenROAD on the DEF, with the kit's cut resistances
     - 1.000

None of the router's settings gives sign-off's result, and those that come
near it do so by dropping neighbours that sign-off counts.
OpenROAD reading the DEF with the kit's rules and the same cut resistances
wrote a SPEF equal to sign-off's ``parasitics/SS.spef`` line for line,
apart from the date.
The final stages of both levels and the ECO therefore hand their DEF to an
OpenROAD session (``flow/common/extract.tcl``, run through the make
variable ``SPEF_EXTRACT``) and read back its SPEF.
``repair_routed_timing`` in the tile's routing stage extracts with the
router's engine, and no option of it scales the result down, so it still
repairs against about 10% more wire capacitance.
In this run it reported +10.4 ps setup where the final stage reads +17.8 ps
on the same wires.

Estimates and cell delays
-------------------------

Every tile stage that sources ``flow/common/open_stage.tcl``, every top
stage and the ECO now source ``flow/common/wire_rc.tcl`` in place of the
platform's ``setRC.tcl``, and source the script that the make variable
``TIMING_TABLES`` names, so that cell delays come from the Liberty tables
alone, as sign-off reads them.
Each stage's log shows the line::

   timing_tables: cell delays by the Liberty tables alone

The tree stages still price clock wires as M5 (``set_wire_rc -clock -layer
M5``), which now takes the fitted M5 values, 0.1762 fF/um, instead of the
fitted clock value of 0.1316 fF/um.

Tile built on the new models
----------------------------

``make final-tile THREADS=4`` ran in a copy of the work tree with the RTL of
release 1.0 (commit a5e989a) and passed.
Its new ``6_final.spef`` was compared with sign-off's method run by hand in
a scratch session (the DEF read into OpenROAD, written as a database, read
back, cut resistances set, extracted with the kit's rules): the two files
are equal apart from the date, so the per-net error of the flow's SPEF is
0.0% at the median and at the 90th percentile, against +9.2% and 17.3%
before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - routing stage, extracted setup at SS
     - +5.8 ps
     - +10.4 ps
   * - final setup at SS
     - +5.8 ps
     - +17.8 ps
   * - final hold at FF
     - +12.9 ps
     - +11.7 ps
   * - sign-off setup at SS
     - +11.2 ps
     - not run
   * - sign-off hold at FF
     - +12.4 ps
     - not run
   * - cells
     - 33,985
     - 33,878
   * - area
     - 5,091 um2
     - 5,062 um2
   * - RVT, LVT, SLVT
     - 50.1%, 40.8%, 9.1%
     - 51.2%, 32.0%, 16.8%

The final stage printed::

   6_final: slow setup WNS 17.8 ps TNS 0.0 ps, hold WNS 38.4 ps TNS 0.0 ps
   6_final: fast setup WNS 213.0 ps TNS 0.0 ps, hold WNS 11.7 ps TNS 0.0 ps
   6_final: 33878 cells, RVT 51.2%, LVT 32.0%, SLVT 16.8%

The worst setup path is now wide_held[42] to part[79] of the fit unit's
detector (release: wide_held[13] to part[49]).
The tile has 107 fewer cells and 29 um2 less area, but twice the SLVT
share. The global-routing stage already ended at 17.0% SLVT (release
9.2%), after its Vt cap moved 3,322 cells to LVT, and the cause was not
traced.
Leakage was not computed, so this run does not show that the new models
save power.
The hold margin and the setup floors were left as they were.

Not checked
-----------

- ``signoff run`` was not run on the new tile, so its sign-off slack is
  not known.
- The SLVT rise at global routing was not traced, and vt-tile was not run
  on the new layout.
- ``make abstract-tile final-top THREADS=4`` in the same copy wrote the
  tile's views and ran the top's synthesis, floorplan and placement on the
  new models, then stopped in the clock tree stage with
  ``cts: no clock gate drives u_cell_map.g_ram\[0\].u_sram.u_ram/clk``.
  That stage's script in the copy expects clock gates before the SRAMs,
  which the release 1.0 RTL does not have. So the top's final stage and
  its extraction through ``SPEF_EXTRACT`` have not run, nor has the ECO.
- The 18 unrouted tile nets (one pin each) and the top's 1,258 are left out
  of the fit.
- The fit was made on the release layouts, which were repaired against the
  old models. It was not refitted on the new tile.
