memory-feeds
============

After ``signoff-a0`` one clock pin failed the project's 80 ps clock slew
check: ``memory_clock19041/A`` read 88.5 ps at SS, 83.5 at TT and 81.8 at FF.
The clock tree script (``flow/cts.tcl``) feeds each memory from the
register-tree net whose arrival suits the memory's hold, through a buffer at
the memory, and a feed further than 40 um away got one repeater at the
feed's end. The cts log showed two encapsulation memories fed from nets 145
and 133 um away and four session memories from 85 to 98 um away, so a single
repeater drove up to about 100 um of wire into the memory's buffer.

Fix: a feed beyond twice the reach (80 um) now gets a second repeater
halfway, and the feed is chosen earlier by the delay of each repeater. The
layout was rebuilt from the clock tree on (``make final``, commit
``d1a7ad1``) and the whole sign-off and every own check were run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-a0``
     - ``memory-feeds``
   * - Sign-off verdict
     - PASS
     - PASS
   * - Worst clock slew at any clock pin, SS (own check)
     - 88.5 ps (1 pin over 80)
     - 65.1 ps (0 over)
   * - Setup slack, worst
     - +20.6 ps
     - +19.7 ps
   * - Hold slack at SS, TT and FF
     - +23.5, +18.1, +5.8 ps
     - +23.1, +16.4, +1.9 ps
   * - Clock skew, port register skew
     - 50.2, 18.9 ps
     - 48.4, 19.9 ps
   * - Static drop, VDD and VSS
     - 2.14%, 2.19%
     - 2.14%, 2.19%
   * - Hold buffers, share of cell area
     - 3,789, 3.6%
     - 3,616, 3.4%
   * - SLVT share of cells
     - 7.6%
     - 6.1%
   * - Utilization of the L
     - 46.5%
     - 46.5%
   * - Cell area
     - 8,366.1 um2
     - 8,383.2 um2

Own checks on this layout: scan shift through all twelve chains, known
controls after reset (RTL and netlist), clock slew in both modes at SS, TT
and FF, cell mix and floorplan all passed. The sign-off report's lines are
in ``excerpts/memory-feeds.txt``.

The hold slack at FF is now 1.9 ps against an uncertainty of 5 ps. Stepping
B0 raises the hold uncertainty to 10 ps, so its ECO starts with hold misses
of up to about 3 ps at FF to repair. The DRC run drew the default 320 of the
die's 1,598 windows; other draws were not run.
