release-1.0
===========

Release 1.0 is commit ``25e398d``. Its layouts are those of ``96f54a4``
(runs ``closure-a0`` and ``closure-b0``), since no later commit changed the
flow, the constraints or the RTL.

Runs
----

A clean clone of ``25e398d`` outside the project's folder, with an empty
build folder and an empty HOME, ran ``make signoff``. The two release runs
then ran from a second clone of the same commit inside the project's folder,
on the build folder of the first, so that the sign-off command compared the
locked limits (the first clone has no locked folder beside it, and its runs
report the lock check as not applicable).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff``: synthesis, A0 layout, B0 change and views of both
       steppings
     - built
     - 6 min 48 s
   * - ``make signoff``: whole sign-off of ``resolver``
     - ``SIGNOFF PASS``, 28 passed
     - 14 min 20 s
   * - ``make signoff``: whole sign-off of ``resolver_b0``
     - ``SIGNOFF PASS``, 29 passed
     - 15 min 33 s
   * - ``make signoff``: own checks of A0 and B0, with the change counts
     - all pass
     - 7 min 37 s
   * - ``make signoff`` in all
     - no error
     - 44 min 18 s
   * - ``signoff run signoff/resolver.toml --release --out
       build/signoff/release-a0``
     - ``SIGNOFF PASS``, 29 passed, lock included
     - 15 min 44 s
   * - ``signoff run signoff/resolver_b0.toml --release --out
       build/signoff/release-b0``
     - ``SIGNOFF PASS``, 30 passed, lock and frozen included
     - 16 min 47 s

The clean build gave the same final DEF and netlist, byte for byte, as the
working build folder (SHA-256 of A0's DEF ``5b0f2682``, B0's ``d54c9786``,
A0's netlist ``b279a3f2``). The release runs' figures equal those of
``closure-a0`` and ``closure-b0`` and so passed the record check against
``runs/signoff.csv``.

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup slack, SS
     - +20.5 ps
     - +20.5 ps
   * - Hold slack, FF
     - +4.8 ps
     - +0.7 ps (10 ps uncertainty)
   * - Die area
     - 157,716 um2 (at most 157,716)
     - 157,716 um2
   * - Cell area
     - 8,299.5 um2
     - 8,303.1 um2
   * - Throughput, one-level / two-level per 1000 cycles
     - 1000 / 998
     - 1000 / 998
   * - The same with updates in every slot, slots used
     - 875 / 875, 125
     - 875 / 875, 125
   * - Static IR drop, worst rail, SS
     - 2.19%
     - 2.19%
   * - Power
     - 111.28 mW
     - 111.28 mW
   * - Cells added and moved by the change
     -
     - 0.08% and 0.01%

The report lines are in ``excerpts/release-1.0-a0.txt`` and
``excerpts/release-1.0-b0.txt``, with the summary lines of ``make signoff``
in ``excerpts/release-1.0-make.txt``.

Views
-----

Each view of both steppings was compared with the layout and sign-off it
belongs to (``make compare-views`` on the layouts of ``96f54a4``, in the
working build folder). A timing session loaded as the sign-off's reproduced
its worst slacks in both modes. Against that session's flat timing without
derates on the SPEF view, the Liberty view at SS gives clock-to-output,
port-to-port and clock tree arcs within 2.3 ps. Its input setup and hold
times lie 13.6 to 31.7 ps above that flat timing. Against the derated
sign-off timing, the setup times run from 2.3 ps shorter to 14.6 ps longer
and the hold times are 3.1 to 12.8 ps shorter, so the chip's margins at the
resolver's inputs must cover those. The SPEF view holds every net of two or
more pins (57,067 in A0, 57,110 in B0) and every instance of the netlist
(54,522 and 54,565), and its capacitance is 6.5% above the sign-off's
extraction. The constraints views equal the project's constraints in
clocks, periods, uncertainties, port delays, case analysis, derates, loads,
drivers and limits; only the reference register of the port delays differs,
by at most 1.7 ps of clock arrival. The abstract obstructs the L only, and
the floorplan check, which reads it against the final DEF, passed on both
steppings in ``make signoff``. Details are in the integration notes.

Not run or not judged
---------------------

The DRC check read 320 of the die's 1,598 windows in each run, the
default draw. Mutant 103 survived, as in ``closure-a0``. CI (``make ci`` on
a fresh clone of ``25e398d`` with an empty HOME) passed in about 4 minutes;
it leaves the goals to the whole runs.

After the release, commit ``4c8626b`` removed a second, redundant read of
the shift constraints from the B0 change script. ``make eco`` then rebuilt
B0 with the same DEF and netlist, byte for byte, so the release's figures
stand for that commit too.
