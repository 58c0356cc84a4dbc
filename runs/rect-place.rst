rect-place
==========

The first placement of the derivative in a 351 x 337 um rectangle
(``resolver_rect``), run with ``make DERIVATIVE=rect place`` at commit
``ac0361b``, on the first floorplan of the specification (section Derivative
in a rectangular outline). Synthesis of revision 1's patched copy under
stepping B0's constraints gave 38,784 cells, 10,613 of them registers, and
49,643 um2 with the memories. The floorplan filled 44% of the rectangle, the
stitched layout 46.3% (``make check-floorplan DERIVATIVE=rect
CHECK_DEF=build/resolver_rect/stitch.def``), and detailed placement with
repair 46% (58,779 cells, 5,554 of them SLVT, 127 spare groups among them).

The floorplan as drawn
----------------------

The session row and the two adjacency columns stand at the north edge from
the west end, at the L's places. The collector stands below the walker
channel, and the encapsulation row along the south edge at its east end, as
two pairs whose pin edges face a shared 12 um channel (x from 188.3 to
348.3 um, 84 um tall). Every pin stands where it stands on the L, which the
floorplan check reads as stretches along the edges:

.. code-block:: text

   rectangle_utilization_pct: 46.27
   pin_stretch_request: west 116.508 to 165.228 um
   pin_stretch_result: east 116.364 to 332.94 um
   pin_stretch_axi: south 4.188 to 112.812 um
   pin_stretch_scan: west 5.868 to 109.164 um
   pin_stretch_clock: north 279.084 to 279.084 um
   scan_lengths: [887, 887, 887, 887, 887, 887, 887, 887, 887, 887, 887, 856]
   floorplan check: PASS

Congestion
----------

The open router's global routing of the globally placed layout
(``make congestion-picture DERIVATIVE=rect CONGESTION_DEF=build/resolver_rect/global.def
CONGESTION_NAME=global_congestion``, picture
``runs/resolver_rect_global_congestion.png``) ended with no overflow on any
layer, with the flow's adjustments (25% on M2 to M5, 10% on M6 and M7):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2019052        261175           12.94%             0 /  0 /  0
   M3             2565438        355882           13.87%             0 /  0 /  0
   M4             1969390        133559            6.78%             0 /  0 /  0
   M5             2366418        105284            4.45%             0 /  0 /  0
   M6             2493694        132234            5.30%             0 /  0 /  0
   M7             2536306         33362            1.32%             0 /  0 /  0
   Total         13950298       1021496            7.32%             0 /  0 /  0

The map is warmest over the two inner macros of the encapsulation row, whose
pins face the two channels, and over the walker band below the adjacency
columns. Neither overflows, so the facing pairs carry the row's buses (review
D1), and nothing was moved for congestion.

Placement and worst paths
-------------------------

The placement picture (``runs/resolver_rect_global.png``) and the registers'
places by unit show the logic where the plan puts it, with two differences.
The result skid buffer (2,582 registers) stands in the strip at the east
edge, but at its south end (x 299 to 347 um, y 115 to 191 um), beside the
lower part of the result pins and the rewrite, rather than up the strip
beside the adjacency columns. The AXI4-Lite slave and the command queue are
drawn toward the tables, their registers' median at x of about 223 um, while
the AXI4-Lite pins stand at x 4 to 113 um.

``make place-paths DERIVATIVE=rect`` gives the worst setup path of each kind
at SS with the placement's wire estimate and ideal clocks, on the globally
placed layout (``PLACE_PATHS_DB=build/resolver_rect/global.odb``) and after
placement repair:

.. list-table::
   :header-rows: 1

   * - Kind
     - Global placement (ps)
     - After repair (ps)
   * - Any path
     - -116.7 (``u_rewrite.rmw_macro_q[0]`` to ``rmw_q[51]``)
     - +20.8 (``rst_n`` to ``req_ready``)
   * - Walker to bank
     - +64.7
     - +110.3
   * - Bank to walker
     - +177.7
     - +187.4
   * - Encapsulation memory to rewrite
     - +107.7
     - +270.4
   * - Rewrite to encapsulation memory
     - +337.4
     - +313.6
   * - Update engine to session, banks, rewrite
     - +27.7, +113.6, +259.3
     - +124.2, +178.8, +358.1
   * - Rewrite to skid buffer
     - +115.4
     - +188.9
   * - Skid buffer to result ports
     - +140.9
     - +131.8
   * - Input ports to registers
     - +184.4
     - +154.6 (``rst_n``)
   * - Registers to output ports
     - +140.9
     - +84.5 (``scan_out[2]``, functional mode)

The one miss at global placement is the rewrite's read-modify-write select,
one register that steers 256 multiplexers before repair buffers it; the select
and its gather stand in the second pair's channel (x 303 to 315 um, y about
50 um). After repair the worst path is the ``rst_n`` gate of ``req_ready``, at
A0's +20.8 ps, and the walker paths keep +40 ps or more. The paths from the
rewrite to the skid buffer and from the skid buffer to the result ports keep
more than 130 ps (review D2), so the skid buffer stays where the placer put
it, and so do the AXI4-Lite slave and the command queue, whose paths to and
from their ports keep more than 150 ps of the 900 ps budgets.

Decision
--------

The first floorplan stands: no overflow, no failing path after repair, and
the wide buses (the row's memory buses, the 320-bit result bus) cross no
memory. The flow went on to the clock trees and routing with this floorplan
(``runs/rect-route.rst``).
