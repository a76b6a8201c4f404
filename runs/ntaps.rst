Neighbour taps per side
=======================

The specification lets ``NTAPS`` be 1 or 2 and asks for the value that comes nearest to about 50,000 placed cells.
We synthesized the full design once with each value, from commit 49d50ac, at SS with the functional constraints.

.. list-table::
   :header-rows: 1

   * - NTAPS
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Worst slack, netlist (ps)
   * - 2
     - 42,257
     - 7,019
     - 5,950.9
     - -81.8
   * - 1
     - 36,542
     - 6,475
     - 5,151.6
     - -103.1

Placement added about 2,600 cells to the NTAPS = 2 netlist (44,829 placed), and the clock tree and hold repair add about 1,100 more, so NTAPS = 2 lands nearest the estimate.
NTAPS = 2 is frozen.
Both netlists are before any buffering; the worst paths of both run from the ramp's rotation factor into both lanes' rotator products, which fan out to 16 half-products.
