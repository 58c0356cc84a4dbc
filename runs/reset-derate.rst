reset-derate
============

Two faults changed the RTL and the constraints that every layout reads, so
A0, B0, the speed grade's base, revision 1 and the derivative were laid out
again from the new synthesis and signed off once more. The runs
``reset-a0``, ``reset-b0``, ``reset-1g2``, ``reset-m1`` and ``reset-rect``
(``signoff run signoff/LEVEL.toml --record --out build/signoff/RUN``) are
the whole runs of the layouts that the flow of commit ``2682aeb`` builds.

The faults before the change
----------------------------

``s_axi_bvalid`` and ``s_axi_rvalid`` cleared only from the registered copy
of ``s_axi_aresetn``, one ``aclk`` edge after the port was first sampled low.
The bench's copy from the specification checks both low from that first
edge, and its ``axi`` run holds a write response and read data when the reset
falls. On the RTL before the change (``make sim SIM_TEST=axi``):

.. code-block:: text

   ERROR cycle 28: s_axi_bvalid is high after s_axi_aresetn was sampled low and before a new write
   BENCH FAIL: axi with 2 errors

The response queue and the read data flag now also clear at an edge at which
the port is low. The ``axi`` run passes, and so does every other run, on
revision 0 and on the patched copy of revision 1.

The memories' 10% derate was a cell-delay derate alone, which leaves setup
and hold checks as the typical view gives them (50 ps). With ``-cell_check
1.10`` early and late on the four memory cells, release 1.4's B0 layout
(rebuilt from commit ``57e488c``, final DEF ``d54c9786``) fails hold at FF
on a memory pin (run ``old-b0-derate``, ``--only timing``,
``runs/excerpts/old-b0-derate.txt``):

.. code-block:: text

   fail hold/func/FF: -0.000435 ns (at least 0), u_walk_cluster.g_bank[3].u_bank.port_data[37]$_DFFE_PP_/QN to u_walk_cluster.g_bank[3].u_bank.g_macro[1].u_sram.u_macro/wd_in[37]; 3 of 23691 endpoints miss, by 0.000954 ns in all

Its report gives the memory's library hold time as 0.0550 ns, so the check
derate is in force.

Layouts
-------

The new synthesis moved every layout. The first whole run of A0 missed
output setup at SS on the port path from ``rst_n`` to ``req_ready`` by
16.4 ps (``build/signoff/resolver``, not recorded). The timing-driven global
placement had put two inverters between the AND gate and the ``req_ready``
buffer, whose nets the placement stage did not hold, and hold repair then put
a 25 ps buffer between them. The speed grade's first layout missed the same
path by 18.6 ps and a walker's path by 15.8 ps. Global placement now holds
``req_ready``'s net, and the placement stage holds every net between the two
port buffers (commits ``0966924`` and ``abd57ec``).

The grade's second layout passed timing but missed the 100 ps transition
limit at two clock gates' ``SE`` pins in the result FIFO (106.2 and
101.9 ps). Functional mode holds ``scan_en`` by case analysis, so only the
shift-mode repair sees that tree, and it repaired to the limit itself. It now
keeps a 10% margin under the grade's settings (``shift_slew_margin``).

The grade's third layout gave ``SIGNOFF PASS`` (28 checks), but the own clock
slew check found one pin over 80 ps:

.. code-block:: text

   FAIL func SS: 1 clock pins over 80 ps, the worst 85.2 ps at clkbuf_2_2__f__12566_/A

The result FIFO's gated trees each had one BUFx12f drive four or five tree
buffers up to 90 um away. A BUFx24 there would have given 74.6 ps on the same
extraction. A slew aim of 50 ps in place of 60 (fourth layout) gave another
such net 93.7 ps in the flow's own report, so that layout was not signed off.
With every tree net kept within 50 um between two of its cells
(``-distance_between_buffers 50``, fifth layout) the ``clk`` root took eleven
single-fanout repeaters, and the registers behind clock gates came out about
90 ps behind the ungated ones: setup at SS missed by 12.9 ps inside a walker
(8 ends, run stopped after timing, ``runs/excerpts/reset-1g2-distance50.txt``).
Those two settings were taken back, so the grade's layout is the third one
(``e8b6bb0e``), and its clock slew stays a listed miss after three attempts.

The derivative's layouts before ``db91d43b`` gave ``SIGNOFF PASS`` too (the
first, with only the placement stage's hold on the port path, kept +6.2 ps
from ``rst_n`` to ``req_ready``); each later fix of a shared stage built it
again, and only the last is recorded. The own checks of every layout
(``runs/excerpts/own-checks-reset.txt``), the views' comparison
(``runs/excerpts/compare-views-reset.txt``) and the tap paths
(``runs/excerpts/tap-paths-reset.txt``) ran on the final layouts with the
extractions of their whole runs.

Revision 1 on the new base
--------------------------

The change script found the new base wired differently in three places:

* Timing repair shares one buffer between ``s_axi_awaddr[0]``'s write
  decode and the path into ``address_held[0]``, so the decode's pin sits
  behind that buffer. The loads to move are now searched through buffers on
  the kept register's path.
