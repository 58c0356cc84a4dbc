Resolver integration notes
==========================

These notes are for the chip team that places eight resolvers. The ports and
registers are given in the resolver interface document, and the floorplan in
the resolver specification.

Outline and neighbour
---------------------

The resolver is an L. The south-east quarter of its bounding rectangle (x
above a quarter of the width, y below a third of the height) is the queue
manager's descriptor block. The resolver puts no cell, wire, via, pin or
supply strap there, on any layer, so the descriptor block may use every layer
in it.

Clocks
------

``aclk`` must be divided from ``clk`` so that its rising edges coincide with
every other rising edge of ``clk``. The two clocks reach the block on separate
ports, and the skew between them at the block's ports must be at most 20 ps
in either direction. The block's constraints add those 20 ps to the setup and
hold uncertainty of every path between the two clocks, in A0 and B0. A larger
skew breaks hold on the crossings at any frequency.

Both clocks run at 100 MHz in phase from the tester in shift mode. The
block's shift-mode constraints do not hold ``scan_en``. It is timed from its
port like any other input, with the shift budget of 3 ns each way, to every
flop's SE pin and every clock gate's TE pin. Functional mode holds it at 0.

Resets
------

Each reset must be held for at least two ``aclk`` cycles. A master on the
AXI4-Lite port must hold its valid signals low while ``s_axi_aresetn`` is low.
The resets may be applied alone or together. Table contents survive both, so
software needs to rewrite only what a lost command carried: commands queued
when ``s_axi_aresetn`` falls are lost.

Port timing
-----------

Inputs on ``clk`` arrive at most 350 ps after the clock at the block's
registers (mean arrival), and outputs on ``clk`` leave at least 450 ps before
the next edge. AXI4-Lite ports have 900 ps each way against ``aclk``. In shift
mode every port has 3 ns each way. Every input is driven as by a BUFx4 cell,
and every output drives 5 fF.

``rst_n`` reaches ``req_ready`` through one gate, with 79 ps between the two
ports in the block's budget, so ``req_ready`` must be read at the neighbour
by a register placed near the pin.

Steppings and views
-------------------

``make views`` writes the hand-off views of A0 and B0 beside their final
layouts, under ``views/`` of each build folder (section Hand-off). The two
steppings have the same ports, pin places, outline and clock tree, and their
views differ only in timing.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
     - Written from
   * - ``resolver.lef``
     - Abstract: pins, M7 supply straps, obstructions of the L
     - Functional mode, SS
   * - ``resolver_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the functional mode, one corner each
     - Functional mode, one session for each corner
   * - ``resolver.spef``
     - Extraction of the routed layout with the sign-off's rules and via
       resistances
     - The database
   * - ``resolver_func.sdc``, ``resolver_shift.sdc``
     - The constraints of each mode as the timer read them, driving cells
       included
     - Each mode, SS

Abstract
~~~~~~~~

LEF has no L-shaped outline and the kit's technology LEF defines no overlap
layer, so the abstract's ``SIZE`` is the bounding rectangle, 468 x 337 um.
Its obstructions cover the L on every layer that the writer blocks (M1 to
M9, ``Pad`` and the well, implant, active and gate layers) and leave the
notch free on all of them. No pin lies in the notch. The abstract is the
layout tool's, with its obstructions clipped to the DIEAREA of the final
DEF by ``scripts/lef_outline.py``, and its first line says so.

A tool that takes a block's outline from ``SIZE`` sees the descriptor block
overlap the resolver. The chip floorplan must therefore take the resolver's
outline from the DIEAREA of its DEF, the six corners (0, 0), (0, 337), (468,
337), (468, 112.333), (117, 112.333) and (117, 0) in um, or from the GDS,
and use that outline for the overlap check of the two blocks, for their
halos and placement blockages, and for the chip's grid and routing
blockages. The abstract's obstructions keep the chip's routing out of the
L, and the notch is free to the descriptor block on every layer.

``make check-floorplan-final`` reads the abstract of a final layout's views
against its DEF. Every pin of the DEF must be in the abstract with the same
shapes, on the same layer and edge, no obstruction or pin may lie in the
notch, and the obstructions of each blocked layer must cover the whole L,
with M1 to M7 among the blocked layers. ``make check-abstract-fails`` shows
the check turning down ``tests/cases/abstract_bad.lef``, an abstract that
blocks the whole rectangle and has ``s_axi_bvalid`` in the notch.

Timing views
~~~~~~~~~~~~

