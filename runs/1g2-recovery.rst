1g2-recovery
============

Release 1.1 handed over the speed grade with 5,978 hold buffers (496.6 um2,
5.3% of its 9,369 um2 of cells), 20.6% SLVT cells and 16.23 mW of
standard-cell power at SS on the workload at 833 ps (run ``1g2-whole``,
layout of ``9ff62fc``, final DEF SHA-256 ``78b9757d``). The breakdown of that
power by group and kind is in ``1g2-power.rst``: the clock network took
5.44 mW, the flops 5.22 mW and combinational logic 5.22 mW, of which
1.24 mW was leakage, 86% of it in SLVT cells. The layout was recovered under
the grade's settings only (``flow/grade_1g2.tcl``). Release 1.2's layout is
that of commit ``6417023`` (final DEF SHA-256 ``8e45bf2c``), which
``e2ab5b5`` rebuilds byte for byte. A0 and B0 rebuild byte for byte with the
changed shared scripts (final DEF SHA-256 ``5b0f2682`` and ``d54c9786``),
checked again after each change of a shared script, last at ``e2ab5b5``.

Changes
-------

Scan order (``scan_order groups``). The bands' order stitched each chain by
position, blind to the clock gates, and 2,829 of the 2,975 padded scan
inputs were launched behind another gate than their own. Each chain now
takes the registers of one clock gate (or the ungated registers of one
clock), in squares of 40 um, in nearest-neighbour order, before it steps to
the next group. The groups of a clock are dealt out to its chains in sectors
around the middle of its scan pins, cut at the chain lengths (11 chains of
887 flops on ``clk``, one of 856 on ``aclk``, as before), and each chain runs
out along one half of its sector and back along the other. The order did not
need the tree's arrivals, so the chains are not stitched again after the
tree.

Clock tree (``clock_tree_timing 0``). On the grouped chains the tree builder,
weighing the data paths, made 1,455 buffers on the ``clk`` tree against 813
on the bands, and the clock network rose to 6.11 mW (run ``1g2-groups``).
Built without the data paths the tree has 877 buffers. That tree reached the
session memories from trunk nets, whose slew then passed 100 ps at six memory
clock buffers (run ``1g2-tree``), so a memory feed beyond 20 um now gets its
repeater (``memory_clock_reach 20``, 40 um for the steppings). Its
``scan_en`` branch into the AXI registers met hold at FF in shift mode by
-2.1 ps after routing, 8 ps less than the flow's estimate at global routing,
so shift mode is repaired to a 12 ps hold margin (``shift_hold_margin``,
6 ps for the steppings), which added 19 hold buffers.

Threshold recovery (``threshold_recovery 1``). The layout tool's power
recovery kept or took back its whole change: at margins of 20 and 0 ps it
changed no cell, at 5 ps it changed 12,987 on the bands' tree and none on the
new one (runs ``1g2-recover``, ``1g2-margin5``, ``1g2-tree-reach``). The flow
now does it in its own steps at global routing, after the last setup repair
and before the last hold repairs: SLVT cells whose output has more setup slack
at SS than 200, 120, 80, 50 and then 35 ps go to LVT, and after each step a
swapped cell whose path keeps less than 20 ps goes back. Clock-path cells
and the ``scan_en`` tree keep their flavour. Slew is repaired with a 10 ps
margin afterwards, then hold at both corners in functional mode and shift
mode with ``scan_en`` timed from its port. On the released layout 7,854
cells went to LVT (538 went back on the way)::

   threshold recovery above 200 ps: 2007 cells to LVT, 0 back, 2007 in all
   threshold recovery above 120 ps: 4277 cells to LVT, 0 back, 6284 in all
   threshold recovery above 80 ps: 1252 cells to LVT, 87 back, 7449 in all
   threshold recovery above 50 ps: 633 cells to LVT, 310 back, 7772 in all
   threshold recovery above 35 ps: 223 cells to LVT, 141 back, 7854 in all

