Power by group and by unit, release 1.0
=======================================

The clusterer runs at 1.12 GHz on clk_core.
At release 1.0 (commit a5e989a, built from 51f897e) sign-off gives the
recovered top 214.9 mW at TT on the workload run, and the closed top
215.8 mW.
This record splits that power by group (clock network, register outputs,
combinational logic, SRAMs and tiles) and by unit, measures from the RTL
how often each register takes a new value, and names the causes that the
next release can recover.
No RTL, constraint or flow stage was changed for it.

Method
------

The figures come from sign-off's own files of the release build in
``/var/cache/egc/release_build`` and from no new sign-off run.
For each of egc_tile, egc_tile_vt, egc_top and egc_top_vt the report reads
``signoff/NAME/power/instances.tsv`` (the power of every leaf cell at TT on
the workload run), ``signoff/NAME/activity/activity.tcl`` and the level's
final netlist (``egc_tile/6_final.v``, ``egc_tile_vt/6_final.v``,
``egc_top/6_final.v`` and ``egc_top_vt/6_final.v``).
The report fails unless the netlist and the table hold the same instances.

The split of a flop's power into its clock pin and the rest comes from a
session of its own, ``flow/common/power_split.tcl``, run with
``openroad -no_init -no_splash -threads 1 -exit``.
It reads the same TT libraries and macro views, ``layout/final.odb``,
``parasitics/TT.spef``, ``power/ports.sdc`` and the activity as sign-off's
session did.
It reports each flop's power, then sets the activity of D, SI, SE and QN
of every flop to zero (each pin keeps its duty) and reports each flop
again.
What is left of internal and switching power is counted as the flop's
clock-pin power, and its leakage stays with the register outputs.
Stilling the pins removes their own internal power and the power of the
output arcs only, because every pin carries its own annotated activity and
nothing is propagated to the logic behind them.
The report checks each flop's first figure against ``instances.tsv``
(within 1%), and every flop of the four levels matched.

The top counts each of its 14 egc_tile copies with the power_mw of the
tile's own sign-off run, because the tile is a macro in the top's table
(0 W there).
The eight fakeram_256x64 count with their Liberty power from the table
plus the 2.5 mW each that the top's limits give (``power.macro_mw``).
The sums check against sign-off's power_mw:

=============  ====================  ============  ============  =========  ========
level          own cells and SRAMs   14 tiles      SRAM limits   total      power_mw
=============  ====================  ============  ============  =========  ========
egc_top        38.654 mW             14 x 11.225   20.000 mW     215.803    215.803
egc_top_vt     38.528 mW             14 x 11.170   20.000 mW     214.912    214.912
=============  ====================  ============  ============  =========  ========

At each level the table's total matches the sum of ``instances.tsv`` (with
the tiles and the SRAM additions at the top) and sign-off's power_mw to
the third decimal, and the report fails beyond 0.5%.

Flops and clock gates keep their hierarchical names, so they are mapped
to units by the instance name prefixes below (the first match counts).
Combinational cells, hold and repair buffers and the clock tree buffers
are flattened (``_12345_``, ``hold123``, ``clkbuf_leaf_12_clk_core``).
Each is attributed to a unit by the first registers that its outputs
reach (flops, clock gates and SRAMs, walking forward through the netlist),
taking the unit that holds most of them.
A cell that reaches only ports or tile pins takes the unit of the first
registers in its fan-in instead.
That was the case for 671 of 28,648 such cells in the tile and 5,021 of
35,857 in the top, most of them the top's feeds into the tiles.
The clock network is found by tracing from clk_core (and clk_cfg at the
top) through buffers, inverters and clock gates.
A unit without a mapped flop or cell still gets a line, and anything not
mapped stands on its own line.

============================================================  ==============
tile instance prefix                                          unit
============================================================  ==============
``u_pass1.u_window.``                                         window
``u_pass1.u_link.``                                           link
``u_pass1.u_fit.u_sums.``                                     sums
``u_pass1.u_fit.u_det.``                                      det
``u_pass1.u_fit.u_dxdz.``, ``u_dydz.``, ``u_x0.``, ``u_y0.``  divider
``u_pass1.u_fit.``                                            fit
``u_pass1.u_axes.``                                           axes
``u_pass2.g_cell[N].u_cell.``                                 pass-2 cell
``u_pass2.``                                                  pass 2
``u_output.``                                                 output
a flop of egc_tile itself                                     chain
============================================================  ==============

