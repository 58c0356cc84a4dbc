Resolver layout checks
======================

The sign-off command times the resolver, checks its layout and runs the
testbench on its netlists, but it does not trace the scan chains, does not
follow unknown values through a netlist after reset, and holds the clock
trees, the cell mix and the L-shaped outline to none of the specification's
own limits. The project's own checks measure these. They judge the routed
layout in ``build/resolver/final`` once it exists, and the placed layout
until then.

Running the checks
------------------

``make own-checks`` runs every check below, goes on past a failure, and fails
if any check failed. ``make signoff`` runs it after the sign-off command,
whatever that command's verdict. Each check fails when it cannot run, for
example on a missing file, a line it does not understand, a crash or a
time-out, and a simulation passes only on its closing pass line.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Reads
     - Limit
   * - ``check-scan-chains``
     - The chain trace, with each chain's clock, length and distance of its
       ends from its pins. ``check-scan-shift`` runs it first
     - netlist, DEF, chain record, layout settings
     - by level
   * - ``check-scan-shift``
     - Every chain shifts a walking one and a walking zero from
       ``scan_in[i]`` to ``scan_out[i]`` after exactly its length, with its
       polarity
     - netlist, chain record
     - exact
   * - ``check-reset-x``
     - No control output is unknown after the shortest reset, idle and with
       traffic, on the RTL and on the netlist
     - RTL, netlist
     - none unknown
   * - ``check-clock-slew``
     - Transition at every clock pin of both trees, in both modes, at SS,
       TT and FF
     - DEF, Liberty, SDC, parasitics
     - 80 ps
   * - ``check-cell-mix``
     - SLVT share of the cells, and count, area and area share of the hold
       buffers
     - DEF, LEF, layout settings
     - by level
   * - ``check-floorplan-final``
     - The floorplan check on the final layout, utilization of the L
       included, and the views' abstract against the final DEF
     - DEF, LEF, layout settings, abstract
     - 44% to 50%
   * - ``check-spare-cells``
     - Spare cells by kind, their share of the cell area, every spare input
       on its tie net or a signal, and the reach of every register (flops
       and clock gates) to the nearest group on a 1 um grid that no memory
       crosses; a level without ``spare_pitch`` has none
     - DEF, LEF, layout settings
     - 1% to 2%, 40 um (speed grade)
   * - ``check-eco``
     - Cells added, moved, resized and swapped by the B0 change, with grid,
       macros, taps, pins and outline unchanged
     - A0 and B0 DEF
     - 4% added, 2% moved
   * - ``gds-layers``
     - Revision 1's GDS against the base's, layer by layer (XOR in deep
       mode) with the kit's layer names, and the top cell's instances
     - both GDS files
     - only M1 to M4 and V1 to V3 may differ

``make own-checks-b0`` runs the same checks on the B0 layout, with B0's
constraints, and then ``check-eco``. Its results are in ``build/checks_b0``.
``make own-checks GRADE=1g2`` runs the same checks as ``make own-checks``
on the speed grade's layout in ``build/resolver_1g2``, with the grade's
constraints and its sign-off run's extraction, into ``build/checks_1g2``;
``make signoff`` runs it after the steppings' checks. The grade has no
change counts. ``make own-checks-m1`` runs the grade's checks on revision 1
(``build/resolver_1g2_m1``), with the patched copy's RTL for the reset run,
the base's stitch record and the revision's sign-off extraction, into
``build/checks_1g2_m1``, and then ``gds-layers``. The limits are the same for all three layouts, 80 ps of clock
slew included, except for the targets that the grade's settings add to the
cell mix and scan chain checks.

The layout is chosen with ``FINAL_DEF`` and the netlist with
``FINAL_NETLIST``, for example ``make check-clock-slew
FINAL_DEF=build/resolver/cts.def``. Results and logs are written to
``build/checks``. Runs take about three minutes in all, most of it in the
two clock slew runs.

Scan chains
-----------

``scripts/scan_chains.py`` traces each chain through the netlist from its
``scan_in`` port to its ``scan_out`` port. It passes through buffers, hold
buffers and inverters, counts the scan flops and the inverters, and fails
on a chain that forks, ends, loops or holds no flop, and on a scan flop that
is on no chain. It compares each chain's length and end flops with the record
that the flow writes when it stitches the chains (``scan_chains.txt``). Every
scan flop has only an inverted output, so a chain inverts when its flops and
inverters add up to an odd number.

