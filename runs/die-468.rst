die-468
=======

The trial placement (``trial-place``) filled 47.9% of the L after global
placement and scan stitching on the plan's 458 x 330 um outline, and 48.1%
after repair, against the 46% that the specification plans for the start of
placement. The plan had assumed about 8,000 um2 of standard cells, but scan
flops, port buffers and the 17,000 taps bring the cells and taps to about
10,300 um2.

Scaling the L by 47.92 / 46 in area gives 467.4 x 336.8 um. The run used
468 x 337 um with every other setting unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 458 x 330 (``trial-place``)
     - 468 x 337 (``die-468``)
   * - Utilization of the L after stitching
     - 47.9%
     - 46.0%
   * - Utilization of the L after repair
     - 48.1%
     - 46.1%
   * - Cells after placement
     - 50,362
     - 50,578
   * - Taps
     - 17,103
     - 17,326
   * - Worst setup slack, SS, func
     - +19.6 ps
     - +20.5 ps

The outline was changed to 468 x 337 um in ``2209e0a``. Clock tree, routing
and sign-off were not run on it.