=====================================  ==============
top instance prefix                    unit
=====================================  ==============
``u_receiver.*.u_x.``, ``u_y.``        position
``u_receiver.``                        receiver
``u_cell_map.``                        cell map
``u_pileup.``                          pileup
``u_seed_dispatch.``                   seed dispatch
``u_replay.``                          replay
``u_merger.``                          merger
``u_regfile.``                         register file
``u_cfg_port.``                        register port
``g_row[R].g_column[C].u_tile``        tiles
=====================================  ==============

Register duty and valid shares come from the release 1.0 RTL, exported
with ``git archive a5e989a rtl tb tests/cases`` to
``$OUT/rtl10``.
``tests/power_dump_tb.sv`` instantiates the locked testbench and dumps the
top's own units and tile g_row[0].g_column[0] (a 360 MB VCD).
``tests/enable_duty.py`` builds it with the simulator's Verilator front end
(``SIM_VERILATE`` with ``--trace``), runs ``+test=workload +period_ns=0.89285``
(BENCH PASS, 7,520 clk_core rising edges) and reads the dump.
The duty of a register group is the share of rising edges at which it
takes a new value (any bit), and a valid's share is the share of edges at
which it is high.
The register groups are the flop names of the netlists, with the bit and
array indices folded, and all 350 of them were found in the dump.

The runs were as follows, with ``$OUT`` a folder of their own outside the
repository and the release build.

.. code-block:: text

   make power-report-tile BUILD=/var/cache/egc/release_build POWER_TILE_OUT=$OUT/egc_tile
   make power-report-tile BUILD=/var/cache/egc/release_build POWER_TILE_NAME=egc_tile_vt \
     POWER_TILE_NETLIST=/var/cache/egc/release_build/egc_tile_vt/6_final.v POWER_TILE_OUT=$OUT/egc_tile_vt
   make power-report-top BUILD=/var/cache/egc/release_build TOP_BUILD=/var/cache/egc/release_build/egc_top \
     POWER_TOP_OUT=$OUT/egc_top
   make power-report-top BUILD=/var/cache/egc/release_build TOP_BUILD=/var/cache/egc/release_build/egc_top_vt \
     POWER_TOP_NAME=egc_top_vt POWER_TILE_NAME=egc_tile_vt POWER_TOP_OUT=$OUT/egc_top_vt
   make enable-duty BUILD=/var/cache/egc/release_build TOP_BUILD=/var/cache/egc/release_build/egc_top \
     POWER_TILE_OUT=$OUT/egc_tile POWER_TOP_OUT=$OUT/egc_top \
     POWER_DUTY_OUT=$OUT/power POWER_RTL=$OUT/rtl10

Each ended with ``power_report: PASS`` or ``enable_duty: PASS``.
The split sessions took about 4 minutes for a tile and 7 for a top at one
thread each.

Results by group
----------------

From ``power_report.txt`` of each level, in mW.
The Vt recovery changes only combinational and leakage power, and the
clock network is the same to the microwatt.

================================  ========  ===========  =======  ==========
group (mW)                        egc_tile  egc_tile_vt  egc_top  egc_top_vt
================================  ========  ===========  =======  ==========
clock network                        7.479        7.479    9.030       9.030
clock tree buffers and inverters     2.468        2.468    4.303       4.303
clock gates                          0.047        0.047    0.144       0.144
flop clock pins                      4.963        4.963    4.583       4.583
register outputs                     0.824        0.823    0.630       0.629
combinational                        2.923        2.869    3.676       3.550
SRAMs                                                     45.319      45.319
SRAMs, Liberty                                            25.319      25.319
SRAMs, power.macro_mw                                     20.000      20.000
tiles                                                    157.148     156.384
total                               11.225       11.170  215.803     214.912
================================  ========  ===========  =======  ==========

Results by unit
---------------

The tile, in mW, with the recovered tile's total in the last column.
The chain is the west- and east-edge registers of egc_tile itself
(``clus``, ``live``, ``replay`` and their ``_east_n`` copies, and the
reset pair).
``unmapped: u_pass1`` holds the registers of egc_tile_pass1 itself.

