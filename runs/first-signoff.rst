first-signoff
=============

The first whole sign-off ran on the routed layout of ``first-route``
(commit ``3d19610``), in both modes at SS, TT and FF, with
``signoff run signoff/resolver.toml --record``. It took 15.7 minutes. The
verdict was SIGNOFF FAIL: 24 checks passed and four failed (structure,
crossings, ir, drc). The lines of the report are in
``excerpts/first-signoff.txt``. The main figures went to ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +22.3 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +9.1 ps (FF)
   * - Clock skew, port register skew
     - 51.8 ps, 20.3 ps
   * - Clock slew at TT (sign-off's bar 60 ps)
     - 34.3 ps
   * - Power on the workload run
     - 112.1 mW
   * - Line and branch coverage
     - 100% and 100%
   * - Mutants
     - pass, 2 survivors in the default draw

Failing items, by class:

``structure``: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant outputs.
The slave answers only OKAY (``2'b00``) and SLVERR (``2'b10``), so both low
bits are always 0. They are listed under ``[[allow]]`` with that reason.

``crossings``: 2,248 crossings between ``clk`` and ``aclk`` with no entry.
The two clocks are synchronous by construction, and the specification times
their paths as ordinary single-cycle paths. The configuration now states
``related_clocks = [["aclk", "clk"]]``. A rerun of ``structure`` and
``crossings`` alone (``build/signoff/sc``) passed both.

``ir``::

  fail drop/VDD: 5.3738 % (at most 3), 33.9 mV at u_collector.u_context.u_macro (302.1, 152.208)
  fail drop/VSS: 5.4822 % (at most 3), 34.5 mV at u_collector.u_context.u_macro (302.1, 151.44)

The worst drop lies at the collector's register file below the east
adjacency column.

``drc``::

  fail rule/M4.S.2: 942 of 'Min. horizontal spacing between M4 : 40nm' at (259.01, 226.72) ...
  fail rule/M4.W.5: 208 of 'Min. horizontal width of M4 : 44nm' at (259.04, 259.45) ...

Every marker lies at the pin edge of the west adjacency column (placed FN, pins
at x = 259.036 to 259.060 um). The macro's M4 obstruction ends 24 nm short of
each 24 nm pin, and the routed wire starts at the pin's centre, so a 24 nm
gap and a 24 nm sliver remain. The deck ran on 320 of the die's 1,598
windows.

The project's own checks ran on the same layout (``make own-checks``) and
passed: scan shift through all twelve chains on the final netlist, no unknown
control output after reset on the RTL and on the netlist, clock slew at most
65.6 ps at every clock pin at SS (limit 80 ps), SLVT 10.4% of cells, hold
buffers 4.1% of cell area, and 46.6% of the L.
