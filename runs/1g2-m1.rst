1g2-m1
======

Revision 1 of the register map is made in metal only on the speed grade's
base layout with spare cells (``runs/1g2-spares.rst``). In it a write to
``STATUS`` or ``INFO`` returns SLVERR and changes nothing, and ``INFO`` bits
[11:8] read 1. ``make eco-m1`` at commit ``cf73e3d`` changes the base's
routed database (final DEF SHA-256 ``f74b8753``, flow of ``183f681``) into
the revision (final DEF SHA-256 ``82115e40``, netlist ``5b7a1409``). The
whole run ``1g2-m1`` (``signoff run signoff/resolver_1g2_m1.toml --record
--out build/signoff/1g2-m1``, 15 min 50 s) gave ``SIGNOFF PASS`` with 29
checks, ``frozen`` and the four goals of 0 among them::

   PASS  frozen       12 of 12 items passed, 229 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS resolver_1g2_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Registers whose next state differs
----------------------------------

``scripts/eco_cones.py`` simulates both netlists on 65,536 random vectors,
register against register, with ``scan_en`` held at 0. The base's final
netlist and the revision's synthesis differ in five registers, the ones the
change is written for; the revision's final netlist differs from its
synthesis in none. The equivalence proofs are sign-off's ``equiv`` and
``rtl``, which pass.

.. list-table::
   :header-rows: 1

   * - Register
     - Vectors that differ
     - Cone in the base (cells)
     - Cone in the revision's synthesis
   * - ``u_update.u_axi_slave.b_error[0]`` to ``[3]``
     - 7, 4, 5, 3
     - 126, 127, 129, 125
     - 56, 56, 58, 61
   * - ``u_update.u_axi_slave.s_axi_rdata[8]``
     - 4
     - 181
     - 28

Spare gates used
----------------

Twelve of the 1,380 spare gates; the other 1,368 stay tied.

.. list-table::
   :header-rows: 1

   * - Function
     - Gate
     - Spare, place (um)
   * - Held address bit 0 for the write decode: ``!(held0 | held5 | held4 held2 !held3)`` from the flops' QN
     - NOR2x1, NAND2x1, AOI21x1
     - ``spare_0_4``, ``_3``, ``_7`` at (28.1 to 29.5, 3.2 to 3.8)
   * - Port address bit 0 for the write decode: ``a0 | a5 | a4 a2 !a3`` from the port buffers
     - AND2x2, INVx1, OR2x2, INVx1, OAI21x1
     - ``spare_0_5``, ``_0``, ``_6``, ``_1``, ``_8`` at (27.5 to 29.8, 3.0 to 3.5)
   * - Read data bit 8: ``!(!info_read & !old)``, the complement of the read multiplexer's select of ``INFO`` through two repeaters
     - INVx1, BUFx2, BUFx2, NAND2x1
     - ``spare_94_0``, ``spare_54_2``, ``spare_78_2``, ``spare_94_3`` at (332.8, 228.4), (269.7, 164.2), (292.5, 197.1), (333.4, 228.4)

A write to ``STATUS`` or ``INFO`` is made a write to an unaligned address:
among the mapped addresses only those two have bit 5 set, or bits 4 and 2
without bit 3, so setting bit 0 of the address that the write decode reads
makes it unmapped (SLVERR, no effect) and changes no other address. The
address register keeps the port's value, since its own next state must stay
the revision's.

Nets changed
------------

