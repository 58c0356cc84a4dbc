scan-en
=======

Until commit ``91de2ac`` both modes held ``scan_en`` by case analysis, so the
delay from its port to the flops' SE pins and the clock gates' TE pins was
timed in no mode. The flow saw only the slew of its tree, in a repair with
the case analysis lifted. Shift mode now leaves ``scan_en`` free and times it
from its port with the shift budget (3 ns of input delay in a 10 ns period),
setup at SS and hold at FF. Functional mode still holds it at 0.

Before
------

The new shift constraints on the layouts of ``e4bb8bb`` (runs
``scan-before-a0`` and ``scan-before-b0``, ``signoff run --only timing``)
failed in both steppings:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail hold/shift/SS: -0.13037 ns (at least 0), scan_en to u_update.u_axi_slave.address_held[0]$_DFFE_PP_/SE; 1 of 35069 endpoints miss
   fail hold/shift/FF: -0.098987 ns (at least 0), scan_en to u_update.u_axi_slave.address_held[0]$_DFFE_PP_/SE; 1 of 35069 endpoints miss

The port drove that flop directly, beside the first buffer of the tree,
while the flop's ``aclk`` arrives late (A0, FF):

::

   0.0000    0.1679 v input external delay
   0.0088    0.1767 v scan_en (in)
   0.0000    0.1767 v u_update.u_axi_slave.address_held[0]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
   ...
   0.0004    0.2465 ^ u_update.u_axi_slave.address_held[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.0250    0.2715   inter-clock uncertainty
            -0.0990   slack (VIOLATED)

The port had no buffer because the layout tool's port buffering skips an
input under case analysis. Every other ``scan_en`` end met setup and hold,
and the tree's transition met both limits (A0's flow and the B0 change had
repaired it with the case analysis lifted).

Fix
---

The flow reads the shift constraints, with the functional case analysis
lifted, for port buffering and the first repair at placement, and again after
the functional repairs at clock tree synthesis and at global routing, where
it repairs transition and hold once more (``flow/place.tcl``,
``flow/cts.tcl``, ``flow/route.tcl``). Constraints read in a session add to
those in force, so each switch to shift mode lifts the case analysis by hand.
In shift mode, hold repair takes only the ends that miss the margin.

The first trial (``scanfix``, not kept) read the shift constraints without
lifting the case analysis. The functional case analysis stayed in force, so
the port got no buffer and the tree's transition was never repaired: its
timing run failed on 1,044 pins over 140 ps at SS (worst 349 ps) and on the
same hold miss of 121 ps. Told nothing, the layout tool's hold repair in
that trial also added 110 buffers at clock tree synthesis and 902 at global
routing for one missing end each. The B0 change
repairs transition and hold in shift mode first, then hold in functional
mode (``flow/eco_b0.tcl``).

The changed placement repair moved the whole A0 layout: 54,500 cells after
routing instead of 55,143, and 2,985 hold buffers instead of 3,616. The
shift repairs added the port buffer and 5 hold buffers at clock tree
synthesis, and none at routing. The B0 change repaired 86 transition
violations under the shift constraints with 40 buffers and 77 resized cells,
and added 3 hold buffers.

After
-----

Whole sign-off runs ``closure-a0`` and ``closure-b0`` on the layouts of
``91de2ac`` (built again unchanged at ``96f54a4``). The ``scan_en`` figures
are the worst of the 11,378 ends that the sign-off's shift timing lists with
``scan_en`` as their start (``timing/shift/CORNER/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 before
     - A0 after
     - B0 before
     - B0 after
   * - ``scan_en`` hold, shift, FF (ps)
     - -99.0
     - +15.5
     - -104.7
     - +11.4
   * - ``scan_en`` hold, shift, SS (ps)
     - -130.4
     - +90.6
     - -135.4
     - +84.0
   * - ``scan_en`` setup, shift, SS (ps)
     - +5,747
     - +5,311
     - +5,748
     - +5,283
   * - Port buffer on ``scan_en``
     - none
     - yes
     - none
     - yes
   * - Worst hold, all modes, FF (ps)
     - -99.0
     - +4.8
     - -104.7
     - +0.7
   * - Worst setup, func, SS (ps)
     - +19.7
     - +20.5
     - +19.7
     - +20.5
   * - Whole sign-off
     - not run
     - PASS
     - not run
     - PASS

The shift-mode hold of the whole design at SS, TT and FF equals the
functional mode's in both runs (A0 +18.7, +10.7 and +4.8 ps, B0 +11.9, +6.7
and +0.7 ps with 10 ps of uncertainty), since every path that the two modes
share has the same hold check. The worst setup in shift mode is a port path
with 3.9 ns to spare. B0's worst hold is +0.7 ps at FF, from the port
``req_data[32]`` to ``u_ingress.skid_data_q[32]/D``, against +3.6 ps on the layouts of
``e4bb8bb``. The change repairs only ends that miss a 3 ps margin in its own
timing; how that timing read this end was not examined.

Not checked: the ``scan_en`` figures at TT, and transition of the tree at
TT and FF, are read only as part of the sign-off's electrical and slack
checks, which passed.
