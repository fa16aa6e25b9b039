Vt recovery ECO of the tile and the top
=======================================

Both levels closed timing with repair that reached for LVT and SLVT
cells, and were signed off at commit d756299 with 50.1% RVT in the tile
and 77.5% RVT among the top's own cells.
The RVT floor of 35% was met before any recovery, so this ECO is for
leakage alone: every cell whose swap to a higher Vt keeps setup and hold
is swapped, on the routed database of each level, with no change of
placement or routing.

Method
------

``make eco-tile`` and then ``make eco-top`` run ``flow/eco/vt_swap.tcl``
at four threads on the closed database of each level, and write the new
database, DEF, netlist, SPEF and GDS to ``build/egc_tile_vt`` and
``build/egc_top_vt``.
The tile's LEF and its SS, TT and FF models are written from the
recovered tile, one corner a session, and the top's ECO is timed with
them.
The R, L and SL cells of every function in the kit's LEFs have the same
size, site, pins and obstructions (``flow/eco/footprints.py``, 212
functions), so a swap needs no new placement or routing.

The swap times SS and FF in one session on the flow's extraction, with
the committed functional constraints (5% derates, 30 ps setup and 8 ps
hold uncertainty) and scan_en free, so that hold also covers the shift
paths.
Each pass takes every LVT and SLVT cell one Vt up, from the most setup
slack down, in batches of 256 cells that double after a clean batch (up
to 4,096) and halve after a costly one (down to 8).
After each batch the design is timed again, and a batch that costs
timing is undone and its halves are tried on their own, down to single
cells.
A batch costs timing if any endpoint drops under 5 ps of setup slack (or
under its own start, if that was less), if FF hold drops under 10 ps (or
its start), or if a slew, capacitance or fanout violation appears.
A cell that reached LVT from SLVT comes back in the next pass.
The tile took 24,329 timing updates in about 310 s, and the rebuilt top
9,230 in 187 s.
A second run of both targets wrote the same DEF and netlist, byte for
byte.

The 5 ps margin is the ECO's own.
On the closed tile, sign-off read every register endpoint within 100 ps
of failing between 1.8 and 28 ps better than the flow's extraction (median
6 ps), so 5 ps in the flow leaves at least about 7 ps at sign-off.
The first top run held the margin through a setup uncertainty of 35 ps,
which the top's register port crossings do not see, because they are
bounded by ``set_max_delay``, and ``u_cfg_port.rdata_q`` was left at
+0.18 ps.
The margin is now checked on the slack of every endpoint, and that
endpoint ends at +5.2 ps.

Results
-------

The tile, from ``build/egc_tile_vt/reports/vt_recovery.txt`` and the
sign-off probe ``build/signoff/eco_tile_probe``:

.. list-table::
   :header-rows: 1

   * - figure
     - closed
     - recovered
   * - SLVT, LVT, RVT share (33,985 cells)
     - 9.1%, 40.8%, 50.1%
     - 8.1%, 21.3%, 70.6%
   * - cells moved
     - 
     - 6,950 L to R, 325 SL to L, 15 SL to R
   * - leakage at TT (report_power)
     - 38.58 uW
     - 31.67 uW (17.9% saved)
   * - setup WNS at SS, flow
     - +5.76 ps
     - +5.00 ps
   * - hold WNS at FF, flow
     - +12.92 ps
     - +12.82 ps
   * - setup WNS at SS, sign-off
     - +11.16 ps
     - +9.34 ps
   * - hold WNS at FF, sign-off
     - +12.37 ps
     - +12.37 ps

The probe (``signoff run signoff/egc_tile_vt.toml --only logic,timing``)
passed all 14 checks it ran.
frozen found no change of ports, logic, clock tree, placement, pins,
outline or the wires on M1 to M6, and counted 7,286 resized cells on the
first recovered layout (the committed scripts give 7,290, and a second
probe on that layout read the same slack).
The worst setup path at sign-off now ends at ``u_pass2.shift_y_s1[11]``.