=================  =====  =============  ================  =============  =====  =========
unit               flops  clock network  register outputs  combinational  total  total, Vt
=================  =====  =============  ================  =============  =====  =========
chain               1334          2.637             0.229          0.345  3.210      3.208
pass-2 cell          672          1.344             0.158          0.271  1.773      1.768
det                  319          0.256             0.131          1.207  1.594      1.572
pass 2               863          1.351             0.012          0.060  1.423      1.420
divider              628          0.377             0.135          0.683  1.196      1.181
window               394          0.752             0.100          0.133  0.985      0.982
sums                 401          0.101             0.042          0.174  0.317      0.313
link                 134          0.278             0.004          0.023  0.306      0.305
unmapped: u_pass1    122          0.181             0.000          0.000  0.182      0.182
fit                   89          0.135             0.006          0.014  0.154      0.154
axes                 340          0.048             0.005          0.013  0.067      0.066
output                14          0.019             0.000          0.000  0.019      0.019
physical cells         0          0.000             0.000          0.000  0.000      0.000
=================  =====  =============  ================  =============  =====  =========

The top, in mW, with the recovered top's total in the last column.
``unmapped: own`` is the registers of egc_top itself (``replay_entry``,
``live_entry`` and the like) and the logic that feeds them.
The position unit holds no register (egc_position is combinational), so
its cells are counted with the receiver registers that they feed.
``unattributed (ports only)`` is the clock buffers that drive only tile
clock pins.

=========================  =====  =============  ================  =============  ======  =======  =======  =========
unit                       flops  clock network  register outputs  combinational   SRAMs    tiles    total  total, Vt
=========================  =====  =============  ================  =============  ======  =======  =======  =========
tiles                          0          0.000             0.000          0.000   0.000  157.148  157.148    156.384
cell map                      63          0.280             0.022          0.653  45.319    0.000   46.274     46.261
unmapped: own               1099          2.505             0.182          0.820   0.000    0.000    3.507      3.498
replay                      1027          2.456             0.131          0.581   0.000    0.000    3.168      3.127
receiver                     625          1.366             0.170          0.642   0.000    0.000    2.179      2.154
seed dispatch                573          0.426             0.095          0.871   0.000    0.000    1.392      1.366
pileup                      1888          0.680             0.014          0.077   0.000    0.000    0.771      0.765
merger                      1640          0.515             0.015          0.021   0.000    0.000    0.550      0.548
register file               2093          0.533             0.002          0.008   0.000    0.000    0.543      0.540
register port                127          0.174             0.000          0.002   0.000    0.000    0.176      0.175
unattributed (ports only)      0          0.092             0.000          0.000   0.000    0.000    0.092      0.092
unmapped: u_rst_sync           2          0.003             0.000          0.000   0.000    0.000    0.003      0.003
physical cells                 0          0.000             0.000          0.000   0.000    0.000    0.000      0.000
position                       0          0.000             0.000          0.000   0.000    0.000    0.000      0.000
=========================  =====  =============  ================  =============  ======  =======  =======  =========

Register duty
-------------

The 40 register groups that draw most at chip level (a tile group counts
14 times), from ``enable_duty.txt``.
The power is the closed release's (egc_tile and egc_top), whose flop
clock-pin power equals the recovered one's.
``clocked`` is the share of clk_core edges that reach the flops' clock
pins, from sign-off's activity (below 1 behind a clock gate), and duty is
the share of edges at which the group takes a new value in the RTL run.

