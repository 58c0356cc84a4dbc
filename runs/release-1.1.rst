release-1.1
===========

Release 1.1 is commit ``c2e174c``. It hands over A0 and B0 as release 1.0
did, and the speed grade 1.2 GHz (``resolver_1g2``). Its layouts are A0's
and B0's of ``96f54a4``, which the flow of ``c2e174c`` rebuilds byte for
byte, and the speed grade's of ``9ff62fc`` (runs ``1g2-restore`` and
``1g2-whole``); no later commit changed the flow, the constraints or the RTL.
The commits after ``c2e174c`` hold records, documents, the placement
picture's heat map and a script that counts DRC windows.

Runs
----

One clean clone of ``c2e174c`` inside the project's folder, with an empty
build folder and an empty HOME, ran ``make signoff`` and then the three
release runs, one after the other, on the build folder that ``make`` had
filled. Being inside the project's folder, every run of the sign-off command
compared the locked files. DRC draws of other runs, a CI run and the view
comparison shared the machine's 15 cores, so the times are those of a busy
machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff``: synthesis, A0 layout, B0 change, views of both
       steppings, the speed grade's synthesis, layout and views
     - built
     - 9 min 24 s
   * - ``make signoff``: whole sign-off of ``resolver``
     - ``SIGNOFF PASS``, 29 passed, lock included
     - 20 min 3 s
   * - ``make signoff``: whole sign-off of ``resolver_b0``
     - ``SIGNOFF PASS``, 30 passed, lock and frozen included
     - 19 min 22 s
   * - ``make signoff``: whole sign-off of ``resolver_1g2``
     - ``SIGNOFF PASS``, 29 passed, lock and record included
     - 18 min 49 s
   * - ``make signoff``: own checks of A0, B0 (with the change counts) and
       the speed grade
     - all pass
     - 9 min 29 s
   * - ``make signoff`` in all
     - exit 0
     - 77 min 7 s
   * - ``signoff run signoff/resolver.toml --release --out
       build/signoff/release-resolver``
     - ``SIGNOFF PASS``, 29 passed, lock and record included
     - 18 min 42 s
   * - ``signoff run signoff/resolver_b0.toml --release --out
       build/signoff/release-resolver_b0``
     - ``SIGNOFF PASS``, 30 passed, lock, frozen and record included
     - 20 min 49 s
   * - ``signoff run signoff/resolver_1g2.toml --release --out
       build/signoff/release-resolver_1g2``
     - ``SIGNOFF PASS``, 29 passed, lock and record included
     - 20 min 3 s

The clean build gave the same final DEF and netlist, byte for byte, as the
working build folder: SHA-256 of the DEFs ``5b0f2682`` (A0), ``d54c9786``
(B0) and ``78b9757d`` (speed grade), of the netlists ``b279a3f2``,
``9a9c8561`` and ``44d76a00``. Release 1.0's layouts are therefore rebuilt
by release 1.1's flow unchanged.

``signoff/pending`` was empty, so no release run had an open row. The
release runs' figures equal those of ``closure-a0``, ``closure-b0`` and
``1g2-whole`` and passed the record check against ``runs/signoff.csv``.

.. list-table:: Figures of the release runs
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
     - +16.5, +9.3, +3.6 ps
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
     - 123.1 mW
   * - Routed cells
     - 54,500
     - 54,543
     - 65,394
   * - DRC beyond a stock block's, sampled windows
     - 0
     - 0
     - 0

The report lines are in ``runs/excerpts/release-1.1-make.txt``,
``release-1.1-a0.txt``, ``release-1.1-b0.txt`` and ``release-1.1-1g2.txt``,
with the log folders relative to the clone's root.
