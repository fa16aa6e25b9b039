Tile placement: SLVT held under its cap
======================================

Run of the tile flow through placement on the first complete tile RTL, with
the tile 96.66 um high and chain pins on M4 and M6 (scripts of commit
81b923f).
Synthesis gave 29,744 cells; the core was sized for 60% and placement
ended at 62.9%.

The first repair used RVT and LVT cells only and stopped at -87 ps.
The failing paths were in the RTL's deepest stages, each with 700 to
800 ps of logic and 30 to 70 ps of wire:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack before SLVT
     - depth
   * - u_pass1.u_fit.u_det.wide_held
     - u_det.part
     - -85.6 ps
     - 28
   * - replay (west register)
     - u_pass2.shift_y_s1
     - -79.3 ps
     - 17
   * - u_pass1.u_window.s1_new_run
     - u_window.candidate
     - -79.0 ps
     - 24
   * - u_pass1.u_fit.u_sums.factor
     - the fit sums
     - -70 to -79 ps
     - 23 to 27
   * - the four dividers
     - their remainder and quotient bits
     - -66 to -77 ps
     - 22 to 27

Freeing SLVT for a last repair met timing at +21.4 ps, but with 23.9% of
the cells on SLVT, and two earlier runs without a cap ended at 33.4% and
34.3%, over the 28% limit.
A cap step (flow/common/vt_cap.tcl) was added after repair. It swaps SLVT
cells back to LVT one at a time and keeps a swap only while the cell's
freshly timed slack stays above 40 ps.
A first version swapped in batches by slack rank, and cells on one path
shared their slack, so WNS fell to -112 ps.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (SS)
     - TNS
     - SLVT
   * - repair, RVT and LVT
     - -87 ps
     - 
     - 0%
   * - repair with SLVT
     - +21.4 ps
     - 0
     - 23.9%
   * - cap in batches
     - -112 ps
     - 
     - 
   * - cap one cell at a time
     - +20.8 ps
     - 0
     - 14.7%

Hold after placement was +22.4 ps (ideal clocks).
Not run: clock tree, routing, extraction.