The trace writes a table of length and polarity for the testbench
``tests/scan_shift_tb.sv``. With ``scan_en`` at 1 and both clocks at 100 MHz
in phase, the testbench drives every chain with zeros and a single one, then
with ones and a single zero, each part one longest chain and 24 cycles long.
The netlist starts from unknown values. Each output is read just before
every rising edge, and from the cycle equal to the chain's length on, every
bit must equal the input of that many cycles earlier, inverted where the
chain inverts. A failing chain is reported with the cycle and polarity at
which the single one came out.

The trace alone cannot see a fault in a cell's function, such as a scan
enable that does not reach a flop or a clock gate that stays shut in shift.
The simulation sees both.

The clock of a chain is found by following the clock pin of each of its
flops back through buffers, inverters and clock gates (``GCLK`` to ``CLK``)
to an input port, ``clk`` or ``aclk``. The check fails when a flop's clock
reaches no port, when a chain has flops of two clocks, and when a chain's
clock is not the one in the record. The chains of one clock are compared
with each other. Their spread is the difference between the longest and the
shortest chain as a percentage of the shortest.

With the layout's DEF, the script also measures the distance of each
chain's first flop from ``scan_in[i]`` and of its last flop from
``scan_out[i]``. The distance is Manhattan, from the pin's placed point (the
centre of its shape in these layouts) to the flop's placed origin, which is
the lower left corner of the cell as the DEF places it.

The limits are read from the layout settings, ``flow/settings.tcl`` and,
under ``GRADE``, the grade's file after it, where a later file overrides an
earlier one. A limit whose key no file sets is not applied, and the output
lists it as such. The output names the file of every limit that it applies.
A length or end over its limit fails the check, but the table for the
testbench is written all the same. Because ``check-scan-shift`` starts from
``check-scan-chains``, a broken limit also stops the shift run and is
reported under ``check-scan-shift`` by ``make own-checks``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Limit
     - A0 and B0
     - Speed grade 1g2
   * - ``scan_chain_limit``
     - Flops in any chain
     - not applied
     - 887
   * - ``scan_chain_spread_pct``
     - Spread of the chains of one clock
     - not applied
     - 1%
   * - ``scan_end_reach``
     - Distance of a chain's first and last flop from its pins
     - not applied
     - 50 um

The grade's values are set in the last block of ``flow/grade_1g2.tcl``. When
``scan_end_reach`` is set and no DEF is given, the check fails.

Outputs after reset
-------------------

``tests/reset_x_tb.sv`` holds both resets low from power-up for two ``aclk``
cycles (four ``clk`` cycles), the minimum of the resolver interface, and
then checks ``req_ready``, ``res_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
before every rising edge of ``clk``. The run is 400 idle cycles, then a next
hop, an encapsulation record and a session written over AXI4-Lite, a fence,
reads of ``STATUS``, ``INFO`` and an unmapped address, and 48 lookups of the
session with result back-pressure, then 400 more cycles. It passes when no
checked output was unknown and every lookup was taken and answered. The
clocks run at their functional periods, and the macros start unknown.

The testbench is run on the RTL and on the netlist, with ``scan_en`` at 0.
The RTL's own assertions run too. They are switched off by the reset ports,
so an earlier assertion of the resets would not change the result, but a
testbench that started with the resets high would see them fail on unknown
state before the first reset.

Clock slew
----------

``scripts/clock_slew.tcl`` is an OpenROAD script. It reads the layout, the
Liberty of SS, TT and FF as three corners (the macros' typical view in each),
the mode's SDC and ``set_propagated_clock``. Parasitics are the sign-off
extraction (``build/signoff/resolver/parasitics``) when it is newer than the
layout and the layout is the final one, and otherwise an estimate from
placement with the platform's wire values and clock wires taken as the clock
layer of the layout settings. The output names the parasitics it used, and
``SLEW_SPEF_DIR`` can point it at another extraction, a folder with
``SS.spef``, ``TT.spef`` and ``FF.spef``.

The clock pins are found by following each clock's nets from its port
through buffers, inverters, clock gates and any other combinational cell, to
the clock pins of registers, latches and macros. Every input pin on those
nets is checked, the tree buffers' inputs included. The worst rise or fall
transition at each pin and corner is compared with the limit. A pin that no
clock reaches fails as well, since its transition would read as zero.

The shift-mode constraints leave ``scan_en`` free, so the timer passes the
clock through every clock gate in that mode too. With its test enable held
at 1 it would pass no rising edge, and the gated registers would be left out.

The report ``build/checks/slew/MODE.rpt`` lists every violation by corner,
the worst first, and the worst pin of each corner.

Cell mix
--------

``scripts/cell_mix.py`` reads the components of the DEF and the cell sizes
from the kit's LEF. The flavour of a cell is the suffix of its name (``_R``,
``_L``, ``_SL``). Tap, fill and decap cells and the macros are left out of
both shares. Hold buffers are the cells whose instance name begins with the
prefix that the layout settings give (``hold_buffer_prefix``, or
``hold_prefix``). Settings that give neither fail the check. The area of a
cell is the size of its LEF macro.

