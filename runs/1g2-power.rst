1g2-power
=========

The speed grade signs off at 123.1 mW on the workload at 833 ps and SS
(run ``1g2-whole``, folder ``build/signoff/g3-whole``, the layout of commit
``9ff62fc`` as released in 1.1 at ``c2e174c``, final DEF SHA-256
``78b9757d``). This record divides that figure and the cell area among the
groups of cells and the kinds of power, to show which part a recovery of the
layout can reach and how far it has to go.

Method
------

``scripts/power_groups.py`` reads the table that sign-off's power session
writes for every leaf instance (``power/instances.tsv``, internal, switching
and leakage power at SS with the workload's activity), the run's
``report.json``, the final DEF, the kit's cell LEFs and the ``[power]``
figures of the limits. ``make power-groups GRADE=1g2`` runs it on the grade's
last whole run and final DEF. For this record it ran on ``1g2-whole`` with
the final DEF that release 1.1's commit builds (SHA-256 ``78b9757d``)::

   make power-groups GRADE=1g2 POWER_RUN=build/signoff/g3-whole POWER_DEF=RELEASED/final/resolver.def

``RELEASED`` stands for the grade's build folder (``build/resolver_1g2``) of
a checkout of ``c2e174c``.

It ran in 7 s and ended with ``power groups: PASS``. Every table below is
one block of that output, with the figures rounded.

Names are taken as the flow gives them, but the netlist decides where it
can. The clock network is traced from the run's clock sources (``clk`` and
``aclk``) through every cell but flops and memories, and the trace must reach
exactly the nets that the DEF marks ``USE CLOCK`` (1,732 on this layout). A
port buffer must take an input port or drive an output port.

.. list-table:: Groups
   :header-rows: 1

   * - Group
     - Cells
   * - Clock network
     - cells on the trace from the clock ports. Clock gates are the ``ICG``
       masters, memory clock buffers are named ``memory_clock``, and the
       tree buffers (``clkbuf``) are the rest
   * - Flops
     - ``SDF`` and ``DFF`` masters (all 10,613 are ``SDFH``)
   * - Hold buffers
     - names that start with ``hold_prefix`` of ``flow/settings.tcl``
       (``hold_``)
   * - Port buffers
     - ``input``, ``output`` and ``port_restore`` buffers on a port net
   * - Memories
     - ``fakeram`` and ``fakeregfile`` masters, with the limits'
       ``macro_mw`` added to each instance as sign-off adds it
   * - Physical cells
     - cells without a signal pin (fill, decap, tap), which carry no power
   * - Combinational logic
     - every other cell, ties included. Repair buffers and inverters
       (``rebuffer``, ``load_slew``) and remapped gates (``remap``) are
       shown apart

