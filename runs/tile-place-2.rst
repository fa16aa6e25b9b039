Tile placement at the final outline
===================================

The tile was made 104.76 um high (380 rows) so that two rows of seven
tiles give the top its 3:1 outline, and every chain pin was moved to M4,
because M4 and M6 tracks start at different offsets and the mirrored south
row could not keep pins on both layers on track (the top's macro placement
stopped on that).
Scripts of commit 5c669ca.

.. list-table::
   :header-rows: 1

   * - figure
     - 96.66 um, M4 and M6 pins
     - 104.76 um, M4 pins
   * - outline
     - 83.376 x 96.66 um
     - 76.896 x 104.76 um
   * - placed cells
     - 31,564
     - 31,718
   * - utilization, placed
     - 62.9%
     - 62.7%
   * - WNS, SS
     - +20.8 ps
     - +20.0 ps
   * - SLVT, LVT, RVT
     - 14.7%, 36.0%, 49.4%
     - 14.3%, 36.3%, 49.5%

The chain pins now sit 0.151 um apart on M4, each east pin at the height of
its west pin.
The floorplan check and the Vt-mix check passed; the flow guard passed.
Not run: clock tree, routing, extraction.