Chain ends, not met
-------------------

The scan pins lie on the west leg of the L, and the nearest register of the
``clk`` domain lies 97 to 192 um from the pins of each ``clk`` chain, so no
order of the registers brings the ends of the ``clk`` chains within 50 um.
On the released layout the chain ends lie 81 to 383 um from their pins (79
to 454 um in release 1.1), and the own chain check fails on that target
alone. Three ways were tried:

- Sectors ending at their groups nearest the pins (every layout from
  ``1g2-groups`` on): 81 to 383 um.
- The chains' own first and last registers placed beside the pins
  (``1g2-ends``, ``1g2-ends-swap``): walker and queue registers moved about
  300 um; 815 more hold buffers and 182 um2 more cells on the bands' tree,
  and on the new tree one walker path missed setup by 1.4 ps.
- The registers nearest the pins (``u_session.pair_data_q`` on ``clk``,
  ``u_update.u_axi_slave.address_held`` on ``aclk``) placed beside them and
  made the chain ends: within 9 um and every other target met, with
  ``SIGNOFF PASS`` (``1g2-ends-near-whole``, commit ``be9cdf4``), but placed
  off the rows' sites, so the stitched layout's placement check in CI failed
  on all 24. On the sites (commit ``06f0769``) the trees came out with
  ``aclk`` 39 ps ahead of ``clk`` and 3,430 hold buffers; with ``aclk``
  delayed at its port by three buffers until it arrived no earlier
  (``907efc2``, ``1g2-balance-whole``) every figure but one was met again,
  and the clock slew reached 84.5 ps at seven memory clock inputs, where six
  session memories hang on one trunk net.

The flow's layouts vary this much with small changes at the tree, and the
last way would need the memory feeds shared or split before it holds the
clock slew. The grade ships with the chain ends of the group order; the
``scan_out`` ports meet setup in functional mode at SS with +94.4 ps
to spare (``scan_out[1]``). The code of the second and third ways is in the commits
named and not in the flow.

Deciding runs
-------------