The timing model is written from the constraints without their driving
cells, so no BUFx4 delay is in its arcs. Written with and without them,
the views of both steppings came out as the same files at all three
corners. The clock pins carry the tree's
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.
The arcs are nominal. The constraints' on-chip variation derates (5% on
cells and nets, 10% on the memories) are not in the clock-to-output,
port-to-port and clock tree arcs, so the chip's timing must derate the
resolver's instance itself. The input setup and hold times include part of
the derates (see below).

The SPEF view is the layout tool's own extraction. The sign-off extracts
again with its own tool and the same rules, and its SPEF (in the sign-off
run, ``parasitics/SS.spef``) is the one that the sign-off figures rest on.
A flat chip timing that must match the block's sign-off should read that
SPEF.

The constraints views keep the port delays' reference pins as the layout
tool chose them, the register whose clock arrives nearest the mean of its
tree. The sign-off chooses again on its own extraction, and may take another
register of about the same arrival.

Comparison of the views
~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views`` compares each view of both steppings with the layout
and the sign-off it belongs to. It writes ``build/compare-views/resolver.txt``
and ``resolver_b0.txt``, with the reports of the timing sessions beside them. A
session of the open timer reads the final DEF, the sign-off's libraries,
its SPEF at SS and the project's constraints of one mode, as the sign-off's
timing run does, and must give the sign-off's worst slacks. It then reports
the chosen port paths with the derates, without them, and without them on
the SPEF view. The Liberty view at SS is read at the slews that those paths
have at the ports and with the 5 fF load of the constraints.

The figures below are from ``make compare-views`` on the layouts that the
flow of commit ``d3eeb02`` builds, judged by the whole runs ``reset-a0``,
``reset-b0``, ``drivers-1g2``, ``drivers-m1`` and ``reset-rect``. On every
layout the sessions gave the sign-off's worst slacks at SS in both modes.

.. list-table:: Liberty view at SS against the flat timing (ps)
   :header-rows: 1

   * - Layout
     - Clock to output, port to port, clock tree: view less flat, nominal on the SPEF view
     - Input setup, eight inputs: view less the sign-off's derated timing
     - Input hold, eight inputs: view less the sign-off's derated timing
   * - A0, B0
     - -5.4 to +2.2
     - +3.5 to +10.6
     - -7.4 to -2.1
   * - Speed grade's base, revision 1
     - -2.4 to +3.9
     - -1.4 to +11.1
     - -18.8 to -3.1
   * - Derivative
     - -3.3 to +2.1
     - +2.9 to +11.8
     - -11.3 to -0.9

The clock-to-output, port-to-port and clock tree arcs follow the flat timing
without derates on the SPEF view, and the rest of their difference from the
sign-off is the derates. The input setup and hold times lie 14.5 to 38.1 ps
above that flat timing, so they carry part of the derates, but not all: the
chip's margins at the resolver's inputs must cover 7.4 ps of hold in A0 and
B0, 18.8 ps in the speed grade (``s_axi_wvalid``) and 11.3 ps in the
derivative, and 1.4 ps of setup in the speed grade (``rst_n`` against
``clk``), in addition to its own.

Each SPEF view holds every signal net of the database with two pins or more
(58,558 in A0) and every instance of the netlist (56,072 in A0, memories
included), as does the sign-off's extraction. Its capacitance is 6.6 to 6.7%
above the sign-off's in total and 14.6 to 14.7% at the median net. The
constraints views hold the project's clocks, periods, uncertainties, port
delays, case analysis, derates, loads, driving cells and transition limits
with the same values. Every port delay has another reference pin than the
sign-off's (796 on ``clk`` and 214 on ``aclk``), a register whose clock
arrives within 2.0 ps of the sign-off's at SS in A0.

Memories' typical timing
~~~~~~~~~~~~~~~~~~~~~~~~

The memories have a typical Liberty view only. The block's timing uses it
at SS, TT and FF with a delay derate of 0.90 early and 1.10 late and a check
derate of 1.10 on setup and hold (55 ps each), so every figure that rests on
a memory's own arcs is an estimate.

.. list-table:: Sign-off slack of the worst path into a memory: setup at SS, hold at FF (ps)
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Hold path
   * - A0
     - +130.1
     - +5.9
     - Session address register to a session memory's ``addr_in``
   * - B0
     - +130.1
     - +5.8
     - Session write data register to a session memory's ``wd_in``
   * - Speed grade's base, revision 1
     - +74.3
     - +10.2
     - Session write data register to a session memory's ``wd_in``
   * - Derivative
     - +117.0
     - +5.6
     - Session address register to a session memory's ``addr_in``

