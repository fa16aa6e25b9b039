Flat timing from the top's own clock arrival
============================================

The routed top of commit d756299 was timed flat, with the routed netlist
and SPEF of each of its 14 tiles read under the tile's instance path.
Each mode (functional and scan shift, from the top's own SDCs) was timed at
SS and at FF, each in a session of its own, with the SDCs' 5% derates and
their clock uncertainties (30 ps setup, 8 ps hold).
Both runs below used the same layouts, those of ``build/egc_top`` and
``build/egc_tile`` at that commit.

Port budgets
------------

The top's SDCs count their port budgets from ``at_mean_arrival``, which
sign-off provides in ``/opt/signoff/sdc.tcl``.
Once the clock tree is built, it adds a reference pin to every port delay:
the register whose clock arrival lies nearest the mean of all the
registers that the session sees.
Sign-off times the top with the tile as a macro, so that mean is the top's
own.
The flat session also sees the tiles' 74,340 flops, against the top's 9,045,
and their earlier clock pulled the reference into a tile.
The functional run at SS printed:

.. code-block:: text

   flat: ss clock_top_mean_ps 600.2
   flat: ss clock_tile_mean_ps 585.1
   flat: ss budget_reference_pin g_row[1].g_column[5].u_tile/u_pass1.u_fit.u_sums.addend[18]$_DFF_P_/CLK
   flat: ss budget_reference_ps 586.7
   flat: ss budget_shift_ps -13.5

Every port path counted from a clock 13.5 ps early at SS and 12.5 ps early
at FF.
Input data arrived that much too early (hold looked worse, setup better),
and outputs were required too early (setup looked worse, hold better).

``flow/top/flat_timing.tcl`` now wraps the list of tree sinks that
``at_mean_arrival`` takes each time the SDC sources ``sdc.tcl``, so that
only the top's own registers remain (no tile flops and no SRAM).
The session stops if no such list was wrapped, if the reference pin is not
a top register, or if its arrival is further from the top's mean than the
nearest top flop's.
Both modes now run, each at SS and FF, and ``flow/top/flat_check.py`` reads
the four summaries and fails on a missing summary, a line it can't parse,
a tile count other than 14, or any negative slack.

The reference is now a top register at the top's mean:

.. list-table::
   :header-rows: 1

   * - corner
     - reference pin
     - arrival
     - off the top's mean
   * - SS
     - u_pileup.g_set[1].g_parity[1].g_entry[2].entry_q[22]
     - 600.2 ps
     - 0.0 ps
   * - FF
     - u_pileup.g_set[1].g_parity[1].g_entry[6].entry_q[7]
     - 348.3 ps
     - 0.0 ps

Sign-off chose other pileup registers
(``g_entry[12].entry_q[11]`` at SS and ``g_entry[9].entry_q[15]`` at FF,
in its ``effective.sdc``).
The nearest top flop at SS lies 0.01 ps from the mean, and the tiles'
real clock loads move the top's tree slightly, so the nearest pin can
differ.
The flat arrival of sign-off's own pins was not measured.

Results
-------

``make -j2 TOP_THREADS=2 flat-timing`` ran the four sessions two at a
time at two threads each (``build/egc_top/flat/``, 42 to 45 s a session,
1 min 31 s in all).
The figures before come from the flow script of commit d756299 run on the
same layouts with each mode's SDC (``/var/cache/egc/flat_work/before/``).

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
     - worst path after
     - where
   * - functional setup at SS
     - +5.8 ps
     - +5.8 ps
     - g_row[0].g_column[0].u_tile/u_pass1.u_fit.u_det.wide_held[13] to part[49]
     - inside a tile
   * - functional hold at FF
     - +7.8 ps
     - +10.0 ps
     - u_merger.g_row[0].entry_q[1][80] to entry_q[1][67] (SI)
     - in the top
   * - shift setup at SS
     - +5195.2 ps
     - +5181.9 ps
     - scan_in[34] to u_merger.g_row[0].entry_q[5][7] (SI)
     - top port
   * - shift hold at FF
     - +6.0 ps
     - +6.0 ps
     - scan_in[35] to u_cfg_port.wdata_q[9] (SI)
     - top port, on clk_cfg

The worst functional hold at FF was a port path before, from cell_data[75]
to u_receiver.in_cell1[11].
Its inputs now arrive 12.5 ps later and leave the three worst port paths,
which are now the register port's (clk_cfg, +11.2 ps), so the worst hold is
the merger's scan input, as in the top's sign-off (+9.8 ps in
"Sign-off of both levels from a clean checkout", section Sign-off
verdicts).
Only the port class moved, and every other class kept its figures to the
tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - worst port path
     - before
     - after
   * - functional setup at SS
     - +106.7 ps
     - +101.5 ps
   * - functional hold at FF
     - +7.8 ps
     - +11.2 ps
   * - shift setup at SS
     - +5195.2 ps
     - +5181.9 ps
   * - shift hold at FF
     - +6.0 ps
     - +6.0 ps

The output clus_data[104] lost 5.2 ps of setup although its reference now
lies later, because the reference shares less of the tree with the
merger's launching register, so the clock reconvergence credit fell from
41.3 to 22.5 ps.
Paths on clk_cfg did not move, because the tile has no register on that
clock.
Setup at FF moved on port paths too, from +266.9 to +265.8 ps in the
functional mode and from +5562.7 to +5548.9 ps in the shift mode.

The end of the check:

.. code-block:: text

   func ss worst setup +5.8 ps, inside_tile (tile), from g_row[0].g_column[0].u_tile/u_pass1.u_fit.u_det.wide_held[13]$_DFF_P_/QN to g_row[0].g_column[0].u_tile/u_pass1.u_fit.u_det.part[49]$_DFF_P_/D
   func ff worst hold +10.0 ps, top (top), from u_merger.g_row[0].entry_q[1][80]$_DFF_P_/QN to u_merger.g_row[0].entry_q[1][67]$_DFF_P_/SI
   shift ss worst setup +5181.9 ps, top (port), from scan_in[34] to u_merger.g_row[0].entry_q[5][7]$_DFF_P_/SI
   shift ff worst hold +6.0 ps, top (port), from scan_in[35] to u_cfg_port.wdata_q[9]$_DFFE_PP_/SI
   flat-timing: PASS, 4 sessions, setup wns_ps +5.8 (func ss, inside_tile), hold wns_ps +6.0 (shift ff, top)

No slack is negative in either mode or corner, so no layout or constraint
change was needed.
The last line keeps ``wns_ps``, which ``make signoff`` picks for its
flat-timing row.

Bad inputs
----------

``make TOP_THREADS=4 flat-timing-broken`` (1 min 26 s) stopped a session
on a tile SPEF cut to its first 1,000 nets, on a tile netlist without the
tile's module, on a missing top SPEF and on a functional SDC without its
clock uncertainties (the worst path of a class then has no uncertainty
line).
A copy of the functional SDC with clk_core cut to 800 ps ran to its end,
and the check failed on it:

.. code-block:: text

   flat-timing: negative slack, func ss: setup_wns_ps -87.1
   flat-timing: negative slack, func ss: setup_tile_ps -87.1
   flat-timing: negative slack, func ss: setup_top_ps -51.6

A summary line without its value, and a missing summary, failed the check
too:

.. code-block:: text

   flat-timing: FAIL, wns_ps unknown: build/egc_top/flat/broken/bad_line/func_ss_summary.txt:6: can't parse 'setup_wns_ps'
   flat-timing: FAIL, wns_ps unknown: build/egc_top/flat/broken/missing/func_ss_summary.txt is missing

The same cut SDC through ``make flat-timing`` (``FLAT_DIR`` and
``FLAT_SDC_func`` set on the command line) ended the target with an error
and the line
``flat-timing: FAIL, 4 sessions, setup wns_ps -87.1 (func ss, inside_tile), hold wns_ps +6.0 (shift ff, top)``.
That run came before the check's tile count was added, and was not
repeated.

The three new checks of the reference were each seen to fail once, on
copies of the flow script changed for the purpose in
``/var/cache/egc/flat_work/``:

- without the wrapping, the reference pin check stopped on
  g_row[1].g_column[5].u_tile/u_pass1.u_fit.u_sums.addend[18], which is no
  register of the top;
- with the SDC's source left unwatched, the session stopped because no list
  of sinks was wrapped;
- with the pileup's registers left out of the mean, the reference lay
  0.51 ps off the top's mean, against 0.01 ps for the nearest flop, and the
  session stopped.

Not checked
-----------

- The derates are those of the SDC as read.
  No check confirms them in the session.
  The uncertainty check only asks for a line in each class's worst path,
  not for its value.
- The wrapping relies on the procedure names of ``sdc.tcl`` as the
  place-and-route tool runs it.
  A change there stops the session, as the second probe showed, and is
  not worked around.
- The smallest setup margin, +5.8 ps inside the tiles, is below the tile's
  own sign-off (+11.2 ps, from narrow_held[8] to the same part[49], in
  ``build/signoff/egc_tile/timing/func/SS/setup.rpt``).
  The cause of the difference was not traced.
- The make runs here were given ``-o`` on the five routed files, to keep
  make from rebuilding a layout.
  The target itself still depends on the layout rules, as before.
- The logs and stamp of the earlier target (``build/egc_top/logs/flat_*``
  and ``build/egc_top/stamps/flat.sha``) were left in place.
  This target writes only under ``build/egc_top/flat/``.

Flat timing after Vt recovery
-----------------------------

On the recovered layouts of commit b266426, the first flat run failed at
SS setup by -30.1 ps on 35 endpoints inside the tiles, at the hold
registers of the dxdz and dydz dividers (for example
``g_row[0].g_column[1].u_tile/u_pass1.u_fit.dydz_hold[17]``).
The tile's own session read +12.7 ps on the same path, and sign-off's
engine on the recovered tile +41.1 ps.

The place and route tool adds a delay where it takes two inputs of one
gate to switch together, on by default.
In the flat session it added it to four more LVT cells of the divider's
carry chain than in the tile's own session, each about 10 ps
(``report_dcalc`` printed "Inputs that switch together: delay 9.91" beside
a table value of 30.05 ps for ``_42731_`` A2 to Y).
The sign-off engine adds no such term.
On this path the two inputs do not switch together, since B has settled
by 824 ps and A2 falls at about 1,200 ps, so the term is pessimism.
What in the flat context makes the tool apply it to the extra cells was
not found.

The flat session now sources ``TIMING_TABLES`` after its constraints
(``tools/timing_tables.tcl``), which turns the term off, so that it times
cell delays by the Liberty tables alone, as sign-off does.
The session stops when that script is missing.

.. list-table::
   :header-rows: 1

   * - layouts
     - setup at SS, before
     - setup at SS, after
     - hold at FF, after
   * - closed (b266426)
     - +5.8 ps, inside a tile
     - +5.8 ps, inside a tile
     - +7.5 ps, shift, top
   * - recovered (b266426)
     - -30.1 ps, inside a tile
     - +5.0 ps, top
     - +7.5 ps, shift, top

The closed layouts' +5.8 ps lies 5.4 ps under the tile's own sign-off
(+11.2 ps) on a path that the term does not touch, and that gap was not
traced.
The tile's own layout and ECO sessions keep the term, which leaves them
pessimistic against sign-off, and was not changed.

The gap to the tile's sign-off
------------------------------

The +5.8 ps of the closed layouts was traced on the clean build of commit
51f897e (the build of run record make-signoff-2), in sessions of the
place-and-route tool run by hand in a scratch folder outside the
repository, each reading that build's files:

.. list-table::
   :header-rows: 1

   * - session
     - parasitics of the tile
     - worst setup at SS
   * - flat, functional mode (``flow/top/flat_timing.tcl``)
     - the flow's ``6_final.spef``
     - +5.8 ps, wide_held[13] to part[49]
   * - the tile alone, its own functional SDC, clocks propagated
     - the flow's ``6_final.spef``
     - +5.8 ps, the same path
   * - the tile alone, as above
     - sign-off's own extraction (``parasitics/SS.spef``)
     - +11.1 ps, narrow_held[8] to part[49]
   * - sign-off (``timing/func/SS/setup.rpt``)
     - sign-off's own extraction
     - +11.2 ps, narrow_held[8] to part[49]

So the flat context costs nothing on this path, and the gap is the
parasitics.
Both extractions read the same layout (the DEF of the routed tile) with the
kit's rules and the same cut resistances, but the place-and-route tool's
extraction gives 10.0% more capacitance over the tile's 37,000 nets than
sign-off's (median +9.2% a net; 14.79 against 14.23 fF on the root net of
the clock tree).
The place-and-route tool gave the same figure when it read the DEF again
instead of its database, so the difference lies in the extraction, not in
the layout it reads.
The last 0.1 ps was not traced; sign-off also reads its own copies of the
flop Liberty files, which were not compared with the kit's.

The flow times every layout step, the ECO and flat timing with its own
extraction, so their setup is pessimistic against sign-off, by 5.3 ps on
this path.
Inside each level, sign-off judges hold with its own extraction.
Paths across a tile's ports are judged at the top through the tile's timing
views, which are written from the flow's extraction, so the tile's part of
them is slower there than sign-off's extraction would make it, which is
optimistic for hold.
In the flat sessions at FF of the same build, the closest such classes keep
+29.7 ps (a tile's register to a top register) and +54.6 ps (tile to tile),
against +7.5 ps for the worst hold path, a port of the top in shift mode.