Each run but the whole ones is ``signoff run signoff/resolver_1g2.toml -D
layout=FOLDER --only slack,electrical,clocks,power`` with its own ``--out``
under the run's name, or the flow's own reports where the row says so.
Power is the standard cells' (sign-off's ``power_mw`` less the memories'
106.89 mW), at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Hold buffers
     - Cell area (um2)
     - SLVT
     - Power, leakage (mW)
     - Result
   * - ``1g2-whole``
     - release 1.1
     - 5,978, 496.6 um2
     - 9,369.0
     - 20.6%
     - 16.23, 1.35
     - SIGNOFF PASS
   * - ``1g2-groups``
     - chains by group
     - 2,305, 187.3 um2
     - 8,959.3
     - 14.1%
     - 16.12, 0.97
     - pass; clock network 6.11 mW
   * - ``1g2-vt``
     - and the layout tool's recovery at 20 ps, after the shift repair
     - 2,305, 187.3 um2
     - 8,950.6
     - 6.7%
     - 15.48, 0.55
     - electrical fails: ``remap41154/B`` at 106.1 ps
   * - ``1g2-tree``
     - and the tree without the data paths
     - 2,007, 163.5 um2
     - 8,829.9
     - 6.1%
     - 14.23, 0.49
     - electrical fails at six memory clock inputs (115 ps); shift hold at
       FF -2.1 ps, ``scan_en`` to ``u_update.u_axi_slave.r_valid/SE``
   * - ``1g2-ends``
     - chains by group, ends placed beside their pins
     - 3,120, 257.3 um2
     - 9,133.1
     - not read
     - not run
     - flow reports only; misses the hold-buffer and area targets
   * - ``1g2-recover``
     - bands' tree, the layout tool's recovery at 20 ps
     - 2,305, 187.3 um2
     - 8,943.0
     - 13.9%
     - 16.10, 0.96
     - pass; no cell changed
   * - ``1g2-margin5``
     - the same at 5 ps (commit ``90abdfd``)
     - 2,305, 187.3 um2
     - 8,951.0
     - 6.0%
     - 15.43, 0.51
     - pass; whole run ``1g2-margin5-whole``: SIGNOFF PASS (28 checks)
   * - ``1g2-tree-reach``
     - tree without the data paths, memory feeds, 12 ps shift hold, the
       layout tool's recovery at 5 ps
     - 1,857, 151.0 um2
     - 8,933.4
     - 13.3%
     - 15.08, 0.95
     - pass; no cell changed by the recovery
   * - ``1g2-swap``
     - and the flow's own threshold recovery (commit ``6417023``)
     - 1,858, 151.1 um2
     - 8,948.8
     - 0.9%
     - 14.28, 0.35
     - pass; setup +12.1 ps, hold at FF +5.2 ps; whole run
       ``1g2-swap-whole``: SIGNOFF PASS (28 checks); chain ends 81 to 383 um
       from their pins
   * - ``1g2-ends-swap``
     - and the chains' own first and last registers placed beside the pins
       (scratch stitch script, about 300 um moved)
     - 2,312, 188.9 um2
     - 9,030.5
     - 1.6%
     - 14.94, 0.38
     - slack fails: setup -1.4 ps, ``u_walk_cluster.g_walker[6].u_walker.hash[0]``
       to ``septuple[17]``
   * - ``1g2-ends-near``
     - the registers nearest the pins placed beside them, off the sites
       (commit ``be9cdf4``, final DEF SHA-256 ``53bd950d``)
     - 2,514, 205.3 um2
     - 8,887.5
     - 2.0%
     - 14.36, 0.38
     - pass; whole run ``1g2-ends-near-whole``: SIGNOFF PASS (28 checks),
       chain ends within 9.0 um; CI failed on the stitched layout's
       placement check
   * - ``1g2-ends-sites``
     - the same ends on the rows' sites (commit ``06f0769``), flow reports
     - 3,430, 284.3 um2
     - 8,960.6
     - not read
     - not run
     - misses the hold-buffer targets; ``aclk`` 39 ps ahead of ``clk``
   * - ``1g2-hold3``
     - and a hold margin of 3 ps in place of 6 ps (scratch settings), flow
       reports
     - 3,337, 279.1 um2
     - 8,977.6
     - not read
     - not run
     - still misses: the ends miss hold, they are not padded for margin
   * - ``1g2-balance-whole``
     - ``aclk`` balanced to ``clk`` at its port (commit ``907efc2``, final
       DEF SHA-256 ``7996dd20``)
     - 2,668, 216.8 um2
     - 9,026.9
     - 1.0%
     - 14.48, 0.35
     - whole run: SIGNOFF PASS (28 checks); own clock slew check fails,
       84.5 ps at seven memory clock inputs
   * - ``1g2-recovered``
     - the layout of ``1g2-swap`` (final DEF SHA-256 ``8e45bf2c``), rebuilt
       at ``e2ab5b5``
     - 1,858, 151.1 um2
     - 8,948.8
     - 0.9%
     - 14.28, 0.35
     - whole run with ``--record``: SIGNOFF PASS (28 checks)

``1g2-ends`` moved each chain's first and last register beside its pins
after the stitch. Placement kept its slack (+10.4 ps against +10.7 ps), but
after the tree and routing the grade had 815 more hold buffers and 182 um2
more cell area, so it was not signed off. At 0 ps the layout tool's recovery
changed no cell either (flow reports of the same layout as ``1g2-margin5``,
not signed off). ``1g2-margin5-whole`` met every target but power, 15.425 mW
against 15.4 mW.

The layout tool's power recovery changed no cell at 0 ps either (flow
reports of the same layout as ``1g2-margin5``, not signed off).

Before and after
----------------