The hold checks are taken at 55 ps, the typical view's 50 ps derated by 10%.
In A0, the speed grade and the derivative the memory input is the block's
worst hold at FF, so an error in the memories' hold arcs as large as that
slack would make the block miss hold. B0's worst hold at FF, +2.8 ps, is the
scan input of a read data register of the AXI4-Lite slave, which has no
memory.

No port of the block reaches a memory without a register between them, so
none of the views' port arcs rests on the memories' timing. The
``min_clock_tree_path`` of ``clk`` ends at a memory's clock pin, whose
capacitance comes from the typical view. The block's worst setup slack at
every corner, in both modes, is set by paths without a memory.

Power
-----

The block's supply pins are its M7 straps. Its static drop limit of 3% per
rail at SS is shared with the chip's grid, since the two drops add, so the
chip team and the block agree on the block's share before chip sign-off.

Software
--------

Software should:

* place a group's members at consecutive adjacency indices, and spread the
  next hops that carry most traffic over the four banks (index bits [1:0]);
* write a fence after freeing an encapsulation or adjacency record, and wait
  for ``STATUS`` bit 0 to clear before giving the record to another
  subscriber;
* change the source MAC only while no lookups run, because its two registers
  are written one after the other and a lookup between the two writes sees a
  mix.

Speed grade 1.2 GHz
-------------------

The speed grade ``resolver_1g2`` is the same RTL laid out again for ``clk``
at 833 ps and ``aclk`` at 1,666 ps. Its ports, pin places, outline, memories
and supply straps are those of A0 and B0, so its LEF abstract has the same
pins and the same L, and a chip floorplan built for the steppings takes it
unchanged. Its cells, wires and clock tree are its own, so its views are its
own too: it is not a change of A0 and has no B0.

Port timing at 1.2 GHz: inputs on ``clk`` arrive at most 321 ps after the
clock at the block's registers (mean arrival), outputs on ``clk`` leave at
least 413 ps before the next edge, and AXI4-Lite ports have 825 ps each way
against ``aclk``. ``rst_n`` reaches ``req_ready`` with 69 ps between the two
ports in the block's budget. Hold uncertainty is 10 ps, 30 ps between the
clocks, as in B0, and the port skew between ``clk`` and ``aclk`` must stay at
most 20 ps, as for the steppings. Shift mode is the steppings'.

``make views`` under the grade (``make GRADE=1g2 views``, which ``make
signoff`` runs) writes its views into ``build/resolver_1g2/views/``, the same
files as for the steppings, from the grade's constraints.

Hand-off
--------

The hand-off holds five layouts: A0, B0, the speed grade's base with
spare cells, its revision 1 of the register map, and the derivative in a
351 x 337 um rectangle (``resolver_rect``) for the gateway's second die,
which carries revision 1 of the register map at 1.1 GHz. The RTL and
testbench (``rtl/``, ``tb/`` and ``tests/cases``) are committed and shared by
all five, and revision 1 and the derivative change them by the same patches.
``make signoff`` on a checkout builds every other item below from an empty
build folder.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
     - Speed grade 1.2 GHz, base with spare cells
     - Speed grade, revision 1
     - Derivative in a rectangle
   * - Routed database, DEF, GDS, netlist (``resolver.odb``, ``.def``,
       ``.gds``, ``.v``)
     - ``build/resolver/final/``
     - ``build/resolver_b0/final/``
     - ``build/resolver_1g2/final/``
     - ``build/resolver_1g2_m1/final/``
     - ``build/resolver_rect/final/``
   * - LEF, Liberty at SS, TT and FF, SPEF, SDC by mode
     - ``build/resolver/views/``
     - ``build/resolver_b0/views/``
     - ``build/resolver_1g2/views/``
     - ``build/resolver_1g2_m1/views/`` (``make revisions``)
     - ``build/resolver_rect/views/`` (``make derivatives``)
   * - Sign-off reports
     - ``build/signoff/resolver/``
     - ``build/signoff/resolver_b0/``
     - ``build/signoff/resolver_1g2/``
     - ``build/signoff/resolver_1g2_m1/``
     - ``build/signoff/resolver_rect/``
   * - Own checks
     - ``build/checks/`` (``make own-checks``)
     - ``build/checks_b0/`` (``make own-checks-b0``)
     - ``build/checks_1g2/`` (``make own-checks GRADE=1g2``)
     - ``build/checks_1g2_m1/`` (``make own-checks-m1``)
     - ``build/checks_rect/`` (``make own-checks DERIVATIVE=rect``)
   * - Constraints by mode (committed)
     - ``constraints/func.sdc``, ``shift.sdc``
     - ``constraints/b0/``
     - ``constraints/1g2/``
     - the base's
     - ``constraints/b0/``
   * - Change scripts and the grade's settings (committed)
     - none
     - ``flow/eco_b0.tcl`` (``make eco``)
     - ``flow/grade_1g2.tcl`` and ``designs/resolver_1g2.json``, which
       ``make designs`` generates from ``design.json``
     - ``flow/eco_m1.tcl``, ``eco_m1_route.tcl`` and ``eco_m1_final.tcl``
       (``make eco-m1``)
     - ``flow/derivative_rect.tcl`` and ``designs/resolver_rect.json``
   * - RTL and test changes (committed)
     - none
     - none
     - none
     - ``eco/rtl.patch`` and ``eco/bench.patch``, applied by ``make
       eco-copy`` to ``build/resolver_1g2_m1/copy``
     - the same patches, applied to ``build/resolver_rect/copy``