The settings files are read as for the scan chains, ``flow/settings.tcl``
and then the grade's file. The specification's two limits are constants of
the script and hold for every level. A level's settings can add three
targets, which are applied as well, and a target that no file sets is
listed as not applied. Shares are compared unrounded. The flavour table
prints one decimal, so a share shown there as 20.6% can still be over a
limit of 20.6%.

.. list-table::
   :header-rows: 1

   * - Limit
     - Set by
     - A0 and B0
     - Speed grade 1g2
   * - SLVT cells, share of all cells
     - ``scripts/cell_mix.py``
     - 35%
     - 35%
   * - Hold-buffer area, share of the cell area
     - ``scripts/cell_mix.py``
     - 10%
     - 10%
   * - SLVT cells, share of all cells
     - ``slvt_limit_pct``
     - not applied
     - 20.6%
   * - Hold buffers
     - ``hold_buffer_limit``
     - not applied
     - 2,989
   * - Hold-buffer area
     - ``hold_buffer_area_limit``
     - not applied
     - 248 um2

The grade's targets are set in the last block of ``flow/grade_1g2.tcl``.

Floorplan
---------

``scripts/check_floorplan.py`` is the floorplan check of the layout flow,
run here on the final layout. It traces the scan chains in the DEF as well,
through buffers, hold buffers and inverters. Until commit ``bc394bc`` it did
not follow the kit's clock inverters (CKINVDC): on the speed grade's first
final layout its trace of chain 0 stopped after 776 of 887 flops and found
111 flops on no chain, while the netlist trace and the shift run of the same
netlist passed. The setup repair had put a CKINVDCx16 on that link. The
trace now follows them, and the check passes on all three layouts. Utilization counts every cell and macro but
the fill and decap cells, taps and the tree and repair buffers included, so
the window of the layout settings must still hold after the tree and
routing.

On a final layout the check also reads the abstract that ``make views``
wrote beside it. Every pin of the DEF must be in the abstract with the same
shapes, layer and edge, no obstruction and no pin may lie in the notch, the
obstructions of each blocked layer must cover the whole L, with M1 to M7
among the blocked layers, and the abstract's size must be the bounding
rectangle.

The derivative's settings (``flow/derivative_rect.tcl``, read after
``flow/settings.tcl``) set ``outline rectangle``, and the check then holds
the layout to the rectangle instead of the L. The die must be exactly the
351 x 337 um rectangle, utilization is taken over the rectangular core, and
there is no notch to keep clear. Each group of pins must stand on its edge
within its stretch of ``pin_stretches``, the places that the pins have on the
L (request pins on the west edge from 115.0 to 166.8 um, result pins on the
east edge from 115.0 to 334.3 um, AXI4-Lite and ``aclk`` on the south edge
from 2.7 to 114.3 um, scan pins on the west edge from 2.7 to 112.4 um and
``clk`` on the north edge from 277.0 to 281.2 um). A missing or malformed
stretch fails the check. The abstract's obstructions must cover the whole
rectangle on each layer, and its size must be the rectangle. Three bad cases,
made from the derivative's own layout by ``scripts/break_floorplan.py``, must
be turned down: ``res_data[0]`` moved to y = 50 um on the east edge, half of
the standard cells removed (utilization falls below the band; the removed
cells also break the chains, which the check reports as well), and the
abstract's M3 obstructions cut away over the south-east quarter. The first
two run in CI on the stitched layout (``make ci-flow DERIVATIVE=rect``), the
third with the own checks' bad cases on the final layout.

Change counts
-------------

