walkers-12 and walkers-16
=========================

The plan asks for the walker count, 10 to 16, that brings the placed design
nearest 50,000 cells. The RTL of commit ``71ee63f`` was run through detailed
placement twice, with ``WALKERS`` set to 12 and to 16, on the planned
458 x 330 um outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 walkers
     - 16 walkers
   * - Cells after synthesis
     - 31,186
     - 38,088
   * - Registers after synthesis
     - 9,343
     - 10,613
   * - Cells after placement
     - 42,414
     - 50,371
   * - SLVT cells after placement
     - 2,502
     - 2,272
   * - Worst setup slack, SS, func
     - +19.5 ps
     - +19.9 ps
   * - Design area, macros included
     - 51,273 um2
     - 52,482 um2

Sixteen walkers land within 1% of the planned 50,000 placed cells, and the
wider crossbar costs no slack at placement: the worst path of both runs is
the ``rst_n`` to ``req_ready`` port path, and the walker loop's worst is at
+32 ps. The block is built with 16 walkers. The bench's throughput goals
pass with both counts (16 walkers: 1000 one-level and 998 two-level lookups
per 1000 cycles).

Not run: clock tree, hold and routing for either count.