The top's ECO was developed on the top signed off at d756299, whose
database was then replaced in ``build/egc_top`` by a rebuild with the
changed register port.
``make eco-top`` ran again on the rebuilt top unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - d756299, closed
     - d756299, recovered
     - rebuilt, closed
     - rebuilt, recovered
   * - own cells
     - 44,647
     - 44,647
     - 45,239
     - 45,239
   * - SLVT, LVT, RVT share
     - 7.5%, 15.0%, 77.5%
     - 2.1%, 4.8%, 93.1%
     - 8.1%, 14.8%, 77.1%
     - 2.1%, 4.6%, 93.4%
   * - leakage of own cells at TT
     - 41.59 uW
     - 17.05 uW (59.0%)
     - 47.21 uW
     - 17.62 uW (62.7%)
   * - leakage with SRAMs and 14 tiles
     - 1,612.9 uW
     - 1,491.6 uW (7.5%)
     - 1,618.5 uW
     - 1,492.2 uW (7.8%)
   * - setup WNS at SS, flow
     - +41.21 ps
     - +4.99 ps
     - +21.41 ps
     - +5.00 ps
   * - hold WNS at FF, flow
     - +10.01 ps
     - +10.01 ps
     - +8.67 ps
     - +8.67 ps
   * - setup WNS at SS, sign-off
     - +50.9 ps
     - not run
     - not run
     - +9.57 ps
   * - hold WNS at FF, sign-off
     - +7.1 ps
     - not run
     - not run
     - +7.85 ps

The probe on the rebuilt top (``signoff run signoff/egc_top_vt.toml
--only logic,timing``, ``build/signoff/eco_top_probe``) passed all 14
checks it ran, frozen with no change on M1 to M9.
Its worst setup path ends at ``u_replay.replay[49]``, and its worst hold
is that of the shift mode at FF.

The eight SRAMs leak 1,031.2 uW, which no swap touches, so the whole
block saves less than a tenth of its leakage.
The closed columns of the top are timed with the recovered tile's
views, which left the top's start slack within 0.1 ps of the closed
flow's +41.2 ps.

Where the fast cells stay
-------------------------

Each remaining LVT or SLVT cell is given the module of the endpoint of
its worst setup path.
In the tile 9,983 cells stay, 9,972 because their swap cost setup under
the margin and 11 because they were under it before their turn.
Their path slack lies between +5.0 and +45 ps, with a median of 6 to 8 ps
in every module.

.. list-table::
   :header-rows: 1

   * - tile endpoints
     - LVT
     - SLVT
     - path slack, min, median, max
   * - determinant (``u_pass1.u_fit.u_det``)
     - 2,692
     - 1,407
     - 5.0, 6.6, 30.8 ps
   * - dividers (``u_x0``, ``u_y0``, ``u_dxdz``, ``u_dydz``)
     - 1,650
     - 499
     - 5.1, 6.4, 23.5 ps
   * - distance squares (``square_x_s3``, ``square_y_s3``)
     - 239
     - 13
     - 5.0, 7.2, 34.2 ps
   * - sums, window and the rest of pass 2
     - 2,647
     - 836
     - 5.0, 6.8, 45.4 ps

The determinant and the four dividers of the refit loop hold 6,248 of
the 9,983 cells, and 1,906 of the 2,755 SLVT cells that stay.
The pass-2 distance squares keep only 252, nearly all LVT.
At the top, 3,004 cells stay on the rebuilt top, most of them on the
replay (1,561), receiver (545) and seed dispatch (443) paths, with the
same slack spread.

Not done or not checked
-----------------------

- No whole sign-off was run at either level, so layout (placement,
  routing, antenna, power, ir), decks (drc, lvs) and project (goals,
  levels, record) were not judged on the recovered layouts.
  The power and leakage goals of both configurations are therefore
  untested, and the GDS of neither level has been through DRC or LVS.
- The top recovered from d756299 was not probed, because its start
  database was replaced before the probe could run, and the rebuilt top
  was not signed off closed, so its closed sign-off slack is unknown.
- The record check will find no rows for ``egc_tile_vt`` and
  ``egc_top_vt`` in ``runs/signoff.csv``, and the top's levels check needs
  a whole run of ``egc_tile_vt``.
- The top's power goal (216.111 mW) and hold goal are the d756299 top's
  sign-off figures, not those of the rebuilt top.
- The rebuilt top starts with +8.67 ps of FF hold in the flow, under the
  flow's 10 ps hold margin. The ECO keeps it, and does not mend it.
- The sign-off margin was measured endpoint by endpoint on the tile only.
  At the top only the worst path was compared (+41.2 ps in the flow,
  +50.9 ps at sign-off).
- Flat timing of the top with the recovered tiles, the scan shift
  simulation and the flow's own equivalence proof were not run on the
  recovered netlists.
- Leakage is OpenSTA's report at TT on the kit's TT libraries, not
  sign-off's power figure, which also counts the workload's activity.
- In this session the ECO targets were run with ``make -o`` on the closed
  databases, because other changes in the working tree would otherwise
  have remade the closed tile from its floorplan.