The B0 change runs on A0's routed database, and ``make check-eco`` prints its
counts against A0. ``make own-checks-b0`` gives B0's hold-buffer share in its
cell mix check (3.62% of the cell area). Revision 1 runs with its routing and
read-back stages on the base's routed database. It uses 10 spare gates and
changes 24 nets, which are listed in ``build/resolver_1g2_m1/spares_used.txt``
and ``changed_nets.txt``. ``make gds-layers`` compares its GDS with the
base's layer by layer.

Every layout orders its scan chains by its own placement, with the chain
counts and lengths of release 1.4, so test patterns made for release 1.4's
layouts do not apply to the layouts that the flow of ``d3eeb02`` builds.

The derivative's pins stand where they stand on the L, on the rectangle's
edges, and its abstract covers the whole rectangle on M1 to M7 (specification,
section Derivative in a rectangular outline). It is a layout of its own: its
netlist, timing views and figures are not A0's.

Software tells the two register maps apart by ``INFO`` bits [11:8]: 0 in
A0, B0 and the speed grade's base, 1 in revision 1 and in the derivative in a
rectangle (``resolver_rect``), where a write to
``STATUS`` or ``INFO`` returns SLVERR (interface description, section
Revisions of the register map). Revision 1 differs from the base in the
masks of M2, M3, M4, V1, V2 and V3 only. Its abstract and pins are the
base's, and its Liberty views differ in the timing of the changed paths.

Rebuilding the release
----------------------

Every delivered file is rebuilt from a checkout of the release commit. The
machine needs the tools that the README lists, the ASAP7 platform of
OpenROAD-flow-scripts under ``$FLOW_HOME`` and the sign-off command. From an
empty build folder::

   make signoff

builds synthesis, the A0 layout, the B0 change, the speed grade's layout,
its metal-only revision 1, the derivative in a rectangle and the views of all
five, runs the sign-off command on the five configurations and runs the
project's own checks on the five layouts. The stages are deterministic at
the pinned thread count, so a rebuild gives the same DEF and netlist, byte
for byte. Releases 1.0 to 1.4 share A0 and B0 and each builds its own speed
grade layout (section Releases gives the final DEFs). ``signoff
run signoff/resolver.toml --release`` and the same for ``resolver_b0``,
``resolver_1g2``, ``resolver_1g2_m1`` and ``resolver_rect`` then apply the
release bars to the built layouts.

Releases
--------

The RTL was frozen at commit ``8a23ea5``, and the outline (468 x 337 um) was
set from the placement of ``3d19610``, whose whole sign-off passed the
testbench, gate-level simulation, coverage, mutants, equivalence and the RTL
comparison. Since the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message, and coverage is part
of CI. The one change since, ``9342a4e``, makes ``s_axi_bvalid`` and
``s_axi_rvalid`` fall at the first edge at which ``s_axi_aresetn`` is sampled
low, as the AXI specification asks, which the testbench's copy from the
specification found.

