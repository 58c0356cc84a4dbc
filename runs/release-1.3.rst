release-1.3
===========

Release 1.3 is commit ``51f1065``. It hands over A0 and B0 as release 1.0
did, the speed grade 1.2 GHz (``resolver_1g2``) with spare cells in its base
layers (``runs/1g2-spares.rst``), and that grade's metal-only revision 1 of
the register map (``resolver_1g2_m1``, ``runs/1g2-m1.rst``). The commits
after it add records and documents only. The grade's chain ends miss their
target of about 50 um from the scan pins, which stands open in the README and
as a row of the project's own in ``signoff/pending``, as in release 1.2.

Runs
----

One clean clone of ``51f1065`` inside the project's folder, with an empty
build folder and an empty HOME, ran ``make signoff`` and then the four
release runs, one after the other, on the build folder that ``make`` had
filled. Being inside the project's folder, every run of the sign-off command
compared the locked files. DRC draws and view comparisons of the working
build shared the machine until 12:01.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff``: the four layouts and their views, the whole
       sign-off of each level and the own checks of all four
     - exit 2: ``SIGNOFF PASS`` for ``resolver`` (29 passed),
       ``resolver_b0`` (30), ``resolver_1g2`` (29) and ``resolver_1g2_m1``
       (30), lock included; every own check of A0 and B0 passes, the B0
       change counts included; the own checks of the grade's base and of
       revision 1 pass but the chain check, which fails on the chain ends
       alone, and revision 1's GDS differs from the base's on the allowed
       layers only
     - 122 min 32 s
   * - ``signoff run signoff/resolver.toml --release --out
       build/signoff/release-resolver``
     - ``SIGNOFF PASS``, 29 passed, lock and record included
     - 15 min 46 s
   * - ``signoff run signoff/resolver_b0.toml --release --out
       build/signoff/release-resolver_b0``
     - ``SIGNOFF PASS``, 30 passed, lock, frozen and record included
     - 16 min 5 s
   * - ``signoff run signoff/resolver_1g2.toml --release --out
       build/signoff/release-resolver_1g2``
     - ``SIGNOFF PASS``, 29 passed, lock and record included; the
       project's own row in ``signoff/pending`` is not a check of the
       sign-off command and did not count against the release bars
     - 15 min 40 s
   * - ``signoff run signoff/resolver_1g2_m1.toml --release --out
       build/signoff/release-resolver_1g2_m1``
     - ``SIGNOFF PASS``, 30 passed, lock, frozen, goals and record included
     - 14 min 56 s

The clean build gave the same final DEF and netlist, byte for byte, as the
working build folder: SHA-256 of the DEFs ``5b0f2682`` (A0), ``d54c9786``
(B0), ``f74b8753`` (speed grade, base with spare cells) and ``82115e40``
(revision 1), of the netlists ``b279a3f2``, ``9a9c8561``, ``577dc9fd`` and
``5b7a1409``. Release 1.0's layouts are therefore rebuilt by release 1.3's
flow unchanged.

.. list-table:: Figures of the release build's whole runs
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - Base with spare cells
     - Revision 1
   * - Setup slack at SS
     - +20.5 ps
     - +20.5 ps
     - +12.1 ps
     - +3.2 ps
   * - Hold slack at SS, TT, FF
     - +18.7, +10.7, +4.8 ps
     - +11.9, +6.7, +0.7 ps
     - +33.2, +16.0, +9.1 ps
     - +31.3, +16.9, +9.1 ps
   * - Cell area (``cell_area_um2``)
     - 8,299.6 um2
     - 8,303.1 um2
     - 9,211.3 um2
     - 9,211.3 um2
   * - Power on the workload, SS
     - 111.3 mW
     - 111.3 mW
     - 121.1 mW
     - 121.1 mW
   * - Static IR drop, worse rail
     - 2.19%
     - 2.19%
     - 2.38%
     - 2.38%
