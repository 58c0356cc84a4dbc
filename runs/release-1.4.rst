release-1.4
===========

Release 1.4 is commit ``7218787``. It hands over A0, B0, the speed grade's
base with spare cells and its revision 1 as release 1.3 did, and the
derivative in a 351 x 337 um rectangle (``resolver_rect``,
``runs/rect-place.rst`` and ``runs/rect-route.rst``), which carries revision
1 of the register map at 1.1 GHz for the gateway's second die. The commits
after it add records and documents, one CI target change (the derivative's
floorplan bad cases taken from the stitched layout, ``f4569d4``) and a
cleanup of the tap path script that gives the same results (``ffcac15``);
none of them changes a layout. The grade's chain ends miss their target of about 50 um from
the scan pins, as in releases 1.2 and 1.3, and revision 1's DRC window 30,20
has not been read; both stand open in the README and as rows of the
project's own in ``signoff/pending``.

Runs
----

One clean clone of ``7218787`` inside the project's folder, with an empty
build folder and an empty HOME, ran ``make signoff`` and then the five
release runs, one after the other, on the build folder that ``make`` had
filled. Being inside the project's folder, every run of the sign-off command
compared the locked files. DRC draws of the working build shared the machine
until about 17:50, and ``make -j2 worst-paths THREADS=2`` ran on the clone
beside the release runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff``: the five layouts and their views, the whole
       sign-off of each level and the own checks of all five
     - exit 2: ``SIGNOFF PASS`` for ``resolver`` (29 passed),
       ``resolver_b0`` (30), ``resolver_1g2`` (29), ``resolver_1g2_m1``
       (30) and ``resolver_rect`` (29), lock and record included; every own
       check of A0, B0 and the derivative passes, the B0 change counts
       included; the own checks of the grade's base and of revision 1 pass
       but the chain check, which fails on the chain ends alone, revision 1's
       GDS differs from the base's on the allowed layers only, and the paths
       through its read tap pass
     - 128 min 24 s
   * - ``signoff run signoff/resolver.toml --release --out
       build/signoff/release-resolver``
     - ``SIGNOFF PASS``, 29 passed, lock and record included
     - 13 min 14 s
   * - ``signoff run signoff/resolver_b0.toml --release --out
       build/signoff/release-resolver_b0``
     - ``SIGNOFF PASS``, 30 passed, lock, frozen and record included
     - 13 min 48 s
   * - ``signoff run signoff/resolver_1g2.toml --release --out
       build/signoff/release-resolver_1g2``
     - ``SIGNOFF PASS``, 29 passed, lock and record included; the project's own row in ``signoff/pending`` is not a check of the sign-off command and did not count against the release bars
     - 14 min 40 s
   * - ``signoff run signoff/resolver_1g2_m1.toml --release --out
       build/signoff/release-resolver_1g2_m1``
     - ``SIGNOFF PASS``, 30 passed, lock, frozen, goals and record included; its row of the project's own in ``signoff/pending`` did not count either
     - 16 min 10 s
   * - ``signoff run signoff/resolver_rect.toml --release --out
       build/signoff/release-resolver_rect``
     - ``SIGNOFF PASS``, 29 passed, lock and record included
     - 14 min 29 s

The clean build gave the same final DEF and netlist, byte for byte, as the
working build folder: SHA-256 of the DEFs ``5b0f2682`` (A0), ``d54c9786``
(B0), ``f74b8753`` (speed grade, base with spare cells), ``82115e40``
(revision 1) and ``195f88e4`` (derivative), of the netlists ``b279a3f2``,
``9a9c8561``, ``577dc9fd``, ``5b7a1409`` and ``baf7f8e5``. The shared scripts
that the derivative changed (floorplan, checks stage, memory feeds of the
clock tree stage, settings) therefore leave the earlier four layouts as they
were.

.. list-table:: Figures of the release build's whole runs
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - Base with spare cells
     - Revision 1
     - Derivative
   * - Setup slack at SS
     - +20.5 ps
     - +20.5 ps
     - +12.1 ps
     - +3.2 ps
     - +22.2 ps
   * - Hold slack at SS, TT, FF
     - +18.7, +10.7, +4.8 ps
     - +11.9, +6.7, +0.7 ps
     - +33.2, +16.0, +9.1 ps
     - +31.3, +16.9, +9.1 ps
     - +31.2, +12.9, +6.2 ps
   * - IR drop, worst rail
     - 2.19%
     - 2.19%
     - 2.38%
     - 2.38%
     - 1.51%
   * - Power on the workload, SS
     - 111.3 mW
     - 111.3 mW
     - 121.1 mW
     - 121.1 mW
     - 111.4 mW
   * - Cells after routing
     - 54,500
     - 54,543
     - 64,389
     - 64,389
     - 61,904
   * - Cell area
     - 8,299.5 um2
     - 8,303.1 um2
     - 9,211.3 um2
     - 9,211.3 um2
     - 8,953.7 um2

The own checks' bad cases were run in full on the working build before the
release (``make own-checks-fail``, 5 min 14 s): every own check turned down
its bad case, the read tap's case included. The derivative's floorplan and
abstract cases ran on their own (``make DERIVATIVE=rect
check-floorplan-fails check-abstract-fails``) and turned theirs down too.
The excerpts are ``runs/excerpts/release-1.4-make.txt`` and
``release-1.4-LEVEL.txt``.