28 nets: 12 new (the gates' outputs and the repeaters'), 9 that only gained
pins, 7 that lost pins.

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
   * - Gained a branch, wires kept
     - ``_10102_`` to ``_10105_`` (address register outputs 2 to 5),
       ``net22819`` to ``net22822`` (port buffer outputs of
       ``s_axi_awaddr[2]`` to ``[5]``), ``net10128`` (the read
       multiplexer's ``INFO`` select, complement; its wires reach M5)
   * - Lost pins, routed again on M1 to M4
     - ``_10100_`` (address register 0's output, its decode load moved),
       ``net22815`` (port buffer output of ``s_axi_awaddr[0]``, its decode
       load moved), ``_33508_`` (the read multiplexer's OR input),
       ``spare_0_low``, ``spare_54_low``, ``spare_78_low``,
       ``spare_94_low`` (tie nets of the groups used)

Each changed net was routed on M2 to M4 in a scratch copy in which every
other net is special, with its wires as special wires. A net that only
gained pins keeps its wires, which are its own special wires there, and is
routed from its driver to the new pins; a first try from the nearest load
took a second way into a small input pin beside another net's wire and left
3 end-of-line spacing violations. The scratch copy's router ends with 38
markers, all between a gained net's kept wires and its old pins, which are
left off the net there (19 shorts, 2 end-of-line, 17 minimum area of the
branch stubs alone); the spliced layout read back has none
(``drt::check_drc``, 0 violations; ``check_antennas``, 0).

Wire added and removed per layer (``scripts/eco_wires.py``, base against
revision); only the 28 changed nets differ:

.. list-table::
   :header-rows: 1

   * - Layer
     - Added
     - Removed
   * - M2
     - 7.3 um
     - 18.2 um
   * - M3
     - 115.1 um
     - 7.3 um
   * - M4
     - 174.7 um
     - 4.5 um
   * - V1, V2, V3
     - 77, 79, 143 vias
     - 55, 36, 4 vias

Layers that differ
------------------

``make gds-layers`` compares the base's GDS and the revision's layer by
layer (region XOR in deep mode) and the top cell's instances:

.. list-table::
   :header-rows: 1

   * - Layer (GDS)
     - Shapes, base
     - Shapes, revision
     - Differs
     - XOR area (um2)
   * - M1 (19/0)
     - 2,253,659
     - 2,253,681
     - no
     - 0
   * - V1 (21/0)
     - 6,654,782
     - 6,654,804
     - yes
     - 0.0376
   * - M2 (20/0)
     - 828,167
     - 828,251
     - yes
     - 0.4605
   * - V2 (25/0)
     - 368,238
     - 368,281
     - yes
     - 0.0366
   * - M3 (30/0)
     - 656,145
     - 656,419
     - yes
     - 2.1794
   * - V3 (35/0)
     - 175,334
     - 175,473
     - yes
     - 0.0635
   * - M4 (40/0)
     - 314,113
     - 314,324
     - yes
     - 4.3206
   * - V4 to M7, the pin and label layers, every base layer
     - as the revision
     - as the base
     - no
     - 0

The 296,634 named instances of the top cell are the same in both, at the same
places (85 s for the layers, 12 s for the instances)::

   gds layer comparison: PASS

The mask set that the revision needs is therefore M2, M3, M4, V1, V2 and
V3; M1 changes no shape (its pin shapes are shared), and every base layer
and every layer from V4 up is the base's.

Timing of the changed paths
---------------------------

Read from the sign-off's sessions of run ``1g2-m1`` with a report through
each patch gate's output:

.. list-table::
   :header-rows: 1

   * - Through
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Held address bit 0 (``spare_0_7``), to ``g_data[0]``'s clock gate and ``b_error[3]``
     - +787.2 ps
     - +252.0 ps
     - +1,190.6 ps
     - +119.6 ps
   * - Port address bit 0 (``spare_0_8``), from ``s_axi_awaddr``
     - +16.8 ps
     - +129.2 ps
     - +384.7 ps
     - +57.2 ps
   * - Read data bit 8 (``spare_94_3``), from ``s_axi_araddr``
     - +3.2 ps
     - +195.3 ps
     - +373.2 ps
     - +95.1 ps

The worst setup of the revision is the changed read path, +3.2 ps; ``rst_n``
to ``req_ready`` keeps +12.1 ps. Hold at SS, TT and FF is +31.3, +16.9 and
+9.1 ps, and every other figure is the base's (cell area 9,211.3 um2, power
121.09 mW, IR drop 2.34% and 2.38%, 2,697 hold buffers, SLVT 0.36%).

The attempts before
-------------------

The plan took every tap from register or port buffer outputs. Decoded again
from the ``s_axi_araddr`` buffers in the west leg, the ``INFO`` term had to
cross 460 um of M2 to M4 to the read multiplexer in the north part:

.. list-table::
   :header-rows: 1

   * - Try
     - Read term
     - Result
   * - 1 (whole run, stopped when the layout was changed under it)
     - 22 gates, three repeaters about 130 um apart
     - transition failed on 16 pins at SS, up to 190 ps at the multiplexer's input; setup passed
   * - 2
     - repeaters every 50 um, the decode's gates spread over five groups
     - setup at SS -68.5 ps, ``s_axi_araddr[9]`` to ``s_axi_rdata[8]``
   * - 3
     - the decode in two groups, repeaters every 70 um
     - setup at SS -35.8 ps, transition 170 ps on one hop
   * - 4 (released)
     - the multiplexer's own select of ``INFO``, found by ``scripts/eco_terms.py``, two repeaters
     - setup +3.2 ps, transition met

This read tap is an internal net of the base. On the revision's sign-off
timing at SS (run ``1g2-m1``), ``make tap-paths`` finds 216 paths through it,
all from 12 ``s_axi_araddr`` inputs to 3 read data registers, none from a
register and none to an output port; the worst is ``s_axi_araddr[0]`` to
``s_axi_rdata[8]`` at +3.2 ps. Sign-off therefore times every path of the tap
again, which the specification's rule for taps allows. The check fails its
bad case, the port net of ``rst_n`` (``make tap-paths-fails``: a port net,
and a path from port to port, ``rst_n`` to ``req_ready`` at +12.1 ps).

DRC windows
-----------

The added and removed shapes cross 24 of the die's 1,598 DRC windows (47 x
34 of about 10 um, ``scripts/eco_wires.py --windows 1598``):
1,0 2,0 3,0 23,13 23,14 24,14 25,14 26,14 27,14 27,15 27,16 27,17 28,17
29,17 29,18 29,19 29,20 30,20 31,20 32,20 33,20 33,21 33,22 33,23.

The whole run's draw (320 windows, 300 placed by their markers,
``scripts/drc_windows.py --needed``) read 19 of them, all passing. A further
draw (seed 2) was stopped so that the release runs had the machine, so the
windows 1,0 30,20 32,20 33,20 and 33,21 were never read on the revision
(``runs/drc-draws.rst``, section Release 1.3).