=======================================  =====  =================  =====  =======  =============  =======  =====
register                                 level               unit  flops  chip mW  clock pins mW  clocked   duty
=======================================  =====  =================  =====  =======  =============  =======  =====
replay[]                                  tile              chain    333    7.226          6.359    1.000  0.274
replay_east_n[]                           tile              chain    333    6.901          6.182    1.000  0.275
u_pass2.pileup_s[][]                      tile             pass 2    260    4.939          4.932    1.000  0.013
live[]                                    tile              chain    203    4.745          3.910    1.000  0.546
live_east_n[]                             tile              chain    203    4.482          3.710    1.000  0.546
clus_east_n[]                             tile              chain    130    2.470          2.465    1.000  0.004
clus[]                                    tile              chain    130    2.463          2.462    1.000  0.003
u_pass2.r2_s[][]                          tile             pass 2    120    2.283          2.261    1.000  0.066
u_pass2.g_cell[].u_cell.square_y_s3[]     tile        pass-2 cell     80    1.758          1.437    1.000  0.273
u_pass2.g_cell[].u_cell.square_x_s3[]     tile        pass-2 cell     80    1.753          1.429    1.000  0.273
u_pass2.g_cell[].u_cell.relative_y_s1[]   tile        pass-2 cell     68    1.512          1.193    1.000  0.273
u_pass2.g_cell[].u_cell.relative_x_s1[]   tile        pass-2 cell     68    1.507          1.208    1.000  0.273
u_pass2.g_cell[].u_cell.energy_out[]      tile        pass-2 cell     64    1.339          1.194    1.000  0.266
u_pass2.g_cell[].u_cell.energy_s3[]       tile        pass-2 cell     64    1.304          1.194    1.000  0.266
u_pass2.g_cell[].u_cell.energy_s2[]       tile        pass-2 cell     64    1.303          1.194    1.000  0.266
u_pass2.g_cell[].u_cell.energy_s1[]       tile        pass-2 cell     64    1.302          1.194    1.000  0.266
u_pass1.u_fit.u_det.numerator[]           tile                det     84    1.210          0.603    0.409  0.408
u_pass1.u_link.head[]                     tile               link     64    1.163          1.148    1.000  0.034
u_pass1.u_link.best[]                     tile               link     64    1.147          1.132    1.000  0.061
u_pass1.u_fit.u_det.part[]                tile                det     84    1.093          0.596    0.409  0.405
u_pass2.excess_s6[][]                     tile             pass 2     54    1.040          1.014    1.000  0.056
u_pass2.g_cell[].u_cell.dx_s2[]           tile        pass-2 cell     44    1.027          0.802    1.000  0.273
u_pass2.g_cell[].u_cell.dy_s2[]           tile        pass-2 cell     44    1.008          0.773    1.000  0.273
replay_entry[][]                           top      unmapped: own    666    0.979          0.887    1.000  0.274
u_pass1.u_fit.u_det.wide_held[]           tile                det     50    0.893          0.525    0.409  0.340
u_pass1.u_fit.u_dxdz.remainder[]          tile            divider     67    0.871          0.444    0.374  0.364
u_pass1.u_window.s1_x[][]                 tile             window     32    0.862          0.563    1.000  0.546
u_pass1.u_window.s1_y[][]                 tile             window     32    0.848          0.564    1.000  0.546
u_pass1.u_fit.u_dydz.remainder[]          tile            divider     67    0.831          0.441    0.374  0.362
u_pass1.u_window.x[]                      tile             window     32    0.800          0.563    1.000  0.546
u_pass1.pending[]                         tile  unmapped: u_pass1     42    0.800          0.797    1.000  0.046
u_pass1.u_window.y[]                      tile             window     32    0.797          0.564    1.000  0.546
u_pass1.u_fit.u_y0.remainder[]            tile            divider     67    0.746          0.400    0.340  0.331
u_pass1.u_fit.u_x0.remainder[]            tile            divider     67    0.743          0.400    0.340  0.330
u_pass1.u_window.energy[]                 tile             window     32    0.721          0.589    1.000  0.546
u_pass1.u_window.s1_energy[][]            tile             window     32    0.697          0.589    1.000  0.530
u_pass1.u_fit.u_det.narrow_held[]         tile                det     34    0.633          0.367    0.409  0.340
u_pass1.u_fit.step[]                      tile                fit     26    0.627          0.560    1.000  0.556
live_entry[][]                             top      unmapped: own    406    0.622          0.532    1.000  0.546
u_pass2.shift_x_s1[]                      tile             pass 2     32    0.619          0.593    1.000  0.067
=======================================  =====  =================  =====  =======  =============  =======  =====

The 40 groups draw 68.1 mW at chip level, 57.8 mW of it on the flops'
clock pins, and their power-weighted duty is 0.28.
Across all 350 groups, 50.8 mW of the tiles' 69.5 mW of flop clock-pin
power and 3.3 mW of the top's 4.6 mW are spent at clocked edges at which
the register keeps its value.

Valid shares
------------

The share of clk_core edges at which each pipeline valid is high, in the
same run (a valid of several bits is the mean of its bits).

======================================  ====  =====
valid                                   bits   high
======================================  ====  =====
tile seed_valid                            1  0.007
tile u_pass1.u_link.waiting_valid          1  0.000
tile u_pass1.u_window.valid                2  0.545
tile u_pass2.active_valid                  1  0.764
tile u_pass2.cell_valid                    4  0.270
tile u_pass2.final_valid                   1  0.001
tile u_pass2.g_cell[0].u_cell.valid        1  0.270
tile u_pass2.g_cell[0].u_cell.valid_s1     1  0.270
tile u_pass2.g_cell[1].u_cell.valid        1  0.271
tile u_pass2.g_cell[1].u_cell.valid_s1     1  0.271
tile u_pass2.g_cell[2].u_cell.valid        1  0.270
tile u_pass2.g_cell[2].u_cell.valid_s1     1  0.270
tile u_pass2.g_cell[3].u_cell.valid        1  0.271
tile u_pass2.g_cell[3].u_cell.valid_s1     1  0.271
tile u_pass2.pending_valid                 1  0.005
top u_cell_map.newer_valid                 1  0.545
top u_cell_map.older_valid                 1  0.545
top u_cell_map.pending_valid               1  0.545
top u_merger.clus_valid                    1  0.015
top u_pileup.request_valid                 1  0.034
top u_pileup.waiting_valid                 1  0.000
top u_receiver.a_valid                     1  0.545
top u_receiver.cell_valid                  2  0.545
top u_receiver.in_valid                    2  0.545
top u_replay.beat_cell_valid               4  0.270
top u_replay.close_valid                   1  0.001
top u_replay.read_valid                    1  0.273
top u_replay.row_valid                     1  0.273
top u_replay.token_valid                   1  0.001
top u_seed_dispatch.hold_valid             1  0.545
======================================  ====  =====