The script fails when an instance is left in no group, when the DEF and the
power table list different instances or masters, when the groups miss
``power_mw`` or any of the three kinds of power by more than 0.01 mW, when
their cell area misses ``cell_area_um2`` by more than 0.1 um2 or their cell
count differs from ``placed_cells``, when the DEF is not the one that the
run signed off (its SHA-256 is looked up among the run's inputs), and on a
missing file or a line it cannot read. Sign-off's cell area counts every
cell placed in the rows that has a signal pin. Fill, decap and tap cells
and the memories are left out, and tie cells are counted. The groups give
9,369.04 um2 in 65,394 cells, exactly the run's figures.

A copy of the run folder whose ``instances.tsv`` lacks the row of
``hold_437`` was turned down (exit 1)::

   $ python3 scripts/power_groups.py --run build/power-helper/bad-row \
       --def RELEASED/final/resolver.def --limits signoff/resolver_1g2.limits.toml --settings flow/settings.tcl
   FAIL hold_437: in the DEF and not in instances.tsv
   power groups: FAIL, 1 problem

So were copies with 20 uW added to that row (``the groups give 123.1353
mW, power_mw is 123.1153 mW``), with a number in it made unreadable, and
without ``instances.tsv``, and the run paired with A0's DEF.

Power and area by group
-----------------------

Rows in italics are parts of the group above them.

.. list-table:: ``1g2-whole``, power in mW at SS, first block of ``make power-groups GRADE=1g2``
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock network
     - 1,730
     - 376.05
     - 2.384
     - 3.019
     - 0.040
     - 5.442
   * - *Tree buffers*
     - 930
     - 166.10
     - 1.788
     - 2.565
     - 0.035
     - 4.389
   * - *Memory clock buffers*
     - 35
     - 9.19
     - 0.200
     - 0.346
     - 0.001
     - 0.548
   * - *Clock gates*
     - 765
     - 200.77
     - 0.395
     - 0.107
     - 0.003
     - 0.506
   * - Flops
     - 10,613
     - 3,876.73
     - 4.979
     - 0.199
     - 0.038
     - 5.216
   * - Combinational logic
     - 46,608
     - 4,580.51
     - 1.687
     - 2.292
     - 1.237
     - 5.217
   * - *Repair buffers and inverters*
     - 19,561
     - 1,673.24
     - 0.739
     - 1.579
     - 0.651
     - 2.969
   * - *Remapped gates*
     - 605
     - 56.32
     - 0.014
     - 0.017
     - 0.007
     - 0.038
   * - Hold buffers
     - 5,978
     - 496.59
     - 0.138
     - 0.060
     - 0.010
     - 0.208
   * - Port buffers
     - 465
     - 39.15
     - 0.048
     - 0.076
     - 0.021
     - 0.145
   * - Memories
     - 22
     - not counted
     - 77.562
     - 0.208
     - 2.836
     - 106.886
   * - *Liberty models*
     - 22
     - not counted
     - 77.562
     - 0.208
     - 2.836
     - 80.606
   * - *Added by the limits*
     -
     -
     -
     -
     -
     - 26.280
   * - Physical cells
     - 232,403
     - not counted
     - 0
     - 0
     - 0
     - 0
   * - All groups
     - 297,819
     - 9,369.04
     - 86.800
     - 5.854
     - 4.181
     - 123.115

The clock network, flops and the rest of the standard cells come out as
sign-off's own split (clock 5.442, sequential 5.216 and combinational 5.570
mW). Three buffers named by port buffering (``input22804``, ``input22808``,
``input22839``) sit behind repair cells and are counted as logic. On the
port nets themselves there are also 35 ``rebuffer``, four hold, one
``load_slew`` and two synthesis buffers, each counted in its own group.

The standard cells take 16.229 mW, which is ``power_mw`` less the memories'
106.886 mW, or 13.2% of the total. The memories' Liberty models give their
clock pins 1.345 pJ on each edge with no condition on an access, so each
clock pin costs 3.23 mW at 833 ps whether the memory is used or not. The
added figures are fixed by the limits. The project can change the standard
cells' share only.

.. list-table:: Memories, mW for each instance, fifth block
   :header-rows: 1

   * - Master
     - Count
     - Liberty, internal
     - Liberty, total
     - Added
     - Total
   * - ``fakeram7_2048x39``
     - 8
     - 3.232
     - 3.361
     - 1.64
     - 5.001
   * - ``fakeram7_256x256``
     - 4
     - 3.233
     - 3.400
     - 1.64
     - 5.040
   * - ``fakeram_256x64``
     - 8
     - 3.232
     - 3.363
     - 0.66
     - 4.023
   * - ``fakeregfile_32x46`` (``rclk``, ``wclk``)
     - 2
     - 6.459
     - 6.607
     - 0.66
     - 7.267

Leakage by flavour
------------------

The standard cells leak 1.345 mW, 8.3% of their power. SLVT cells are a
fifth of the cells and give 86.5% of it. The clock buffers are LVT, and the
clock gates, flops and hold buffers are RVT.

.. list-table:: Standard cells by threshold flavour, second block
   :header-rows: 1

   * - Flavour
     - Cells
     - Share of cells
     - Area (um2)
     - Leakage (mW)
     - Share of leakage
     - Total (mW)
   * - RVT
     - 46,576
     - 71.2%
     - 7,308.56
     - 0.100
     - 7.4%
     - 8.142
   * - LVT
     - 5,321
     - 8.1%
     - 597.08
     - 0.082
     - 6.1%
     - 5.399
   * - SLVT
     - 13,497
     - 20.64%
     - 1,463.39
     - 1.163
     - 86.5%
     - 2.689

