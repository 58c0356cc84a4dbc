rect-route
==========

The derivative's clock trees, routing and sign-off, after its first
placement (``runs/rect-place.rst``). The layout that the flow of commit
``d404c95`` builds (final DEF SHA-256 ``195f88e4``, netlist ``baf7f8e5``)
gave ``SIGNOFF PASS`` with 28 checks in the whole run ``rect-whole`` (``signoff run
signoff/resolver_rect.toml --record --out build/signoff/rect-whole``, 21 min
8 s), and every own check passes on it (``make own-checks DERIVATIVE=rect``,
``runs/excerpts/own-checks-rect.txt``).

Clock trees
-----------

With the speed grade's three balance buffers the ``aclk`` tree, short and in
the south-west corner, still arrived 48.1 ps ahead of ``clk`` at the
registers (77.3 ps with none). That layout was not routed. The derivative
allows eight; six end 0.6 ps ahead (7 ended 14.8 ps behind before the next
change moved the ``clk`` arrivals):

.. code-block:: text

   aclk arrives 78.1 ps before clk at the registers, behind 0 balance buffers
   aclk arrives 15.1 ps before clk at the registers, behind 5 balance buffers
   aclk arrives -0.6 ps before clk at the registers, behind 6 balance buffers

The ``clk`` tree spans 336 to 366 ps of latency (skew 29.4 ps) and ``aclk``
275 to 287 ps before the balance buffers.

Session memories' clock slew
----------------------------

The first routed layout passed sign-off in the run ``rect-first`` (every
check but ``record``, since that run had no ``--record``), but the own clock
slew check, on that run's extraction, found nine pins over 80 ps on one net
at every corner:

.. code-block:: text

   FAIL func SS: 9 clock pins over 80 ps, the worst 91.8 ps at memory_clock29788/A
   FAIL func TT: 9 clock pins over 80 ps, the worst 88.1 ps at clkbuf_5_0_0_clk/A
   FAIL func FF: 9 clock pins over 80 ps, the worst 90.6 ps at memory_clock29788/A

The memory feed step goes up the tree from each memory's nearest leaf until
the clock arrives early enough. On the rectangle all eight session memories
stop at the same trunk net, ``clknet_4_1_0_clk``, so its BUFx12f drove the
first repeater of each of the eight (BUFx12f each) and one tree buffer, all
78 um away at (144, 303). A BUFx24 as that driver (second routed layout)
left 84.0 ps on the flow's own extraction, because the long wire to the
cluster, not the driver, set the slew. The derivative's settings now give a
feed net that takes several memories one buffer of its own at their middle
(``memory_feed_buffer``, BUFx12f), so the trunk carries one load there
instead of eight. The adjacency banks' feed (four memories) gets the same.
The shared buffer delays those memories' clocks by one stage, which costs
hold buffers at their inputs (1,541 on the second layout, 1,963 on the
third), and the worst clock slew falls to 61.1 ps at SS.

Routing
-------

Global routing left 5 gcell edges one track over the adjusted capacity, all
at the mouths of the encapsulation pair channels (x 233 and 302 um, y 13 to
36 um), with free tracks in the unadjusted capacity. Detailed routing ended
with no violation. The flow's own estimates after routing were setup -29.5
ps (``rst_n`` to ``req_ready``, which the repairs see about 50 ps worse than
sign-off) and hold -15.2 ps, as for A0 and the grade at the same stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - Trees with three balance buffers
     - the grade's settings
     - ``aclk`` 48.1 ps ahead of ``clk``; not routed
   * - First routed layout
     - up to eight balance buffers
     - run ``rect-first``: all checks pass but ``record`` (setup +22.2 ps,
       hold at FF +3.9 ps, 62,328 cells); own clock slew 91.8 ps at SS on
       nine pins, failed. The second layout was written over the first while
       the run went on, so its last checks (IR drop, routing) read the
       second layout's DEF; its DRC read the first layout's GDS
   * - Second routed layout
     - the feed net's driver a BUFx24
     - clock slew 84.0 ps on the flow's extraction; not signed off
   * - Third routed layout (released)
     - one shared buffer for the memories of a feed net
     - run ``rect-whole``: ``SIGNOFF PASS``; clock slew 61.1 ps; own checks pass

Figures of the released layout
------------------------------

Against A0 and B0 (runs ``closure-a0`` and ``closure-b0``, the layouts of
``96f54a4``):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - Derivative
   * - Die area
     - 157,716 um2 (L of 118,290 um2)
     - 157,716 um2
     - 118,287 um2
   * - Hold uncertainty, transition limit
     - 5 ps, 140 ps
     - 10 ps, 100 ps
     - 10 ps, 100 ps
   * - Setup at SS (port path ``rst_n`` to ``req_ready``)
     - +20.5 ps
     - +20.5 ps
     - +22.2 ps
   * - Setup at SS inside the block
     - walker to bank +84.7 ps
     - the same
     - walker hash to septuple +24.0 ps
   * - Hold at SS, TT, FF
     - +18.7, +10.7, +4.8 ps
     - +11.9, +6.7, +0.7 ps
     - +31.2, +12.9, +6.2 ps
   * - Worst data transition
     - under 140 ps
     - under 100 ps
     - 89.7 ps
   * - Clock slew (own check, SS)
     - 63.2 ps
     - 63.2 ps
     - 61.1 ps
   * - IR drop, VDD and VSS
     - 2.14%, 2.19%
     - 2.14%, 2.19%
     - 1.51%, 1.49%
   * - Power on the workload, SS
     - 111.3 mW
     - 111.3 mW
     - 111.4 mW (standard cells 13.30 mW)
   * - Cells after routing
     - 54,500
     - 54,543
     - 61,904 (1,397 spare cells)
   * - Cell area
     - 8,299.5 um2
     - 8,303.1 um2
     - 8,953.7 um2 (8,831.5 without spares)
   * - Utilization (own check)
     - 46.4% of the L
     - 46.4%
     - 46.7% of the rectangle
   * - SLVT share, hold buffers
     - 7.8%, 2.78%
     - 7.8%, 2.78%
     - 0.68%, 1.73% (1,963 cells, 154.8 um2)
   * - Wire length
     - 617,060 um
     - 617,074 um
     - 608,076 um
   * - DRC, LVS, routing
     - pass
     - pass
     - pass (no violation, 87,696 stock markers)

The derivative's hold at FF (+6.2 ps) is the AXI4-Lite write data's input
hold, as in the others. Its SLVT share is low because threshold recovery
turns SLVT cells with 20 ps of setup slack to LVT after the last repair, as
in the grade. The spare cells are 127 groups, 1,397 cells and 122.2 um2
(1.36% of the cell area), every register within 31 um of a group on a grid
that crosses no memory. The twelve chains are 11 of 887 ``clk`` flops and
one of 856 ``aclk`` flops, 0.00% apart, and each shifts a pattern through
on the final netlist.

Not checked
-----------

The derivative's DRC covers the windows of its whole run and the further
draws in ``runs/drc-draws.rst``; no run reads every window. Its memories
have typical timing views only, so memory paths are estimates. Its views
carry no on-chip variation derates, as the others'.