Causes
------

At chip level (the recovered top, 214.9 mW) the table shows these causes,
largest first.
They overlap where noted, so they do not add up to the total.

#. Flops clocked while they hold: 54.1 mW.
   The flops' clock pins draw 74.1 mW (69.5 mW in the tiles and 4.6 mW in
   the top), and 73% of that is spent at edges at which the register
   keeps its value.
   Most tile registers are clocked on every edge, while their groups take
   new data on 27% (pass-2 cells), 1.3% (``u_pass2.pileup_s``) or 0.3%
   (``clus``) of edges.
#. The SRAMs: 45.3 mW, of which 20.0 mW is the flat allowance of the
   limits and 25.3 mW the Liberty power.
   Of the latter, 24.1 mW is the clock pins (1.345 pJ a transition at
   2.24 G transitions per second for each of the eight), because the
   SRAM clock runs on every edge while ce_in is high on 27% of them.
#. The chain registers: 44.9 mW (3.21 mW a tile), 36.9 mW of it in the
   clock network.
   This overlaps the first cause.
   ``replay`` and ``replay_east_n`` take a new value on 27% of edges,
   ``live`` and ``live_east_n`` on 55%, and ``clus`` and ``clus_east_n``
   on 0.3%.
#. Combinational logic: 43.7 mW (2.87 mW a tile and 3.55 mW in the top),
   led by the tile's det (1.19 mW) and divider (0.67 mW) logic.
#. The clock tree buffers and inverters: 38.9 mW (2.47 mW a tile and
   4.30 mW in the top).
#. Register outputs, the flops' power other than the clock pin: 12.2 mW.

Clock gates draw 0.8 mW in all, and the gated tile units (axes, sums and
the det and divider operands) show how little a gated flop draws
(0.048 mW for the 340 axes flops).

Not measured
------------

Glitch power is left out, because the activity comes from sign-off's
simulation without cell delays.
The SRAM figures are the Liberty model's and the limits' allowance, so
they are estimates.
The duty counts a group as updated when any of its bits changes, so a
wide group that changes a few bits counts as fully updated.
The share of clock-pin power spent at hold edges takes a gated flop's
clock-pin power as spread evenly over the edges that reach it.
The duty comes from tile g_row[0].g_column[0] and is applied to all 14
tiles.
The unit of a flattened cell is a majority of the registers it reaches,
so logic shared between units goes to one of them.
Leakage of the flops (1.6 uW in a tile) is counted with the register
outputs.

A first version of the split session was stopped after 13 minutes because
each read of a pin's duty after a change of activity propagated the whole
design again; the session now reads every duty first.
The vt top runs print make warnings about recipes of the recovery flow
being overridden, because ``TOP_BUILD`` names the recovered build folder;
no recipe of those was run.

Each script was seen to fail on a bad input:

* ``power_report.py`` on an ``instances.tsv`` cut inside a line
  (``FAIL ...instances.tsv:79501: unparsed line``) and on one cut to
  50,000 lines (``FAIL table and netlist differ``).
* ``power_split.tcl`` through ``make power-report-tile`` on an
  ``activity.tcl`` cut to 3 MB (``Error: power_split.tcl, 16 missing "``,
  ``power-split: failed``), and make on a missing sign-off folder
  (``No rule to make target .../power/instances.tsv``).
* ``enable_duty.py`` on a register table cut inside a line
  (``FAIL ...:42: unparsed line``), on a dump cut at 200 MB
  (``FAIL ...workload.vcd: unparsed line 'b1111'``) and on a dump whose
  last time stamp
  is not the run's end (``FAIL the dump ends at 6707840 ps, the run at
  6708000 ps``, seen while the bench printed its end time in whole
  nanoseconds).
