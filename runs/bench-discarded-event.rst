Lost word after a discarded event
=================================

A run of the testbench on the RTL, with a stimulus written to probe the
replay queue, showed two word errors: a short event that followed a
discarded (early) event lost its word, and the discarded event's word came
out with the short event's axis.

The cause was the replay of the discarded event.
It had no cells and replayed as an end beat alone, which started at its
close plus 48 cycles.
By then the short event's pass 1 had already left its final axis in each
tile's hold register, and the discarded event's first replay beat moved
that axis into pass 2.

The replay unit now keeps a discarded event's place in the replay order
but sends no beat to the rows; only its token goes out, 16 cycles after the
time its end beat would have left.
The step short_event_after_a_discarded_one was added to the malformed run.

.. list-table::
   :header-rows: 1

   * - RTL
     - malformed run
   * - before the change
     - BENCH FAIL, 2 word errors
   * - after the change
     - BENCH PASS, 30 of 30 words