* The nets that lose pins run on M5 and M6, which the revision keeps. Such a
  net keeps its wiring but for the M1 to M4 part of the branch that led to
  the moved pins, which is cut back piece by piece from each moved pin while
  the other pins stay joined. Where the branch came down from V4, that part
  stays as a stub with the M4 piece that lands on it.
* The data of ``s_axi_rdata[8]`` arrives from an AO221 on M5, so the read
  term is ORed in at the gate's lone input (C), whose net lies on M1 and M2.

A gained net's branch is now routed from a pin placed on its own wire where
it passes nearest the new pins. Routed from the driver, the branch took a
second via into a register's ``QN`` beside the old wire's via and broke the
M2 end-of-line rule (3 markers in the spliced layout).

Results
-------

The layouts that the flow of ``2682aeb`` builds, against release 1.4's (sign-off
figures of the whole runs; memory and crossing holds from ``make
worst-paths``; clock slew, hold buffers and SLVT from the own checks):

.. list-table::
   :header-rows: 1

   * - Layout (final DEF)
     - Setup at SS (ps)
     - Hold at SS, TT, FF (ps)
     - Memory input hold, FF (ps)
     - Clock slew (ps)
     - Hold buffers
     - Cells routed
   * - A0 (``89b205ba``)
     - +12.9 (+20.5)
     - +23.2, +17.5, +5.9 (+18.7, +10.7, +4.8)
     - +5.9 (+5.5)
     - 64.1 (63.2)
     - 3,855 (2,985)
     - 56,050 (54,500)
   * - B0 (``8e8169fd``)
     - +12.9 (+20.5)
     - +19.1, +12.5, +2.8 (+11.9, +6.7, +0.7)
     - +5.8 (+4.6)
     - 64.1 (63.2)
     - 3,856 (2,988)
     - 56,098 (54,543)
   * - Speed grade base (``e8b6bb0e``)
     - +11.3 (+12.1)
     - +37.0, +22.6, +10.2 (+33.2, +16.0, +9.1)
     - +10.2 (+9.1)
     - 85.2, **over 80** (73.4)
     - 2,332 (2,697)
     - 63,464 (64,389)
   * - Revision 1 (``d6cee061``)
     - +11.3 (+3.2, the changed read path; now +153.2)
     - +37.0, +22.6, +10.2 (+31.3, +16.9, +9.1)
     - +10.2 (+9.1)
     - 85.2, **over 80** (73.4)
     - 2,332 (2,697)
     - 63,464 (64,389)
   * - Derivative (``db91d43b``)
     - +22.2 (+22.2)
     - +32.9, +20.0, +5.6 (+31.2, +12.9, +6.2)
     - +5.6 (+9.3)
     - 67.2 (61.1)
     - 2,814 (1,963)
     - 62,372 (61,904)

Every whole run gave ``SIGNOFF PASS``: ``reset-a0`` (28 checks), ``reset-b0``
(29), ``reset-1g2`` (28), ``reset-m1`` (29) and ``reset-rect`` (28). The own
checks pass on A0, B0 and the derivative. On the speed grade's base and
revision 1 the chain check fails on the listed chain ends (97.5 to 405.3 um)
and the clock slew check on the one pin above. The memory inputs' hold,
now against 55 ps, took hold buffers: A0 and B0 have about 870 more than in
release 1.4 (3.62% of the cell area against 2.78%), and the B0 change added 48 cells
(0.09%), moved 3, resized 40 and swapped 56 in flavour. Revision 1 uses 10
spare gates and changes 24 nets (10 gained, 4 lost, 10 new), one of them
cut back; the GDS differs from the base's on M2, M3, M4, V1, V2 and V3 only
(``make gds-layers``). A clean clone, built from an empty build folder at ``0c5d77d`` and brought
to ``2682aeb``, rebuilt all five final DEFs and netlists byte for byte (the GDS
files were not compared).

Not run or not met
------------------

* The speed grade's clock slew (85.2 ps at one pin, three attempts) and
  chain ends (97.5 to 405.3 um) stay listed in ``signoff/pending``. The BUFx24
  swap on the routed database that would meet the clock slew was not made.
* DRC: each new layout has its whole run's draw alone, but revision 1, which
  has the draw of seed 4 as well (``--only drc --seed 4 -j 7 --out
  build/signoff/drc-m1-seed4``: PASS, 1,219 s,
  ``runs/excerpts/drc-m1-seed4-reset.txt``).
  The changed wires cross 7 windows (``scripts/eco_wires.py --windows 1598``:
  5,0 6,0 31,22 31,23 32,21 32,22 32,23); the whole run read 4 of them, and
  with seed 4 the draws read 6, all passing (``scripts/drc_windows.py
  --needed``, 412 distinct windows of 1,598 in all). Window 31,23 was never
  read: runs of seeds 2, 3 and 5 to 9 were started, their cut windows placed
  by the extent of their shapes, and stopped (seed 2 twice, to give seed 4
  the cores); none held it, and the stopped runs are not counted.
* ``make own-checks-fail`` was not run in full; the tap check's bad case
  (``make tap-paths-fails``) was not run again.
* The views were compared for all five layouts (``make compare-views``),
  with no further release runs (``--release``), so these layouts are not a
  release.
* The first whole run of the speed grade's first layout and of its second
  were stopped or written over before their reports were kept; their
  failing lines are quoted above from the logs as they were read.
