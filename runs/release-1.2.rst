release-1.2
===========

Release 1.2 is commit ``d873d23``. It hands over A0 and B0 as release 1.0
did, and the speed grade 1.2 GHz (``resolver_1g2``) recovered for power and
area. Its layouts are A0's and B0's of ``96f54a4``, which the flow of
``d873d23`` rebuilds byte for byte, and the speed grade's of ``6417023``
(runs ``1g2-swap-whole`` and ``1g2-recovered``, ``1g2-recovery.rst``). The
grade's chain ends miss their target of about 50 um from the scan pins,
which stands open in the README and as a row of the project's own in
``signoff/pending``.

Runs
----

One clean clone of ``d873d23`` inside the project's folder, with an empty
build folder and an empty HOME, ran ``make signoff`` and then the three
release runs, one after the other, on the build folder that ``make`` had
filled. Being inside the project's folder, every run of the sign-off command
compared the locked files. A CI run shared the machine for its first
minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff``: the three layouts and their views, the whole
       sign-off of each level and the own checks of all three
     - exit 2: ``SIGNOFF PASS`` for ``resolver`` (29 passed), ``resolver_b0``
       (30 passed) and ``resolver_1g2`` (29 passed), lock included; every own
       check of A0 and B0 passes, the B0 change counts included; the grade's
       own checks pass but the chain check, which fails on the chain ends
       alone (81 to 383 um against 50 um)
     - 67 min 0 s
   * - ``signoff run signoff/resolver.toml --release --out
       build/signoff/release-resolver``
     - ``SIGNOFF PASS``, 29 passed, lock and record included
     - 14 min 31 s
   * - ``signoff run signoff/resolver_b0.toml --release --out
       build/signoff/release-resolver_b0``
     - ``SIGNOFF PASS``, 30 passed, lock, frozen and record included
     - 15 min 37 s
   * - ``signoff run signoff/resolver_1g2.toml --release --out
       build/signoff/release-resolver_1g2``
     - ``SIGNOFF PASS``, 29 passed, lock and record included; the
       project's own row in ``signoff/pending`` is not a check of the
       sign-off command and did not count against the release bars
     - 14 min 45 s

The clean build gave the same final DEF and netlist, byte for byte, as the
working build folder: SHA-256 of the DEFs ``5b0f2682`` (A0), ``d54c9786``
(B0) and ``8e45bf2c`` (speed grade), of the netlists ``b279a3f2``,
``9a9c8561`` and ``1ea0cc5a``. Release 1.0's layouts are therefore rebuilt
by release 1.2's flow unchanged.

The release runs' figures equal those of ``closure-a0``, ``closure-b0`` and
``1g2-recovered`` and passed the record check against ``runs/signoff.csv``.

.. list-table:: Figures of the release build's whole runs
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - Speed grade 1.2 GHz
   * - Setup slack at SS
     - +20.5 ps
     - +20.5 ps
     - +12.1 ps
   * - Hold slack at SS, TT, FF
     - +18.7, +10.7, +4.8 ps
     - +11.9, +6.7, +0.7 ps
     - +28.3, +14.2, +5.2 ps
   * - Die area
     - 157,716 um2
     - 157,716 um2
     - 157,716 um2
   * - Static IR drop, worse rail
     - 2.19%
     - 2.19%
     - 2.38%
   * - Power on the workload, SS
     - 111.3 mW
     - 111.3 mW
     - 121.2 mW
   * - Routed cells
     - 54,500
     - 54,543
     - 60,972
   * - DRC beyond a stock block's, sampled windows
     - 0
     - 0
     - 0

The report lines are in ``runs/excerpts/release-1.2-make.txt``,
``release-1.2-a0.txt``, ``release-1.2-b0.txt`` and ``release-1.2-1g2.txt``,
with the log folders relative to the clone's root.
