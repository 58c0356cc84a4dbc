layout-fix
==========

This run mended the two layout faults of ``first-signoff``, the M4 markers at
the memories' pins and the static drop at the collector's register files.
The layout was rebuilt with ``make final`` and checked with ``signoff run
signoff/resolver.toml --only drc,lvs,ir,grid,routing,slack,electrical,clocks``.

M4 markers at the memory pins
-----------------------------

The first sign-off reported::

  fail rule/M4.S.2: 942 of 'Min. horizontal spacing between M4 : 40nm' at (259.01, 226.72) ...
  fail rule/M4.W.5: 208 of 'Min. horizontal width of M4 : 44nm' at (259.04, 259.45) ...

The markers were not confined to the west adjacency column. In the 320
windows of that run, M4.S.2 markers stood at the pin edge of every memory
column: the session pairs (x = 40.05, 83.64, 95.71, 139.30, 151.37 and
194.96 um, placed MY and R0), both adjacency columns (259.01 placed MY, 299.08
placed R0) and the encapsulation block (390.00 and 435.25, placed MY). The
west column carried the most because more of its pins fell in the drawn
windows.

The 24 nm gap lies between two pins of the same memory. Each memory LEF has
its VDD and VSS pins as M4 stripes from 48 nm inside one edge to 48 nm inside
the other, on the same tracks as the 24 x 24 nm signal pins at the edge. The
shape taken for the obstruction (242.388 to 259.012 um) is such a supply
stripe. The routed wires were not involved. M4.W.5 marks a signal pin that no
wire reaches, which is 24 nm wide on its own.

``scripts/merge_gds.py`` copied every LEF pin of the memories into the GDS as
drawn metal. Sign-off therefore found metal in the memory cells and judged
them as drawn layouts, so the kit's abstract was held to the deck. A memory
cell with no metal is taken as a black box, drawn as its LEF pins, and
markers among its own pins are left to the abstract, as for a stock block.
The script now leaves the memory cells empty. Spacing from the routed wires
to the pins is still checked, and LVS still traces every wire to the memory
pins.

Static drop at the register files
---------------------------------

The first sign-off reported::

  fail drop/VDD: 5.3738 % (at most 3), 33.9 mV at u_collector.u_context.u_macro (302.1, 152.208)
  fail drop/VSS: 5.4822 % (at most 3), 34.5 mV at u_collector.u_context.u_macro (302.1, 151.44)

Each fakeregfile_32x46 draws 6.1 mW in the workload, twice as much as any
other memory, on 6.08 x 16.8 um. The M5 straps are 5.4 um apart, so a single
VDD strap (x = 300.19 um) and a single VSS strap crossed each register file.
All of its current, about 10 mA, went through the eleven M4 to M5 vias on that
strap and along M4 supply stripes up to 4.9 um long. The cells around the
register files dropped 2 to 4 mV and the other memories at most 3 mV, so the
drop was in the register files' own connection and not in the M6 and M7
straps.

The register files now have a macro grid of their own in ``flow/pdn.tcl``
with M5 straps 0.12 um wide at a 1.08 um pitch, connected to their M4 pins
and to the core M6 straps. Five straps of each net cross each register file.
The core M5 straps stop at its halo. The rest of the grid is unchanged, and
the notch stays empty.

Port buffer of req_ready
------------------------

The first rebuild with both fixes closed DRC (no marker outside the stock
rules) and the drop (2.14% and 2.19%), but missed the port-to-port path by
0.2 ps::

  fail output_setup/func/SS: -0.000244 ns (at least 0), rst_n to req_ready

The repairs had left the ``req_ready`` port buffer at the BUFx2 in RVT that
``buffer_ports`` inserts (41 ps into the port's load). In ``first-route`` it
had been sized to a BUFx6f in SLVT (18 ps). The layout tool reads this
path's hold about 10 ps short where sign-off finds over 20 ps to spare, so
hold repair adds buffers to it that sign-off has no need for. With only the
buffer set in the placement stage, a BUFx2 of 30 ps went in front of it and
the path missed by 7.7 ps. With the nets between the two port buffers held
as well, one went between the ``rst_n`` port and its buffer, and the path
missed by 9.3 ps.

``flow/place.tcl`` now sets the ``req_ready`` buffer to ``port_buffer``
(BUFx6f_ASAP7_75t_SL) right after the port buffers are inserted, and marks
that buffer and every net from the ``rst_n`` port to the ``req_ready`` port
as not to be touched. The path is then exactly the ``rst_n`` buffer, one
AND2 and the ``req_ready`` buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (``first-signoff``)
     - After
   * - DRC markers outside the stock rules
     - 1,150 (M4.S.2 942, M4.W.5 208)
     - 0
   * - Static drop VDD, VSS
     - 5.37%, 5.48% (33.9, 34.5 mV)
     - 2.14%, 2.19% (13.5, 13.8 mV)
   * - Setup slack, func SS
     - +22.3 ps
     - +20.6 ps (``rst_n`` to ``req_ready``)
   * - Hold slack, worst corner
     - +9.1 ps (FF)
     - +5.8 ps (FF)
   * - Router violations
     - 0
     - 0
   * - LVS
     - pass
     - pass
   * - Cells, hold buffers
     - 56,457, 4,368
     - 55,262, 3,789
   * - Design area
     - 53,064 um2
     - 52,962 um2

The last run passed all eight checks it ran. The worst drop is now at the
other register file (``u_collector.u_result.u_macro``, 13.5 mV on VDD and
13.8 mV on VSS). Clock skew was 50.2 ps and the clock slew at TT 38.7 ps.
Global routing left 7 gcell edges over the derated capacity, all with free
tracks, and detailed routing ended with no violation.

``make final`` did not stream the GDS again when only the route stage was
redone. The DEF's rule in the make include has no recipe, so make kept the
DEF's old date and took the GDS as current, and one sign-off run read a GDS
older than its DEF (LVS then reported 1,038,615 missing wires). The GDS was
deleted before each later build. The rule is left for a change of its own.

The sign-off deck drew the same 320 of 1,598 windows (default seed). Not run:
the deck on other windows, and the rest of sign-off (function, equivalence of
the final netlist, power, structure, timing constraints and the record), nor
the project's own checks on the new layout.