``scripts/eco_counts.py`` compares the COMPONENTS, PINS, SPECIALNETS and
DIEAREA of A0's and B0's final DEF. Fill and decap cells are left out,
because the change takes them out and puts them back around new cells.
Among the other cells, a name that only B0 has is added, one that only A0
has is removed, and one whose place or orientation differs is moved. A
changed master is a flavour swap when only the threshold suffix differs,
and a resize otherwise. Added cells may be at most 4% of A0's cells, and
moved and removed cells together at most 2%. Macros and taps must keep
their names, masters and places, pins and outline must be unchanged, and
the wiring of each supply net must be the same. The connection lists of the
supplies are not compared, since they name every cell.

Bad cases
---------

``make own-checks-fail`` runs each check on a bad input and fails unless
every one of them is turned down.

The speed grade's targets have one case each. ``tests/cases/break_layout.py``
makes the bad input at test time from the grade's final layout in
``build/resolver_1g2/final`` by a single change, and the check judges it
under the grade's settings. The case passes only when the check fails with
the line of the setting that was broken, which the target finds with
``grep``. No case relies on the grade's layout breaking a target of its own,
and the hold-buffer cases rename the layout's own hold buffers out of the
prefix first for this reason. The inputs and outputs are kept in
``build/checks/limits_bad``.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Turned down by
   * - ``check-scan-chains-fails``
     - ``tests/cases/scan_chains_bad.v``, a chain that ends and a flop on no
       chain
     - the trace
   * - ``check-scan-shift-fails``
     - The netlist with the first scan flop's ``SE`` tied low (made by the
       target)
     - the shift testbench, whose trace passes
   * - ``check-reset-x-fails``
     - The RTL with the write responses of the AXI4-Lite slave left out of
       reset (made by the target)
     - the reset testbench
   * - ``check-clock-slew-fails``
     - The stitched layout, which has no clock tree
     - the slew script
   * - ``check-cell-mix-fails``
     - ``tests/cases/cell_mix_bad.def`` with its own settings, four of nine
       cells SLVT and three hold buffers
     - both shares
   * - ``check-cell-mix-slvt-fails``
     - The grade's DEF with RVT and LVT cells moved to their SLVT masters,
       in DEF order, until 28% of the cells are SLVT
     - ``slvt_limit_pct``
   * - ``check-cell-mix-hold-count-fails``
     - The grade's DEF with its 3,000 smallest cells named as hold buffers
       (about 131 um2)
     - ``hold_buffer_limit``
   * - ``check-cell-mix-hold-area-fails``
     - The grade's DEF with its largest cells named as hold buffers until
       they cover more than 260 um2 (about 680 cells)
     - ``hold_buffer_area_limit``
   * - ``check-scan-chains-length-fails``
     - The grade's netlist with three scan inputs trading nets, so that
       flops of another chain of ``clk`` move into the middle of the longest
       chain, which then has 888 flops. Both chains keep their ends
     - ``scan_chain_limit``
   * - ``check-scan-chains-spread-fails``
     - The grade's netlist with 20 flops taken out of the middle of the
       longest chain and the flops on either side joined
     - ``scan_chain_spread_pct``
   * - ``check-scan-chains-ends-fails``
     - The grade's DEF with the first and last flop of chain 0 placed
       100 um east of ``scan_in[0]`` and ``scan_out[0]``
     - ``scan_end_reach``, at both ends
   * - ``check-floorplan-final-fails``
     - ``tests/cases/floorplan_bad.def``, and ``tests/cases/abstract_bad.lef``
       against A0's final DEF, an abstract that blocks the notch and has a
       pin in it
     - the floorplan check
   * - ``bench-rate-fails``
     - The RTL with an ingress that idles one cycle in sixteen (made by the
       target from ``tests/cases/ingress_slow.patch``)
     - the workload and writes runs of the testbench, on their rates
   * - ``check-eco-fails``
     - ``tests/cases/eco_bad.def`` against ``tests/cases/eco_start.def``:
       one of nine cells added, one moved, the memory moved and a supply
       wire shortened
     - the change count check

Not checked
-----------

* Scan capture. Only shifting is simulated, and no pattern is captured from
  the functional logic.
* Timing in the simulations. Cells have no delays, so a hold fault in a
  chain shows only in the sign-off timing of shift mode.
* Clock slew from an extraction of the layout's own, when the sign-off
  command has not yet extracted the final layout. The estimate from
  placement ignores the routed wires.
* The other control outputs' values. The reset check only asks that they be
  known.
