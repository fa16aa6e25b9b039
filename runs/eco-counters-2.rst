Event counters ECO without repair outside the new logic
=======================================================

Release 1.2's first ECO (run record eco-counters-1) met timing only after
188 cells of release 1.1 on the register port's read path were taken one
Vt down, which is timing repair outside the new logic, and the plan limits
repair to the new logic. This record gives the cause of the read path's
loss, the changes to ``flow/eco/counters_place.tcl`` and
``flow/eco/counters_route.tcl`` (commit 3a3de02), and the reworked ECO's
figures. The patch, the patched RTL, model and bench are unchanged.

The figures come from ``make eco-counters`` and its own checks at commit
3a3de02 on the build of the release run of commit 7ef7000 (run record
make-signoff-5), at four and eight threads, and from the whole sign-off
run of ``signoff/egc_top_counters.toml`` with ``--record`` on that build
(19:31 to 20:10 UTC, ten jobs), with the configuration of commit 3a3de02.
Commit 94f70a4 then added the goal of no resized cell and lowered the
bound on rerouted nets; the release run of ``make signoff`` on a clean
checkout judges them (run record make-signoff-6).

Cause of the loss
-----------------

The routed database of eco-counters-1 was timed again with its 188 swaps
undone (the masters of ``counters_vt_swaps.txt`` put back, the ECO's own
SPEF), and each net of every path under 3 ps at SS was compared with
release 1.1's SPEF. Worst setup was -17.2 ps. Twenty nets on those paths
had more capacitance than in release 1.1; six of them were nets of the
ECO, fourteen were neighbours that the ECO did not route:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - net
     - release 1.1 to ECO
     - why
   * - ``net23050``, the request synchronizer's buffered output
     - 0.70 to 5.72 fF
     - The chain was spliced in front of ``u_cfg_port.rdata_q[0]``, whose
       scan input was this net, so the new chain wire ran from the port to
       the patch's window 30 um south. It starts the worst path (release
       1.1: +7.2 ps; ECO: -17.2 ps).
   * - ``_22489_``, ``net5066``, ``_25218_`` and eleven others
     - 0.5 to 1.5 fF more each
     - The detailed router moved their wires: the patch's window stood
       amid the port's read logic, at (42.7, 170.5) um, where cells took
       about 72% of the rows. On the address path to ``rdata_q[1]``,
       1.4 fF more on ``_22489_`` alone cost 10 ps through the slew it
       passes on.
   * - ``net20199``, ``net20200``, ``net20205``, ``net20927``
     - 0.6 to 1.7 fF more each
     - Taps on address and write-flag nets with 5 to 12 ps to spare.

Changes
-------

- The patch's window is the least crowded 24 um square of rows within
  40 um of the register port, scored by the share of the rows that cells
  take plus 0.2 points a um of distance: centred at (58.0, 204.0) um,
  where cells took 11.7% of the rows, 16 um east of the port's registers.
- Each tap goes down its net's buffer tree to the branch with the most
  setup slack on placement estimates, never to a branch with a port or
  with only untimed loads (the first try tapped ``wdata_qn[11]`` on the
  net of ``scan_out[35]``, which the change then barred). Eleven taps
  moved, among them ``addr_qn[2]`` (402 ps against 28 ps on estimates),
  ``addr_qn[5]``, ``rst_core_qn`` and ``armed_qn``; the other address
  bits, ``request_seen_qn``, ``we_qn`` and ``discard_qn`` have no such
  branch and stay behind their register's buffer.
- The 69 new flops are spliced into a clk_core chain in front of the flop
  nearest the window whose scan input comes from another top flop on an
  ungated clk_core leaf, on a net with at least 100 ps of setup slack,
  neither of them a synchronizer's: ``u_seed_dispatch.tag_row1[11]`` in
  chain 32, 3.2 um from the centre, its scan input net with 593 ps.
- The constraints are read once, before the edits, so that these choices
  see slack; the patch is timed on the same estimates as before.