Biggest contributors
--------------------

Cell kinds are masters without size and flavour. Of the buffers' 7.336 mW,
4.937 mW are in the clock network, 2.046 mW in repair and 0.208 mW in hold
buffers, and the rest in port buffers.

.. list-table:: The ten standard-cell kinds with the most power, third block
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Leakage (mW)
     - Total (mW)
     - Share of standard-cell power
   * - ``BUF``
     - 16,949
     - 1,744.44
     - 0.523
     - 7.336
     - 45.2%
   * - ``SDFH``
     - 10,613
     - 3,876.73
     - 0.038
     - 5.216
     - 32.1%
   * - ``INV``
     - 16,498
     - 987.97
     - 0.280
     - 1.364
     - 8.4%
   * - ``ICG``
     - 765
     - 200.77
     - 0.003
     - 0.506
     - 3.1%
   * - ``AO32``
     - 3,958
     - 463.66
     - 0.061
     - 0.240
     - 1.5%
   * - ``OA211``
     - 1,421
     - 165.75
     - 0.049
     - 0.166
     - 1.0%
   * - ``OA332``
     - 1,645
     - 264.39
     - 0.020
     - 0.143
     - 0.9%
   * - ``AO221``
     - 1,446
     - 212.21
     - 0.032
     - 0.136
     - 0.8%
   * - ``OR2``
     - 1,017
     - 96.05
     - 0.044
     - 0.133
     - 0.8%
   * - ``AND2``
     - 1,002
     - 95.59
     - 0.039
     - 0.104
     - 0.6%

The repair cells are the candidates. They are 19,561 cells, 17.9% of the
cell area and 18.3% of the standard-cell power, and 5,192 of them are SLVT,
which leak 0.602 mW (45% of the standard cells' leakage).

.. list-table:: Repair cells, power in mW, fourth block
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Internal
     - Switching
     - Leakage
     - Total
   * - ``rebuffer`` buffers
     - 7,759
     - 839.09
     - 0.492
     - 0.846
     - 0.399
     - 1.737
   * - ``rebuffer`` inverters (9 ``CKINVDC``)
     - 10,025
     - 640.30
     - 0.155
     - 0.573
     - 0.195
     - 0.923
   * - ``load_slew`` buffers
     - 1,777
     - 193.86
     - 0.092
     - 0.160
     - 0.056
     - 0.308
   * - All
     - 19,561
     - 1,673.24
     - 0.739
     - 1.579
     - 0.651
     - 2.969

Recovery targets
----------------

.. list-table:: ``1g2-whole`` against the targets, last block
   :header-rows: 1

   * - Figure
     - ``1g2-whole``
     - Target
     - To remove
   * - Standard-cell power
     - 16.229 mW
     - at most 15.4 mW (5% under)
     - 0.83 mW
   * - Hold buffers
     - 5,978 cells, 496.59 um2
     - at most 2,989 cells and 248 um2
     - 2,989 cells, 249 um2
   * - Cell area
     - 9,369.04 um2
     - at most 9,100 um2
     - 269 um2
   * - SLVT share of the standard cells
     - 20.64%
     - at most 20.6%
     - see below

Halving the hold buffers meets the area target almost alone but saves only
about 0.1 mW, so most of the 0.83 mW has to come from the repair cells and
the clock network. The SLVT share is counted in cells, and the released
layout is at 20.64%, over 20.6% at two decimals. Because every hold buffer
is RVT, removing 2,989 of them with nothing else changed would raise the
share to 21.63%. The layout would then need at most 12,855 SLVT cells, 642
fewer than today.

For comparison, A0's sign-off run (``make power-groups``, folder
``build/signoff/resolver``, DEF ``5b0f2682``, 909 ps) gives 13.179 mW for
its standard cells, with 0.512 mW of leakage, 2,985 hold buffers and 7.77%
SLVT cells.

Not covered
-----------

The power is sign-off's own, at SS only, with the activity of a simulation
without cell delays, so glitch power is left out (the run's note). No
timer was run again for this record. The added memory figures have no kind
of power and appear in the totals only. The recovery that followed, with
the same tables for the recovered layout, is in ``1g2-recovery.rst``.
