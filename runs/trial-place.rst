trial-place
===========

The committed flow (``314b115``, 16 walkers) from synthesis through detailed
placement with repair, on the 458 x 330 um L.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 38,088 (10,613 registers)
   * - Cells after placement
     - 50,362, with 17,103 taps and 22 macros
   * - SLVT cells
     - 2,256 (4.5%)
   * - Utilization of the L
     - 48.1%
   * - Worst setup slack, SS, func
     - +19.6 ps, TNS 0
   * - Scan chains
     - 11 of 887 flops on ``clk``, one of 856 on ``aclk``
   * - Equivalence of the stitched and placed netlists with the RTL
     - proved
   * - Early sign-off, both modes
     - PARTIAL, with lock, taps, sdc, constrained and exceptions passing

The worst paths by slack, from the placement's own timing report (estimated
wires, ideal clocks)::

  path                                              slack   logic        wire
  rst_n -> req_ready                                +19.6   1 gate       pins 0.9 um apart
  walker[11] high_part -> index                     +32.0   19 gates     86 um
  walker[0] high_part -> index                      +43.1   22 gates     62 um
  walker hash -> septuple / quintuple               +48.7   18 gates     16 um
  scan_out[11] <- command queue word[139]           +41.7   11 buffers   453 um
  res_data <- output_q[309]                         +57.6   8 buffers    209 um
  bank[2] arbiter waiting -> grant                  +64.7   12 gates     96 um

The walker's member computation and next-index add are the deepest logic.
They sit inside each walker and meet with 32 ps to spare, which the clock
tree's skew will use up in part.

Utilization is 48.1% against the 46% that the specification plans for the
start of placement. Scan flops and repair buffers were added after synthesis
had sized the cells, and the outline is still the plan's, not one derived
from the first synthesis. For exactly 46% the rectangle would be about
468 x 337 um. The outline is fixed at RTL freeze.

Not run: clock tree, hold, routing, the FF corner and IR drop.
