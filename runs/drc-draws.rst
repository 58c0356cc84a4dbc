drc-draws
=========

Each run of the sign-off command's DRC check reads 320 of the die's 1,598
windows of about 10 um, drawn by a seed. Four further draws (``signoff run
CONFIG --only drc --seed N``, seeds 2 to 5, each with its own ``--out
build/signoff/drc-LAYOUT-seedN``) were read on each
released layout: A0 and B0 of ``96f54a4`` (final DEF SHA-256 ``5b0f2682``
and ``d54c9786``, as release 1.0 and release 1.1 hand them over) and the
speed grade's of ``9ff62fc`` (``78b9757d``). The first draw of each layout is
the one of its whole run (``closure-a0``, ``closure-b0``, ``1g2-whole``).

``scripts/drc_windows.py`` places each window that a draw read by the median
of the markers in its report (stock markers lie in almost every window) on
the die's grid of 47 x 34 windows, and counts the distinct places over the
draws. A window with no marker cannot be placed and is left out of the
count, and two windows may fall on one place, so the count is a lower bound
of the windows read. The script fails on a folder with no window reports
(seen on an empty folder) and on a window count that is no such grid.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draw
     - Verdict
     - Windows read
     - Placed, distinct
     - Time
   * - A0
     - whole run ``closure-a0``
     - PASS, no marker beyond a stock block's
     - 320
     - 295
     - in the whole run
   * - A0
     - seeds 2, 3, 4, 5
     - PASS in each, no marker beyond a stock block's
     - 320 each
     - 289, 288, 292, 291
     - 2,300, 2,093, 2,776, 2,757 s, three cores each
   * - B0
     - whole run ``closure-b0``
     - PASS, no marker beyond a stock block's
     - 320
     - 295
     - in the whole run
   * - B0
     - seeds 2, 3, 4, 5
     - PASS in each, no marker beyond a stock block's
     - 320 each
     - 289, 288, 291, 291
     - 2,317, 2,086, 2,746, 2,712 s, three cores each
   * - Speed grade
     - whole run ``1g2-whole``
     - PASS, no marker beyond a stock block's
     - 320
     - 300
     - in the whole run
   * - Speed grade
     - seeds 2, 3, 4, 5
     - PASS in each, no marker beyond a stock block's
     - 320 each
     - 294, 289, 297, 291
     - 4,194, 3,087, 3,086, 3,077 s (seed 2 at two cores, the others at three)

Over its five draws, A0 had at least 635 distinct windows read of 1,598
(39.7%), B0 at least 634 (39.7%) and the speed grade at least 622 (38.9%). Up to 32 windows of a draw had no
marker and are not in these counts. The draws repeat windows far more often
than independent uniform draws would (two draws of 320 would share about 64
windows; seeds 2 and 3 on A0 shared 172 of their placed windows), so more
seeds add fewer new windows each. No run has read every window, and the DRC
result covers a sample of the die.

Release 1.3
-----------

The speed grade's base with spare cells (``183f681``, final DEF SHA-256
``f74b8753``) was drawn twice more besides its whole run ``1g2-spares``, with
seeds 2 and 3 (``--only drc --seed N -j 2 --out
build/signoff/drc-1g2s-seedN``), both while other runs shared the machine:

.. list-table::
   :header-rows: 1

   * - Layout
     - Draw
     - Verdict
     - Windows read
     - Placed, distinct
     - Time
   * - Base with spare cells
     - whole run ``1g2-spares``
     - PASS, no marker beyond a stock block's
     - 320
     - 300
     - in the whole run
   * - Base with spare cells
     - seeds 2, 3
     - PASS in each, no marker beyond a stock block's
     - 320 each
     - 294, 290
     - 4,159 and 3,918 s, two cores each
   * - Revision 1
     - whole run ``1g2-m1``
     - PASS, no marker beyond a stock block's
     - 320
     - 300
     - in the whole run

Over its three draws the base had at least 492 distinct windows read of
1,598 (30.8%). Seeds 4 and 5 on the base, and seed 2 on revision 1, were
started and stopped after about 150 and 120 windows so that the release
runs had the machine; a stopped run gives no verdict, and its windows are not
counted. The base therefore has two further draws, not the four that A0 and
B0 have.

Revision 1's changed wires cross 24 windows (``scripts/eco_wires.py
--windows 1598``, ``runs/1g2-m1.rst``). Its one draw, that of its whole run,
read 19 of them with no marker beyond a stock block's (``scripts/drc_windows.py
--needed``); the windows 1,0 30,20 32,20 33,20 and 33,21 (column, row of
about 10 um from the south-west corner) were never read on the revision.
Over the base's three draws, which use the same seeds and read the base's
shapes there, 20 of the 24 were read. The draws of one seed read the same
windows on both layouts (19 of the same 24 in the whole runs of both).

Release 1.4
-----------

Each run below is ``signoff run CONFIG --only drc --seed N -j 2 --out
build/signoff/drc-LAYOUT-seedN``, two cores each, while other runs shared
the machine. Every draw gave PASS with no marker beyond a stock block's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draw
     - Windows read
     - Placed, distinct
     - Time
   * - Base with spare cells (``f74b8753``)
     - seeds 4, 5
     - 320 each
     - 297, 291
     - 3,443 and 3,562 s
   * - Revision 1 (``82115e40``)
     - seeds 4, 7
     - 320 each
     - 297, 300
     - 3,433 and 3,349 s
   * - Derivative (``195f88e4``)
     - whole run ``rect-whole``
     - 245 of 1,224
     - 243
     - in the whole run
   * - Derivative
     - seeds 2, 3, 4, 5
     - 245 each
     - 245, 244, 245, 244
     - 3,042, 2,982, 3,092 and 3,065 s

The base now has its whole run's draw and four further draws, as A0 and B0
have: at least 629 distinct windows of 1,598 (39.4%). The derivative's five
draws read at least 517 of its 1,224 windows (42.2%); every one of its
windows holds a marker, so all are placed.

The revision's seeds were chosen to read the five windows that its changed
wires cross and no draw had read. A run cuts all of its windows out of the
GDS before the deck runs, and a seed cuts the same windows on the base and
the revision. The cuts of seeds 2 to 4 were those of the base's runs; runs of
seeds 5 to 17 on the revision were started, their cut windows placed by the
extent of their shapes, and stopped once cut. The stopped runs gave no
verdict and are not counted.
Seed 4 holds 1,0 and 32,20, and seed 7 holds 32,20, 33,20 and 33,21:

.. code-block:: text

   seed  windows in the cut that the change crosses and no draw had read
   2     none
   3     32,20
   4     1,0 32,20
   5     32,20
   6     none
   7     32,20 33,20 33,21
   8     32,20 33,21
   9     33,21
   10    32,20 33,21
   11    32,20 33,20
   12    32,20 33,21
   13    32,20
   14    32,20
   15    32,20
   16    1,0
   17    33,20 33,21

With seeds 4 and 7 (``scripts/drc_windows.py --needed``) the revision's
three draws read 23 of the 24 windows that its changed wires cross, all
passing. Window 30,20 (x 299 to 309 um, y 198 to 208 um), over the east
adjacency column, lies in none of the cuts of seeds 1 to 17 and is not read
on the revision; it stays in ``signoff/pending``. The base's five draws read
21 of the 24, all but 30,20, 33,20 and 33,21.
