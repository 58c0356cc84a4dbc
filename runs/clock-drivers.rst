clock-drivers
=============

The speed grade's layout of ``2682aeb`` failed the own clock slew check at
one pin in both modes, although its whole run ``reset-1g2`` passed:

.. code-block:: text

   func SS: 12453 clock pins, worst 85.2 ps at clkbuf_2_2__f__12566_/A, 1 over 80 ps

The pin is on one of the result FIFO's gated trees, where ``clkbuf_0__12566_``
(BUFx12f) drove four tree buffers up to 90 um away. The tree builder aims at
60 ps on the placement estimate, which prices clock wires as M5, and that
estimate read the pin at 69.1 ps. The global routes read it at 102.5 ps and
the sign-off extraction at 85.4 ps. Over the 359 tree pins that read above
60 ps on the global routes, the extracted slew was 0.75 to 1.02 times the
global-route figure, and no pin at 85 ps or below there came out above
74.4 ps extracted. The route stage can therefore judge the tree on the
global routes, before repair.

Fix
---

The route stage now sizes up, after global routing and before repair, the
driver of every tree net that reaches a pin above ``clock_driver_slew`` at
the slow corner on the global routes. Each round takes one step along the
clock buffer list and estimates again, until no net is over or its driver
is the largest. The release settings keep it at 0, and the speed grade sets
85 ps (commit ``d3eeb02``). The grade's route log:

.. code-block:: text

   clkbuf_0__12566_ from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L at 104.2 ps
   clkbuf_0__12568_ from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L at 89.0 ps
   clkbuf_0__12570_ from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L at 86.7 ps
   clkbuf_2_0__f__12564_ from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L at 85.8 ps
   clkbuf_2_1__f__12567_ from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L at 90.8 ps
   clkbuf_0__12566_ from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L at 94.3 ps
   clock net clknet_0__12566_ reaches 90.0 ps behind BUFx24_ASAP7_75t_L, which is not sized up
   clock buffers sized up: 6

The net behind the BUFx24 stays above 85 ps on the global routes, and its
worst pin reads 72.8 ps at SS on the sign-off extraction of ``drivers-1g2``.
The worst tree pin at SS is now ``clkbuf_leaf_5__12563_/A`` at 73.0 ps, whose
driver (BUFx12f) was not sized up. Setup and hold repair then ran on
the changed tree as before.

Results
-------

The whole runs ``drivers-1g2`` and ``drivers-m1`` (``signoff run
signoff/LEVEL.toml -j 10 --record --out build/signoff/RUN``) gave ``SIGNOFF
PASS`` with 28 and 29 checks. The own checks ran on their extractions, the
worst paths and the views' comparison on the same runs. The layouts of
``d3eeb02`` against those of ``2682aeb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ``cd9f853f`` (``e8b6bb0e``)
     - Revision 1 ``4ea2ed14`` (``d6cee061``)
   * - Clock slew, worst pin at SS, TT, FF (ps)
     - 73.0, 66.9, 64.7 (85.2, 74.1, 69.4)
     - as the base (as the base)
   * - Setup at SS (ps)
     - +11.3, ``rst_n`` to ``req_ready`` (+11.3)
     - +11.3; the changed read path +159.6 (+153.2)
   * - Tightest setup inside the block, SS (ps)
     - +19.9, inside a walker (+19.1); walker to bank +25.5 (+28.5)
     - as the base
   * - Hold at SS, TT, FF (ps)
     - +37.0, +22.4, +10.2 (+37.0, +22.6, +10.2)
     - as the base
   * - Memory input hold at FF, crossing hold at FF (ps)
     - +10.2, +34.6 (+10.2, +34.3)
     - as the base
   * - Hold buffers
     - 2,350 cells, 188.6 um2 (2,332, 187.2 um2)
     - as the base
   * - Cell area without and with the spares (um2)
     - 8,895.9 and 9,027.7 (8,899.0 and 9,030.9)
     - as the base
   * - Standard-cell power at SS (mW)
     - 14.535, leakage 0.354 (14.52, 0.348)
     - as the base
   * - SLVT share
     - 1.13% (1.12%)
     - as the base
   * - Cells routed
     - 63,405 (63,464)
     - as the base
   * - Spare gates used, nets changed
     -
     - 10 and 24 (10 and 24)

Data transition stays within 100 ps (worst ``clockgate$_446/SE``, 84.4 ps at
SS), IR drop reads 2.34% on VDD and 2.38% on VSS, and the workload's power
121.4 mW, as before. The spare cells keep every register within 27 um of a
group (1.46% of the cell area, 137 groups). Revision 1's change script
applied to the new base unchanged: ``frozen`` and the goals pass, the GDS
differs from the base's on M2, M3, M4, V1, V2 and V3 only (``make
gds-layers``), and its tap check finds the same 864 paths from 12
``s_axi_araddr`` inputs to 3 read data registers.

The release settings leave ``clock_driver_slew`` at 0, so A0, B0 and the
derivative were rebuilt from an unchanged synthesis with the new scripts and
came out byte for byte as before (final DEFs ``89b205ba``, ``8e8169fd`` and
``db91d43b``). Their whole runs ``reset-a0``, ``reset-b0`` and
``reset-rect`` stand.

Not run or not met
------------------

* The chain ends still lie 97.5 to 405.3 um from their scan pins, so the own
  chain check fails on that limit on the base and on revision 1, as listed
  in ``signoff/pending``.
* DRC: revision 1's changed wires cross the same 7 windows as before
  (``scripts/eco_wires.py --windows 1598``: 5,0 6,0 31,22 31,23 32,21 32,22
  32,23). The whole run's draw read 4 of them, and the draw of seed 4 on the
  new revision (``--only drc --seed 4 -j 7 --out build/signoff/drc-m1d-seed4``:
  PASS, 1,257 s, ``runs/excerpts/drc-m1d-seed4.txt``) read 31,22 and 32,21
  as well. Window 31,23 is still not read, as listed in ``signoff/pending``.
  The base's new layout has its whole run's draw alone.
* Views: ``make compare-views`` ran on the base and revision 1 of
  ``d3eeb02`` (integration notes, section Comparison of the views).
* A clean clone of ``d3eeb02`` with an empty build folder rebuilt the base's
  and revision 1's final DEFs and netlists byte for byte (``make final
  GRADE=1g2``, then ``make eco-m1 GRADE=1g2``); the GDS files were not
  compared. The own clock slew check, run on the layout of ``2682aeb`` with
  the extraction of ``reset-1g2``, fails as before (85.2 ps at
  ``clkbuf_2_2__f__12566_/A``), and passes on the new base and revision 1.
