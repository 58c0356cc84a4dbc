first-route
===========

The first run of the back end took the 468 x 337 um layout from detailed
placement through the clock trees, global and detailed routing and fill to
the final DEF, netlist and GDS (``make final``). Sign-off was run with
``--only slack,electrical,clocks`` on the result, and the project's clock
slew and cell mix checks on its extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup slack at SS, sign-off
     - +22.3 ps (``rst_n`` to ``req_ready``), TNS 0
   * - Hold slack at SS, TT and FF, sign-off
     - +32.5, +21.5 and +9.1 ps
   * - Clock latency at SS (``clk``, ``aclk``)
     - 358 and 355 ps
   * - Port register skew at SS (``clk``, ``aclk``)
     - 20.3 ps (limit 45.5), 11.8 ps (limit 90.9)
   * - Worst clock slew, every clock pin
     - 65.6 ps at SS
   * - Router violations after detailed routing and after fill
     - 0 and 0
   * - Antenna violations
     - 0
   * - Cells (without taps, fill and decaps)
     - 56,457, of them 1,603 clock buffers and 4,368 hold buffers
   * - Cell area
     - 8,468.5 um2, hold buffers 349.7 um2 (4.1%)
   * - SLVT share
     - 10.4%

Three faults were found on the way and mended at their cause.

The adjacency banks and the encapsulation macros were stacked without a gap.
The lowest pin of each upper macro (``rd_out[0]``, 60 nm above its edge)
then lies within the 72 nm wide-metal spacing of the lower macro's M4
obstruction, and detailed routing ended with 8 spacing violations, one at
each such pin::

  violation type: Metal Spacing
      srcs: net:_12170_ inst:u_walk_cluster.g_bank\[1\].u_bank.g_macro\[1\].u_sram.u_macro
      bbox = (259.0360, 200.3040) - (259.0600, 200.3520) on Layer M4

The floorplan now keeps stacked macros 0.288 um apart, six M4 tracks, so
their pins stay on the track grid.

``scan_en`` is held by case analysis, so the timing repairs saw no slew on
its tree and broke it up. Sign-off found 1,154 pins over the 140 ps limit at
SS, the worst at ``u_result_fifo.g_entry[4].u_gate.u_icg/SE`` with 349 ps.
Both stages now repair the design once more with ``scan_en`` freed, then read
the constraints again.

The macros are fed from the register tree through a buffer of their own. Two
encapsulation macros were fed from a tree net over 90 um away, and the
buffers at their pins saw 96.3 ps of slew at SS. A feed further than 40 um
away now gets a second buffer at its own end, and the feed is chosen 25 ps
earlier to make up for it.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Router violations
     - 8
     - 0
   * - Slew over 140 ps at SS, sign-off
     - 1,154 pins
     - 0
   * - Worst clock slew at SS, own check
     - 96.3 ps
     - 65.6 ps
   * - Hold buffers
     - 4,414
     - 4,368

Global routing ended with 6 gcell edges one track over the derated capacity,
all with free tracks left, at the west edge of the east encapsulation column
where the memory buses cross on M6. The router counts no overflow there, and
detailed routing closed without a violation.

The flow's own reports read ``rst_n`` to ``req_ready`` at -30.2 ps setup and
-10.9 ps hold after extraction, against +22.3 ps at sign-off. The difference
is the derate on the latency to the port delays' reference pin, which the
layout tool takes late at launch and early at capture (see the tools'
README).

Not run: the rest of sign-off (DRC, LVS, routing, placement, power and
drop, equivalence of the final netlist) and the scan shift and reset runs on
the routed netlist.