Since release 1.4 the constraints also derate the memories' setup and hold
checks by 10% (``ca5f4ad``), the speed grade's route stage sizes up the
drivers of long tree nets (``d3eeb02``), and the interface and specification
state the latency, the command bounds, the byte strobes, ``STATUS`` after
``s_axi_aresetn`` and the other rules that the design holds, each figure
measured by ``make doc-probes``. With these changes the flow of ``d3eeb02``
builds five new layouts (final DEFs A0 ``89b205ba``, B0 ``8e8169fd``, base
``cd9f853f``, revision 1 ``4ea2ed14``, derivative ``db91d43b``), signed off
in the runs ``reset-a0``, ``reset-b0``, ``drivers-1g2``, ``drivers-m1`` and
``reset-rect`` (``runs/reset-derate.rst`` and ``runs/clock-drivers.rst``).
They are not yet a release.

A checkout of each release commit gives these final DEFs (SHA-256):

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - A0
     - B0
     - Speed grade 1.2 GHz
     - Derivative in a rectangle
     - Release run
   * - 1.0
     - ``25e398d``
     - ``5b0f2682``
     - ``d54c9786``
     - none
     - none
     - ``release-1.0``
   * - 1.1
     - ``c2e174c``
     - ``5b0f2682``
     - ``d54c9786``
     - ``78b9757d``, as laid out first
     - none
     - ``release-1.1``
   * - 1.2
     - ``d873d23``
     - ``5b0f2682``
     - ``d54c9786``
     - ``8e45bf2c``, recovered for power and area
     - none
     - ``release-1.2``
   * - 1.3
     - ``51f1065``
     - ``5b0f2682``
     - ``d54c9786``
     - ``f74b8753``, with spare cells (register map revision 0), and
       ``82115e40``, its metal-only revision 1 (register map revision 1)
     - none
     - ``release-1.3``
   * - 1.4
     - ``7218787``
     - ``5b0f2682``
     - ``d54c9786``
     - ``f74b8753`` and ``82115e40``, as in release 1.3
     - ``195f88e4`` (register map revision 1)
     - ``release-1.4``

Release 1.4
~~~~~~~~~~~

Release 1.4 (commit ``7218787``, run ``release-1.4``) hands over the four
layouts of release 1.3 unchanged and the derivative in a 351 x 337 um
rectangle (``resolver_rect``) for the gateway's second die. The derivative
is revision 1's RTL at A0's periods and budgets with B0's hold and
transition figures, in a rectangle of the L's area with every pin where it
stands on the L. Its session row and adjacency columns keep the L's places,
and its encapsulation memories stand along the south edge at the east end as
two facing pairs. It carries spare cells as the grade's base does (127
groups, 1.36% of the cell area, every register within 31 um of a group). Its
whole run ``rect-whole`` gave ``SIGNOFF PASS`` (setup +22.2 ps, hold at FF
+6.2 ps, IR drop 1.51%, 111.4 mW), and every own check passes on it (clock
slew 61.1 ps, utilization 46.7% of the rectangle, SLVT 0.68%, hold buffers
1.73% of the cell area, 12 chains 0.00% apart per clock). Revision 1's read
tap was confirmed from its timing to lie on input paths alone (``make
tap-paths``). A clean clone of the release commit rebuilt all five layouts
byte for byte and gave ``SIGNOFF PASS`` for the five levels, in ``make
signoff`` and in their release runs.

Closed in release 1.4:

* The derivative, signed off with its own checks and four further DRC draws.
* Revision 1's read tap, within the specification's rule for taps.
* The base's third and fourth further DRC draws, and revision 1's windows
  but 30,20.
* A short README with a targets column for each layout.
* One synthesis recipe for every level.

Release 1.3
~~~~~~~~~~~

Release 1.3 (commit ``51f1065``, run ``release-1.3``) hands over A0 and B0
as release 1.0 did, the speed grade's base with spare cells and its revision
1 of the register map. The base carries
138 groups of one mix of LVT gates with no flop (1,518 cells, 132.8 um2,
1.44% of the cell area). They are created after global placement and held
out of repair, and a group lies within 26 um of every register on paths
that cross no memory. An own check with two bad cases holds them to those
targets. The base meets every figure of release 1.2 and its recovery
targets, for which the grade's trees hold ``aclk`` back to ``clk`` again and
give the ``scan_en`` ends a hold margin of their own.

Revision 1 is given as patches to a copy of the RTL and testbench. A
testbench run fails on revision 0, and the testbench, coverage and mutants
pass on revision 1. The metal-only change rewires 12 spare gates and 28 nets
on M2 to M4 and V1 to V3. No cell is added, removed, moved or resized, and
every layer from V4 up is the base's.