- The routing stage no longer swaps Vt on cells of the start. It reports
  the block's five worst setup paths beside those through the patch.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1
     - eco-counters-1
     - this ECO
   * - cells added (estimate: 398 of the patch and 42 taps)
     -
     - 448
     - 444: 397 of the patch (one tie cell swept), 42 taps, a scan
       enable buffer and 4 of repair
   * - cells removed, moved, resized
     -
     - 0, 0, 188
     - 0, 0, 0
   * - nets routed by the ECO; nets rerouted (sign-off frozen)
     -
     - 511; 989
     - 508, of which 58 had wires that were taken out; 574
   * - setup WNS at SS, func, sign-off
     - +4.9 ps
     - +4.3 ps
     - +2.4 ps (``u_receiver.discard_q`` to ``u_pileup.multiplier[0]``)
   * - hold WNS at FF, func and shift, sign-off
     - +9.5 ps
     - +9.5 ps
     - +8.0 ps (into the scan input of ``u_seed_dispatch.tag_row1[5]``)
   * - hold WNS at SS, both modes, sign-off
     -
     -
     - +28.0 ps
   * - flat timing with the recovered tiles, setup and hold
     - +5.0 ps, +7.4 ps
     - +4.2 ps, +7.0 ps
     - +2.4 ps, +7.4 ps (``make eco-counters-flat``)
   * - ECO's own timing, setup at SS and hold at FF
     -
     - +4.20 ps, +9.21 ps (after the swaps)
     - +2.35 ps, +4.28 ps (the FF hold at the cluster outputs, whose
       budget counts from the mean clk_core arrival, which the new flops
       shift; sign-off reads them at +42 ps and more)
   * - block power at TT on the workload
     - 147.461 mW
     - 147.486 mW
     - 147.48 mW
   * - SLVT and RVT share of the top's own cells
     - 1.8%, 92.2% of 44,499
     - 1.9%, 91.9% of 44,947
     - 1.8%, 92.2% of 44,943
   * - leakage of the top's own cells at TT
     -
     -
     - 16.50 uW
   * - static drop, VDD and VSS
     -
     - 0.38%, 0.47%
     - 0.38%, 0.47%
   * - scan shift, every chain of the patched top
     - 36 chains pass
     - 36 chains pass
     - 36 chains pass; chain 32 holds 1,363 flops
   * - equivalence of the ECO netlist with the patched RTL
     -
     - proved equal
     - proved equal; the copy with one patch gate changed proved
       different

The new flops' clock gates and five flops hang on
``clknet_leaf_187_clk_core``, which also clocks ``tag_row1[5]`` and
``tag_row1[11]``; the leaf's added load is the likely reason that hold
into ``tag_row1[5]`` is 1.5 ps below release 1.1's worst. That reading
was not checked further.

The picture ``runs/eco-counters-2.png`` shows the window with 20 um around
it (64 x 64 um, the top third beyond the die's north edge), cells of the
start grey and the new cells red, drawn from the ECO's DEF by
``flow/eco/counters_picture.py``; 428 of the 444 new cells lie in the
view, the other taps stand at their drivers further south.

Sign-off
--------

The record run gave ``SIGNOFF OPEN egc_top_counters (not signed off): 29
passed; open: levels``. Every check passed, among them frozen (ports,
clock tree, placement, pins, pin order and outline, 0 changes outside the
listed exceptions), slack (36 items), mutants (28 of 30, 93.3%; control
17 of 20, 85%), drc (258 rules), lvs, ir, power and goals (13 items). The
levels check follows the recovered tile's release run, which fails on its
mutants row (``signoff/pending``).

::

    PASS  frozen       7 of 7 items passed, 176 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 1685 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN egc_top_counters (not signed off): 29 passed; open: levels

The mutants check left the same five survivors as in eco-counters-1 (11,
30, 94, 104 and 105), which that record's section Mutant survivors
describes; no test was added for them.

Not run or not met
------------------

- The new window was chosen by the rule above, not by trying others; a
  window further from the port was not tried.
- The setup margin at SS is 2.4 ps, against 4.9 ps in release 1.1; the
  worst path starts at ``discard_q``, whose tap has no branch with more
  slack.
