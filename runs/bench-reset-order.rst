Register requests across the reset order
========================================

At power-up the request flop on the clk_cfg side of the register port can
come up set, with the write bit set.
If rst_core_n is released before rst_cfg_n has cleared that flop, and
before the cleared level has crossed into clk_core, the register port of
commit d756299 serves the stale request after the core reset has loaded the
reset values, and one register is left holding random data.

Commit 1aff327 makes the clk_core side serve a request only after it has
seen rst_cfg_n released, through its own synchronizer of that pin, and then
the synchronized request low.
The interface document (`Interface of egc_top`, section `Resets`) now lets
you release the two resets in either order.

Tests
-----

The testbench has a new run, reset_order, and one new step in each of the
reset_core and reset_cfg runs.
Because the testbench can't reach inside the design, it makes the stale
request at the pins: a write is raised while rst_core_n is low, rst_cfg_n is
then asserted, and rst_core_n is released 4 or 8 clk_core cycles later,
while rst_cfg_n is still low.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - step
     - what it requires
   * - reset_order
     - stale_write_core_released_first
     - a write raised during a core reset and met by rst_cfg_n, with
       rst_core_n released 4 cycles later, is not made, and SEED_THRESH
       reads its reset value
   * - reset_order
     - stale_table_write_core_released_later
     - the same for LAYER_Z[9], with rst_core_n released 8 cycles later
   * - reset_order
     - event_after_the_resets
     - an event after both resets returns the model's words
   * - reset_order
     - request_during_core_reset
     - a write raised while only the core is in reset is acknowledged
       within the handshake's limits and made once
   * - reset_order
     - write_raised_as_cfg_reset_falls
     - a write raised in the clk_cfg cycle in which rst_cfg_n falls, with
       the core running, is not made
   * - reset_order
     - stale_write_after_a_served_request
     - a request served after a core reset is followed by a stale one,
       which is not made
   * - reset_core
     - write_at_reset_end
     - a write raised in the first clk_cfg cycle after a core reset is
       made, and a register written before the reset reads its reset value
   * - reset_cfg
     - write_at_reset_end
     - a write raised at clk_cfg edge 2 after rst_cfg_n is released is
       made, and the registers keep their values across that reset
   * - fourstate
     - core_first_unknown_start, core_first_random_start_1 to 16
     - with rst_core_n released at clk_core edge 4 and rst_cfg_n after four
       clk_cfg cycles, every mapped register reads its reset value and no
       output is unknown, from an unknown start and from 16 random starts
       of egc_top

Each reset alone in mid-traffic was covered already, and the four-state
check now reads every mapped register after reset in all of its runs.
The core reset is covered by reset_in_mid_traffic, reset_in_mid_transfer,
F10_reset_during_cluster_output and reset_with_queued_replays in the
reset_core run.
The register port reset is covered by reset_in_mid_transfer,
reset_in_an_open_event, reset_during_cluster_output and
reset_between_events in the reset_cfg run.
A beat at edge 2 after a core reset was taken in reset_in_mid_traffic
already.

Results
-------

The register port of d756299 was taken from a copy of its rtl/ folder
outside the tree.
The fixed port was run from the working tree, which held the same RTL as
commit 1aff327.
The following commands were run, with the old RTL copy passed through --rtl:

.. code-block:: sh

   bash tests/run_bench.sh --build DIR [--rtl OLD_RTL]
   the four-state check on the old RTL copy (its command line is in tools/logs/bench-reset-order.txt)
   make BUILD=DIR fourstate fourstate-broken
   signoff run signoff/egc_top.toml --only design,bench --out build/signoff/tb_c5 -j 2
   signoff run signoff/egc_tile.toml --only design,bench --out build/signoff/tb_c5_tile -j 2

On d756299 the reset_order run fails at every step that expects a stale
write to be dropped:

.. code-block:: text

   [cycle 503] ERROR in step stale_write_core_released_first: read of 0x01 returned 0000a92a, expected 000000a0
   [cycle 1008] ERROR in step stale_table_write_core_released_later: read of 0x29 returned 00001a41, expected 00000de8
   [cycle 2913] ERROR in step write_raised_as_cfg_reset_falls: read of 0x02 returned 000025c4, expected 00000019
   [cycle 3295] ERROR in step stale_write_after_a_served_request: read of 0x05 returned 00000fdb, expected 000000a4
   BENCH FAIL: 10 errors (0 on the register port) in test reset_order

The six other errors are the words of event_after_the_resets, which were
computed with the corrupted LAYER_Z[9].
On d756299 the four-state check fails as follows (the simulator's own
exit codes and verdicts are in tools/logs/bench-reset-order.txt):

.. code-block:: text

   fourstate: core_first_unknown_start FAIL
       ERROR: tb/egc_reset_tb.sv:92: [cycle 213, registers] cfg_rdata is unknown: 0000xxxx
       checked 166 registers through the port: 165 differ from their reset values
   fourstate: core_first_random_start_4 FAIL (its words differ from those of core_first_unknown_start)
       ERROR: tb/egc_reset_tb.sv:241: [registers] register 0x3a reads 00000e2b (handshake complete), its reset value is 00001090
   fourstate: FAIL, 17 failures

On the fixed port every run passes:

.. code-block:: text

   reset_order PASS      0.276 s
   all runs 8.797 s
   fourstate: PASS, unknown start and 4 random starts, and with rst_core_n released first, unknown start and 16 random starts
   fourstate-broken: failed, as it must
   PASS  bench        13 of 13 items passed, 64 s

.. list-table::
   :header-rows: 1

   * - check
     - d756299
     - 1aff327
   * - reset_order run
     - BENCH FAIL, 4 stale writes made
     - BENCH PASS, 11 of 11 lines
   * - other eight runs
     - BENCH PASS
     - BENCH PASS
   * - four-state, core released first
     - FAIL, 17 of 17 runs
     - PASS, 17 of 17 runs
   * - four-state, power-up order
     - PASS, 5 of 5 runs
     - PASS, 5 of 5 runs
   * - signoff design and bench, egc_top
     - not run
     - PASS, 9 runs, rtl_simulation_s 7.9

Not checked
-----------

The random starts are a weak test of this fault.
On d756299 only 5 of 64 seeds (4, 37, 39, 53 and 59) started with a request
that was served, and seed 4 is the only one among the 16 that make
fourstate runs.
The other core-first random starts failed there only because the unknown
start, whose words they are compared with, had failed.
The bench step is the check that does not depend on the start state.

The testbench releases rst_core_n only 4 and 8 clk_core cycles after
rst_cfg_n falls, always at a falling edge of clk_cfg.
A stale read, a rst_cfg_n pulse shorter than 4 clk_cfg cycles, and beats at
edges 0 and 1 after a core reset are not exercised.
A write that is made twice with the same data can't be told from the pins,
so "never twice" is checked only as one acknowledge for each request.

Gate-level simulation, coverage and mutants were not run on the new run.
The layouts of d756299 predate the fix, so gate-level simulation of
reset_order on them is expected to fail until both levels are rebuilt.
The four-state check now takes about 36 s, against 2 s before, because
each of its 22 runs reads all 166 mapped registers.
