eco-b0
======

Stepping B0 is a change on A0's routed database (``memory-feeds``, built
again from ``ee4e2fa`` with the same DEF). B0 raises the hold uncertainty
from 5 to 10 ps on both clocks (30 ps between them, with the 20 ps of port
skew) and lowers the data transition limit from 140 to 100 ps. Its
constraints (``constraints/b0``) read A0's and then set those two figures.

Start
-----

The B0 configuration's timing checks on A0's layout (``--only timing``,
run ``b0-probe``) found two kinds of miss:

::

   fail slew/func/SS: 310 pins over; worst rebuffer1322/A 0.1311 ns (at most 0.1)
   fail hold/func/FF: -0.003142 ns (at least 0), u_session.pair_wdata_q[52]$_DFFE_PP_/QN
        to u_session.g_macro[2].u_ram.u_macro/wd_in[13]; 3 of 23691 endpoints miss

Of the 310 pins, 263 are scan-enable pins (262 of flops, one of a clock gate)
and 46 are pins of 45 buffers whose loads, traced through the netlist, are
scan-enable pins alone. That tree is constant under case analysis in both
modes' constraints, so its slew is hidden from repair until ``scan_en`` is
freed; A0 repaired it to 140 ps. The remaining pin is the input of the
output buffer of ``res_data[312]`` (105 ps). The hold misses
are three write-data pins of one session memory, by at most 3.1 ps, which is
A0's +1.9 ps less the extra 5 ps.

Script
------

``flow/eco_b0.tcl`` reads A0's routed database, extracts it with the
platform's via resistances (as sign-off does), removes fill, repairs
transition with ``scan_en`` freed, then hold at SS and FF with a 3 ps margin.
Every cell whose master is unchanged is locked during legalization, so only
new and resized cells can move. The nets of new, resized and moved cells lose
their wires and are routed again; the rest of the routing stays. Fill goes
back in and the final DEF, netlist, SPEF and GDS are written under
``build/resolver_b0``.

Runs
----

``b0-pad``: the first run repaired all 310 slew pins but left
``output14377/A`` at 104.9 ps in sign-off, while the script's own
extraction read it at 94.6 ps. Its two extractions hold the same total
resistance and capacitance for that net (2.37 kohm, 18 fF) but distribute
them differently. Hold repair added 866 buffers for the three misses: the
layout tool pads ends that already meet the margin unless told not to, and
704 of the buffers went to scan inputs with 4 to 8 ps of slack.

Fixes: transition repair keeps 10% of the limit in hand, and hold repair is
told to pad only ends that miss the margin (``tools/eco_hold.tcl``). Setup
was not repaired, and no cell that meets its limits was touched.

``eco-b0``: the whole B0 sign-off (``signoff run signoff/resolver_b0.toml
--record``, layout of commit ``d572e19``, with the goals on added and moved
cells that followed it) gave SIGNOFF PASS, 29 checks passed, with frozen ports, logic,
clock tree, pins and outline against A0's final DEF. Its lines are in
``excerpts/eco-b0.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 under B0 constraints
     - ``b0-pad``
     - ``eco-b0``
   * - Pins over 100 ps (SS)
     - 310
     - 1 (104.9 ps)
     - 0
   * - Hold slack at FF, 10 ps uncertainty
     - -3.1 ps (3 ends)
     - +6.2 ps
     - +3.6 ps
   * - Hold slack at SS and TT
     - +18.1, +11.4 ps
     - not read
     - +18.1, +11.4 ps
   * - Setup slack
     - +19.7 ps
     - +19.7 ps
     - +19.7 ps
   * - Cells added (hold buffers)
     - 
     - 873 (866)
     - 31 (3)
   * - Cells moved, resized, swapped in flavour
     - 
     - 0, 174, 10
     - 3, 24, 40
   * - Nets routed again
     - 
     - 1,988
     - 147
   * - Hold-buffer share of cell area
     - 3.4%
     - 4.2%
     - 3.4%

Of the 28 transition buffers, 23 drive only scan-enable pins (traced through
the B0 netlist), 3 drive other logic and 2 in series feed the output buffer of ``res_data[312]``. The B0
layout is drawn in ``resolver_b0_route.png``.

The counts are from ``scripts/eco_counts.py`` (``make check-eco``), which
also found grid, macros, taps, pins and outline unchanged. Sign-off's own
figures agree: 31 cells added, 3 moved, 64 resized (its count joins resizes
and flavour swaps), 147 nets routed again, that is 0.06% added and 0.01%
moved against the limits of 4% and 2%. Detailed routing of the changed nets
ended with no violation after five passes.

The named clock entries of the B0 configuration bind ahead of the locked
catch-all. A copy of the configuration that read A0's constraints in place
of B0's (run ``uncertainty-probe``, ``--only sdc``, not committed) failed:

::

   fail uncertainty/func: aclk hold, clk hold: 0.005 ns (above 0 and at least 0.01)
   fail uncertainty/shift: aclk hold, clk hold: 0.005 ns (above 0 and at least 0.01)

Not run here: setup repair (setup was met) and a second DRC draw. The
DRC check drew sign-off's default windows, as for A0.

On the layouts of 96f54a4
-------------------------

The shift constraints now time ``scan_en`` from its port (``scan-en.rst``),
and the change repairs transition under them, then hold in shift mode and
in functional mode. On A0's rebuilt layout it repaired 86 transition
violations with 40 buffers and 77 resizes, and 4 hold misses with 3
buffers. ``make check-eco`` counted 43 cells added (0.08%), 5 moved
(0.01%), 35 resized and 41 swapped in flavour, with grid, macros, taps, pins
and outline unchanged. The sign-off's own counts in ``closure-b0`` agree:
43 added, 5 moved, 76 resized (resizes and flavour swaps together) and 186
nets routed again. That whole run gave ``SIGNOFF PASS`` with hold at FF of
+0.7 ps and setup at SS of +20.5 ps. The hold-buffer share is 2.78% of the
cell area (2,988 cells) and SLVT 7.8% of the cells. Which loads the 40
transition buffers drive was not traced on this layout.