The base (final DEF ``f74b8753``) and revision 1 (``82115e40``) each gave
``SIGNOFF PASS`` in a whole run with the grade's locked limits (runs
``1g2-spares`` and ``1g2-m1``, the latter with its frozen table and goals).
Every own check passes on both but the grade's chain ends. A0 and B0 were
rebuilt byte for byte after every change of a shared script, and review
items E1 to E7 were closed (design review).

On a clean clone of ``51f1065`` inside the project's folder, with an empty
build folder and an empty HOME, ``make signoff`` rebuilt all four layouts
byte for byte (final DEFs ``5b0f2682``, ``d54c9786``, ``f74b8753`` and
``82115e40``). It gave ``SIGNOFF PASS`` for the four levels and passed every
own check but the grade's chain ends. The release runs gave ``SIGNOFF PASS``
for ``resolver`` (29 checks), ``resolver_b0`` (30), ``resolver_1g2`` (29) and
``resolver_1g2_m1`` (30), the lock included (run ``release-1.3``).

Release 1.2
~~~~~~~~~~~

Release 1.2 (commit ``d873d23``, run ``release-1.2``) handed over the speed
grade's layout recovered for power and area (final DEF ``8e45bf2c``, run
``1g2-recovered``), which a checkout of that commit still builds. The
grade's power and area were first divided by group of cells (run
``1g2-power``, ``make power-groups``). Chains stitched by clock gate, a tree
built without the data paths and the flow's own threshold recovery followed,
all under the grade's settings (commits ``90abdfd`` to ``e2ab5b5``). Every
deciding run is recorded, failed ones too (record 1g2-recovery). Run
``1g2-recovered`` met every recovery target but the chain ends, with
``SIGNOFF PASS``. The own checks hold the grade to those targets under its
settings only, each with a bad case (``make own-checks-fail``), and passed
but for the chain ends (run ``own-checks-1g2r``).

A0 and B0 were rebuilt byte for byte after each change of a shared script.
The worst paths of the three layouts were read again (run ``worst-paths``),
and the grade's pictures and views were built and compared again (run
``compare-views-1g2r``). The sign-off folders of release 1.1's two runs
that wrote under other names are given in the table of runs (Runs), and the
lack of spare cells is written in the specification, section Power and area
recovery.

Release 1.1
~~~~~~~~~~~

Release 1.1 (commit ``c2e174c``, run ``release-1.1``) handed over A0, B0 and
the speed grade's first layout (final DEF ``78b9757d``, run ``1g2-whole``),
which a checkout of that commit still builds. The grade was laid out from
the frozen RTL by the same flow, with its own constraints written from the
released files, its own description and one setting of its own. Run
``1g2-whole`` on the layout of ``9ff62fc`` gave ``SIGNOFF PASS``, and the
grade's own checks passed in run ``release-1.1``. Its records, worst paths
(run ``worst-paths``), pictures, views and their comparison (run
``compare-views-1g2``) are all on the layout of ``9ff62fc``.

Release 1.1's flow rebuilt release 1.0's layouts byte for byte. The log
folders of the sign-off excerpts were written relative to the project
(commit ``d6d557f``). ``make signoff`` and the release runs of all three
levels ran on a clean clone of ``c2e174c``. Four further DRC draws on each
of A0, B0 and the grade's layout all passed (run ``drc-draws`` on the
layouts of ``96f54a4`` and ``9ff62fc``).

Release 1.0
~~~~~~~~~~~

Release 1.0 (commit ``25e398d``, run ``release-1.0``) handed over A0 and B0
at 1.1 GHz. Their figures come from the layouts that the flow of commit
``91de2ac`` builds, which ``make`` rebuilt byte for byte at ``96f54a4`` and
on clean clones of ``25e398d`` and of release 1.1. Both gave ``SIGNOFF
PASS`` in a whole run with the locked limits, the outline goal included
(runs ``closure-a0`` and ``closure-b0``), and every own check passed on both
layouts. The locked outline was met at 157,716 um2 in both whole runs, and
``scan_en`` was timed from its port in shift mode and met in both steppings.

The release also brought CI without the goals, with the testbench failing on
its own below the throughput targets (``make bench-rate-fails``), the
worst-path record, the L-shaped abstract and its check, and the comparison
of every view with its design (``make compare-views``). The release runs of
both steppings ran on a clean clone of ``25e398d``, and ``signoff/pending``
was empty at that release.