Release 1.1 is run ``1g2-whole`` on the layout of ``9ff62fc``, release 1.2
run ``1g2-recovered`` on the layout of ``6417023``, both at SS on the
workload at 833 ps. Power by group is from ``make power-groups GRADE=1g2``
(excerpt ``1g2-recovered-power.txt``), hold buffers by kind and the worst
paths from ``make worst-paths``, chain ends and clock slew from the own
checks (excerpt ``own-checks-1g2r.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Hold buffers: scan inputs, memory pins, crossings, others
     - 4,649, 425, 401, 503
     - 647, 418, 352, 441
   * - Hold buffers in all
     - 5,978 cells, 496.6 um2
     - 1,858 cells, 151.1 um2
   * - Padded scan inputs, launched behind another clock gate
     - 2,975, 2,829
     - 477, 312
   * - Cell area, routed cells
     - 9,369.0 um2, 65,394
     - 8,948.8 um2, 60,972
   * - Clock network: tree buffers, memory clock buffers, clock gates (mW)
     - 4.389, 0.548, 0.506 (5.442)
     - 3.892, 0.638, 0.499 (5.029)
   * - Flops (mW)
     - 5.216
     - 5.203
   * - Combinational logic, repair cells among it (mW)
     - 5.217, 2.969
     - 3.855, 2.318
   * - Hold buffers, port buffers (mW)
     - 0.208, 0.145
     - 0.068, 0.126
   * - Standard cells: internal, switching, leakage (mW)
     - 9.238, 5.646, 1.345
     - 8.424, 5.508, 0.350
   * - Standard cells in all; ``power_mw``
     - 16.229 mW; 123.115 mW
     - 14.281 mW; 121.169 mW
   * - SLVT share of the cells
     - 20.6% (13,497)
     - 0.9% (537)
   * - Wire length, vias
     - 645,955 um, 610,579
     - 635,590 um, 592,147
   * - Chains: lengths; ends from their pins
     - 11 x 887 and 856; 79 to 454 um
     - 11 x 887 and 856; 81 to 383 um
   * - Setup at SS, both modes; worst inside the block
     - +12.1 ps (``rst_n`` to ``req_ready``); +21.2 ps
     - +12.1 ps (``rst_n`` to ``req_ready``); +32.0 ps (``aclk`` to ``clk``)
   * - Hold at SS, TT, FF (10 ps; 30 ps between the clocks), both modes
     - +16.5, +9.3, +3.6 ps
     - +28.3, +14.2, +5.2 ps
   * - Worst crossing hold at FF; input hold at FF
     - +15.3 ps; +3.6 ps
     - +27.8 ps; +5.2 ps
   * - Worst ``scan_out`` and scan input setup at SS, functional mode
     - +77.2 ps, +113.8 ps
     - +94.4 ps, +129.6 ps
   * - Clock slew at every clock pin, SS
     - 77.4 ps
     - 69.7 ps
   * - Static drop at SS, VDD and VSS
     - 2.34%, 2.38%
     - 2.34%, 2.38%

The memories' 106.89 mW did not change: their models charge the clock pin in
every cycle, and their clocks were not gated. By group, 1.36 mW of the
standard cells' 1.95 mW saving came from combinational logic, 0.41 mW from
the clock network and 0.17 mW from hold buffers, port buffers and flops; by
kind, 1.00 mW of it was leakage. The grade's worst setup is still the port
path ``rst_n`` to ``req_ready``, whose cells are held out of every repair
and change.

Not covered
-----------

The chains are not stitched again after the tree, so the plan's re-stitch
rules were not exercised. The ``scan_out`` figure of release 1.1 comes from
one session of the worst-path kind ``scan_output`` on the layout of
``9ff62fc`` with the extraction of ``1g2-whole``. DRC reads sampled
windows, and the recovered layout had no draws beyond its whole runs' own.
The layout tool's power recovery is not used, because its outcome changed
whole with the margin and the tree.
