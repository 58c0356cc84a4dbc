worst-paths
===========

The resolver's sign-off figure for setup (+20.5 ps) is the port path from
``rst_n`` to ``req_ready``, and its timing reports hold only the ten worst
paths, five for each clock. This record gives the worst routed path of each
kind inside the block for both steppings: setup at SS in both modes and hold
at FF. The layouts are those of commit ``96f54a4``, judged by the sign-off
runs ``closure-a0`` and ``closure-b0`` (final DEF SHA-256 ``5b0f2682`` for
A0, ``d54c9786`` for B0).

Method
------

``make worst-paths`` runs ``scripts/worst_paths.tcl`` once for each
stepping, mode and corner (eight sessions, four threads each, one after the
other, 59 to 77 s each and 9 minutes in all on these layouts). A session
reads the stepping's final DEF with the kit's LEF, the Liberty files named
in the sign-off's own session script for that mode and corner, and that run's ``effective.sdc`` and SPEF,
with on-chip variation and the recovery, removal and clock-gating checks
that the sign-off turns on. The tightest kind of each session has the
sign-off's worst slack for that mode and corner (setup +20.5 ps at SS on
both steppings, hold +4.8 ps on A0 and +0.7 ps on B0 at FF).
``scripts/worst_paths.py`` joins the sessions into
``build/paths/worst_paths.txt`` and checks each path report's slack line
against the table. The full report of every path is under
``build/paths/STEPPING/MODE_CORNER_CHECK/``, and every figure below comes
from these files.

The hold buffers are sorted in the shift-mode hold session. On these
layouts the functional session stopped at the count, as its check should:
the five buffers that the flow added on ``scan_en`` reach no timed end while
functional mode holds ``scan_en``. The target now counts in shift mode, and
it ran through on these layouts with the figures below (exit 0, 104 paths).

A session fails on an unknown path kind, a kind that finds no path, an
input it cannot read, a warning while reading the constraints or the
extraction, or a loaded driver left without parasitics. ``make worst-paths-fails`` shows three of
these turned down: an unknown kind, an extraction of another layout
(``tests/cases/worst_paths_bad.spef``) and a kind that finds no path
(``tests/cases/worst_paths_empty.tcl``).

.. list-table:: Path kinds
   :header-rows: 1

   * - Kind
     - From
     - To
   * - ``walker_to_bank``, ``bank_to_walker``
     - ``u_walk_cluster.g_walker[*]``, ``g_bank[*]``
     - ``u_walk_cluster.g_bank[*]``, ``g_walker[*]``
   * - ``session_gather``
     - ``u_session``
     - ``u_session.pair_data_q``, ``record_q``
   * - ``collector_to_rewrite``
     - ``u_collector``
     - ``u_rewrite``
   * - ``result_bus``
     - ``u_rewrite``, ``u_result_fifo``
     - ``u_result_fifo``, ``res_data`` ports
   * - ``clk_to_aclk``, ``aclk_to_clk``
     - registers and memories of one clock
     - registers, memories and clock-gate enables of the other
   * - ``memory_inputs``, ``memory_outputs``
     - any start, memories
     - memory pins, any end
   * - ``input_to_register``, ``register_to_output``, ``input_to_output``
     - input ports (clocks aside), registers and memories
     - registers, memories and clock-gate enables, output ports
   * - ``scan_input``
     - any start
     - ``SI`` pins

Scan inputs are left out of every kind but ``scan_input``, because the
timer times them in both modes (the case analysis on ``scan_en`` removes no
check) and their short stitches would otherwise stand for the logic paths.
The cell count includes the launching register or memory. The data path
runs from the launch clock pin, or from the input port after its external
delay, to the end, and the wire share is the delay from drivers to loads
over the data path delay. At an input port the first step is the modelled
driving cell (under 2 ps), which counts as cell delay.

Results
-------

Each entry is the slack in ps, then the cells on the data path and the
wire share.

.. list-table:: Setup at SS
   :header-rows: 1

   * - Kind
     - A0 func
     - B0 func
     - A0 shift
     - B0 shift
   * - ``walker_to_bank``
     - +84.7 (19, 2.2%)
     - +84.7 (19, 2.2%)
     - +9,175.7 (19, 2.2%)
     - +9,175.7 (19, 2.2%)
   * - ``bank_to_walker``
     - +131.8 (14, 3.4%)
     - +131.9 (14, 3.4%)
     - +9,222.8 (14, 3.4%)
     - +9,222.9 (14, 3.4%)
   * - ``session_gather``
     - +357.9 (10, 5.9%)
     - +357.8 (10, 5.9%)
     - +9,448.9 (10, 5.9%)
     - +9,448.8 (10, 5.9%)
   * - ``collector_to_rewrite``
     - +435.1 (8, 1.2%)
     - +435.0 (8, 1.2%)
     - +9,526.1 (8, 1.2%)
     - +9,526.0 (8, 1.2%)
   * - ``result_bus``
     - +131.2 (6, 9.7%)
     - +132.8 (6, 9.7%)
     - +6,672.2 (6, 9.7%)
     - +6,673.8 (6, 9.7%)
   * - ``clk_to_aclk``
     - +284.8 (13, 0.5%)
     - +284.8 (13, 0.5%)
     - +9,375.8 (13, 0.5%)
     - +9,375.8 (13, 0.5%)
   * - ``aclk_to_clk``
     - +185.8 (17, 9.0%)
     - +185.9 (17, 9.0%)
     - +9,276.8 (17, 9.0%)
     - +9,276.9 (17, 9.0%)
   * - ``memory_inputs``
     - +112.7 (15, 2.0%)
     - +112.7 (15, 2.0%)
     - +9,203.7 (15, 2.0%)
     - +9,203.7 (15, 2.0%)
   * - ``memory_outputs``
     - +382.0 (5, 2.1%)
     - +383.2 (5, 1.9%)
     - +9,473.0 (5, 2.1%)
     - +9,474.2 (5, 1.9%)
   * - ``input_to_register``
     - +130.7 (26, 11.8%)
     - +130.2 (26, 11.8%)
     - +5,426.7 (29, 8.3%)
     - +5,372.6 (32, 7.5%)
   * - ``register_to_output``
     - +107.8 (7, 15.7%)
     - +109.4 (7, 15.7%)
     - +6,494.6 (14, 11.1%)
     - +6,495.1 (14, 11.1%)
   * - ``input_to_output``
     - +20.5 (3, 1.6%)
     - +20.5 (3, 1.6%)
     - +3,911.5 (3, 1.6%)
     - +3,911.5 (3, 1.6%)
   * - ``scan_input``
     - +137.5 (10, 2.0%)
     - +135.9 (10, 2.0%)
     - +6,578.5 (10, 2.0%)
     - +6,576.9 (10, 2.0%)

.. list-table:: Hold at FF, func mode
   :header-rows: 1

   * - Kind
     - A0
     - B0
   * - ``walker_to_bank``
     - +41.2 (3, 2.6%)
     - +36.2 (3, 2.6%)
   * - ``bank_to_walker``
     - +43.1 (3, 2.9%)
     - +38.1 (3, 2.9%)
   * - ``session_gather``
     - +39.5 (4, 0.9%)
     - +34.5 (4, 0.9%)
   * - ``collector_to_rewrite``
     - +17.7 (2, 0.7%)
     - +12.7 (2, 0.7%)
   * - ``result_bus``
     - +23.6 (2, 1.7%)
     - +18.6 (2, 1.7%)
   * - ``clk_to_aclk``
     - +55.8 (8, 1.2%)
     - +50.8 (8, 1.2%)
   * - ``aclk_to_clk``
     - +21.9 (2, 1.6%)
     - +17.0 (2, 1.6%)
   * - ``memory_inputs``
     - +5.5 (2, 2.8%)
     - +4.6 (2, 8.4%)
   * - ``memory_outputs``
     - +125.2 (4, 0.2%)
     - +120.2 (4, 0.2%)
   * - ``input_to_register``
     - +4.8 (3, 17.9%)
     - +0.7 (3, 17.9%)
   * - ``register_to_output``
     - +54.2 (3, 2.3%)
     - +49.2 (3, 2.3%)
   * - ``input_to_output``
     - +23.6 (3, 3.0%)
     - +18.6 (3, 3.0%)
   * - ``scan_input``
     - +8.7 (1, 0.2%)
     - +3.7 (1, 0.2%)

Hold at FF in shift mode gave the same path and figures for every kind on
both steppings. At SS, B0 has the same paths as A0 and is within 1.6 ps of it
on every kind but the shift-mode ``input_to_register``, the path from
``scan_en`` to an SE pin, which has 32 cells in B0 against 29 and 54.1 ps
less slack. At FF, B0's 5 ps more hold uncertainty shows as 4.1 to 5.0 ps
less slack on every kind but ``memory_inputs`` (0.9 ps less), where its change added three hold buffers and the worst path
moved to a bank's write data (``port_data[37]`` to ``wd_in[37]``). Some
report lines of the tightest paths are in ``excerpts/worst-paths.txt``:

::

                       0.0273    0.0049    0.3304 ^ u_walk_cluster.g_walker[0].u_walker.member$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        4    4.4444    0.0733    0.1166    0.4471 v u_walk_cluster.g_walker[0].u_walker.member$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       18   15.7311    0.0471    0.0244    0.5218 v _41895_/Y (INVx5_ASAP7_75t_SL)
                       0.0408    0.0009    1.0594 ^ u_walk_cluster.g_bank[3].u_bank.grant[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                           0.0847   slack (MET)

                       0.0132    0.0005    0.1736 ^ u_walk_cluster.g_walker[15].u_walker.triple[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.1736 v input external delay
                       0.0146    0.0022    0.2138 v u_ingress.skid_data_q[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                       0.0241    0.0002    0.1993 ^ u_ingress.skid_data_q[32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0048   slack (MET)

Hold buffers
------------

The flow names its hold buffers ``hold_`` and a number
(``flow/hold_buffers.tcl``). Each was traced forward through the netlist to
the timing ends it reaches, and counted once under the first of these kinds
among its ends: a scan input, a memory pin, an end of a hold path between
``clk`` and ``aclk`` (ports included), any other end.

The count was taken in the shift-mode hold sessions, because the functional
session stops on these layouts with ``hold buffer hold_1315 reaches no timing
end``. The shift-mode repair put five buffers (``hold_1315`` to
``hold_1319``) between the ``scan_en`` input buffer and the SE pin of
``u_update.u_axi_slave.address_held[0]``, and with ``scan_en`` held at 0 they
reach no end. In shift mode ``scan_en`` is timed against ``clk``, so these
five count as crossing buffers. 51 buffers on A0 reach ends of more than one
kind. A0's 230.85 um2 are 2.8% of its cell area (8,299.5 um2).

.. list-table::
   :header-rows: 1

   * - Kind of end
     - A0 buffers
     - A0 area (um2)
     - B0 buffers
     - B0 area (um2)
   * - Scan input
     - 2,290
     - 176.48
     - 2,290
     - 176.48
   * - Memory pin
     - 507
     - 38.68
     - 510
     - 38.90
   * - ``clk``/``aclk`` crossing
     - 25
     - 2.20
     - 25
     - 2.20
   * - Other
     - 163
     - 13.49
     - 163
     - 13.49
   * - Total
     - 2,985
     - 230.85
     - 2,988
     - 231.07

The scan-input buffers pad 2,041 scan inputs. Of these, 1,961 are driven by
a scan flop behind another clock gate than their own, 79 by one behind the
same gate and one not by a scan flop. Counted by the first end each buffer
reaches, the result buffer's storage (``u_result_fifo.g_entry[*]``, one
clock gate for each entry) holds 1,149 of the 2,290 buffers, the walkers 413
and ``u_rewrite`` 167.

What to try first
-----------------

The tightest setup path is the port path from ``rst_n`` to ``req_ready``
(+20.5 ps), three SLVT cells in 58.5 ps, 1.6% of it wire delay. Its 79 ps
come from the port budgets in the specification, so the layout has little
left to give on it. Inside the block the tightest is ``walker_to_bank``
(+84.7 ps on both steppings), 19 cells in 729.0 ps with 2.2% wire delay.
The ``member`` flop (SDFHx1, 116.6 ps to its output) and the two inverters
that spread it to 18 loads take 191 ps of that. Every kind inside the block
has at least 64 ps more than the port path, so setup gives no reason to
change the layout.

The tightest hold path is at an input, from ``req_data[32]`` to
``u_ingress.skid_data_q[32]`` (+4.8 ps on A0, +0.7 ps on B0), three cells
in 40.3 ps. The capturing flop is behind a clock gate, and its clock arrives
25.7 ps after that of the register that the input's hold delay refers to.
No hold buffer is on the path, and it sets B0's hold figure. A hold buffer
after the ``req_data`` input buffers would be tried first.

The hold buffers are mostly on scan stitches between flops behind different
clock gates. Both modes time these stitches alike, so the padding is what
shift needs and leaving scan inputs out of the functional hold repair would
not remove it. The chains are stitched by position within a band of each
clock domain (``flow/scan_stitch.tcl``). Ordering each band by clock gate
before position, so that a chain leaves a gate's group once, would be tried
first, starting with the result buffer's storage. The memory pins (50 ps
hold time at ``wd_in[16]``) hold a path only 0.7 ps behind the tightest on
A0, so their buffers are not the place to save area.

Not covered
-----------

Only the worst path of each kind was read, at SS for setup and at FF for
hold. TT was not read, nor hold at SS or setup at FF. The crossing kinds
start at registers and memories only, so input ports clocked by the other
clock show in the port kinds. The hold-buffer kinds come from the ends
each buffer reaches under the shift constraints, not from the path that made
the repair add it. The suggested changes were not tried.

Speed grade 1.2 GHz
-------------------

``make worst-paths`` runs the same sessions on the speed grade's final DEF
with the extraction and constraints of its last whole run, beside A0 and B0
(``PATHS_A0_RUN=build/signoff/closure-a0
PATHS_B0_RUN=build/signoff/closure-b0``, two sessions at a time at two
threads each). Release 1.2's layout (final DEF SHA-256 ``8e45bf2c``, with
the extraction of run ``1g2-swap-whole`` on that layout) gave exit 0 with
168 paths from three layouts, A0's and B0's rows as in the tables above. The
kind ``scan_output`` (registers to ``scan_out``) was added for this run, with
+107.8 ps of setup at SS in A0 and +109.4 ps in B0. The grade's figures,
slack in ps (cells on the data path, wire share):

.. list-table:: Speed grade 1.2 GHz, release 1.2, func mode
   :header-rows: 1

   * - Kind
     - Setup at SS (833 ps)
     - Hold at FF (10 ps; 30 ps between the clocks)
   * - ``walker_to_bank``
     - +50.7 (23, 2.6%)
     - +31.1 (4, 4.2%)
   * - ``bank_to_walker``
     - +75.8 (16, 3.4%)
     - +28.5 (3, 3.1%)
   * - ``session_gather``
     - +225.9 (11, 3.3%)
     - +28.0 (3, 1.0%)
   * - ``collector_to_rewrite``
     - +376.2 (8, 2.4%)
     - +18.3 (2, 0.8%)
   * - ``result_bus``
     - +84.5 (9, 9.9%)
     - +17.9 (4, 2.8%)
   * - ``clk_to_aclk``
     - +241.7 (10, 1.1%)
     - +32.6 (5, 0.6%)
   * - ``aclk_to_clk``
     - +32.0 (25, 1.2%)
     - +27.8 (5, 4.8%)
   * - ``memory_inputs``
     - +83.5 (15, 3.4%)
     - +8.4 (3, 1.7%)
   * - ``memory_outputs``
     - +235.9 (7, 4.0%)
     - +129.2 (3, 0.3%)
   * - ``input_to_register``
     - +80.8 (14, 11.0%)
     - +5.2 (3, 12.3%)
   * - ``register_to_output``
     - +84.5 (9, 9.9%)
     - +48.1 (3, 1.2%)
   * - ``input_to_output``
     - +12.1 (3, 1.6%)
     - +17.9 (3, 2.9%)
   * - ``scan_input``
     - +129.6 (11, 6.1%)
     - +9.6 (1, 0.6%)
   * - ``scan_output``
     - +94.4 (11, 10.5%)
     - +71.7 (5, 8.0%)

The grade's setup figure is still the port path ``rst_n`` to ``req_ready``
(+12.1 ps of the 69 ps that the budgets leave it). Inside the block the
tightest setup path is the crossing from ``aclk`` to ``clk`` (+32.0 ps,
``u_update.u_command_queue.g_entry[0].word[129]`` to
``u_walk_cluster.g_bank[3].u_bank.port_data[3]``, with 50 ps of setup
uncertainty between the clocks), since the threshold recovery gave the
other paths' slack back down to about 20 ps in the flow's estimate. The
worst crossing hold at FF is +27.8 ps from ``aclk`` to ``clk`` and +32.6 ps
from ``clk`` to ``aclk``, and the worst input hold +5.2 ps (``req_data[37]``
to ``u_ingress.skid_data_q[37]``), the grade's worst hold. The closest
memory path is a session memory's write data, +8.4 ps at FF, which rests on
the memory's typical view. Shift-mode setup is above +3,900 ps for every
kind, and shift-mode hold at FF gave the same figures as functional mode.

The grade's 1,858 hold buffers (151.1 um2, 1.7% of the cell area) serve 647
scan inputs, 418 memory pins, 352 crossings and 441 other ends; 114 of them
serve ends of more than one kind. 477 scan inputs are padded, 312 of them
launched from behind another clock gate and 164 behind the same one.

Release 1.1's layout (final DEF SHA-256 ``78b9757d``, run ``1g2-whole``)
gave these figures, before the recovery:

.. list-table:: Speed grade 1.2 GHz, release 1.1, func mode
   :header-rows: 1

   * - Kind
     - Setup at SS (833 ps)
     - Hold at FF (10 ps; 30 ps between the clocks)
   * - ``walker_to_bank``
     - +138.7 (19, 5.4%)
     - +37.1 (6, 3.0%)
   * - ``bank_to_walker``
     - +140.9 (15, 3.5%)
     - +34.0 (3, 2.9%)
   * - ``session_gather``
     - +221.0 (12, 2.7%)
     - +39.1 (4, 1.0%)
   * - ``collector_to_rewrite``
     - +383.5 (8, 3.0%)
     - +10.1 (2, 2.7%)
   * - ``result_bus``
     - +21.2 (9, 6.5%)
     - +26.6 (3, 5.8%)
   * - ``clk_to_aclk``
     - +255.5 (10, 1.3%)
     - +38.2 (5, 4.4%)
   * - ``aclk_to_clk``
     - +146.3 (13, 3.8%)
     - +15.3 (3, 5.3%)
   * - ``memory_inputs``
     - +144.7 (15, 4.4%)
     - +9.6 (2, 1.9%)
   * - ``memory_outputs``
     - +276.9 (5, 7.0%)
     - +135.9 (3, 0.3%)
   * - ``input_to_register``
     - +39.4 (11, 7.3%)
     - +3.6 (3, 14.1%)
   * - ``register_to_output``
     - +21.2 (9, 6.5%)
     - +42.6 (3, 1.5%)
   * - ``input_to_output``
     - +12.1 (3, 1.7%)
     - +17.9 (3, 2.9%)
   * - ``scan_input``
     - +113.8 (8, 2.1%)
     - +5.7 (2, 0.3%)

A session of the kind ``scan_output`` alone on that layout, with the
extraction of ``1g2-whole``, gave +77.2 ps of setup at SS (11 cells, 17.7%
wire, ``u_update.u_command_queue.g_entry[0].word[129]`` to
``scan_out[11]``).

In release 1.1 the walker and bank loop was not the grade's tightest path: setup repair at
833 ps took ``walker_to_bank`` to +138.7 ps, where A0's layout would have
kept +8.7 ps at the shorter period (+84.7 ps less 76 ps). The tightest paths inside the block were
the result bus into ``res_data`` (+21.2 ps, ``u_result_fifo.output_q[314]``
to ``res_data[314]``, with the 413 ps output budget), and the grade's figure
was the port path ``rst_n`` to ``req_ready`` (+12.1 ps of the 69 ps that the
budgets leave it). The worst crossing hold at FF is +15.3 ps from ``aclk`` to
``clk`` (``u_update.u_command_queue.g_entry[0].word[131]`` to
``u_rewrite.port_addr_q[2]``) and +38.2 ps from ``clk`` to ``aclk``, both
after the 30 ps of hold uncertainty between the clocks. Shift-mode setup is
above +3,900 ps for every kind.

The grade's 5,978 hold buffers (496.6 um2, 5.3% of the cell area) serve
4,649 scan inputs, 425 memory pins, 401 crossings and 503 other ends. The
scan inputs and the crossings take the growth against A0: the 10 ps hold
uncertainty raises every scan stitch's target, and the 30 ps between the
clocks every crossing's. 2,829 of the 2,975 padded scan inputs are launched
from behind another clock gate.

Release 1.3
-----------

``make -j2 worst-paths THREADS=2`` on the four layouts of release 1.3: A0
and B0 with the extraction of runs ``resolver`` and ``resolver_b0`` (the same
DEFs as above), the grade's base with spare cells (final DEF ``f74b8753``,
run ``1g2-spares``) and its revision 1 (``82115e40``, run ``1g2-m1``) gave
exit 0 with 224 paths; the whole table is
``runs/excerpts/worst-paths-1.3.txt``. Slack in ps, cells on the data path:

.. list-table:: Speed grade 1.2 GHz, release 1.3, func mode
   :header-rows: 1

   * - Kind
     - Base, setup at SS
     - Revision 1, setup at SS
     - Base, hold at FF
     - Revision 1, hold at FF
   * - walker_to_bank
     - +39.3 (21)
     - +39.3 (21)
     - +43.9 (4)
     - +43.9 (4)
   * - aclk_to_clk
     - +31.5 (19)
     - +31.5 (19)
     - +37.5 (6)
     - +37.5 (6)
   * - clk_to_aclk
     - +260.6 (10)
     - +260.6 (10)
     - +30.3 (6)
     - +30.4 (6)
   * - memory_inputs
     - +78.8 (15)
     - +78.7 (15)
     - +9.1 (2)
     - +9.1 (2)
   * - input_to_register
     - +74.8 (13)
     - +3.2 (18)
     - +9.3 (4)
     - +10.3 (3)
   * - input_to_output
     - +12.1 (3)
     - +12.1 (3)
     - +17.8 (3)
     - +17.8 (3)
   * - scan_output
     - +98.4 (11)
     - +100.2 (11)
     - +74.3 (4)
     - +73.3 (4)

The tightest path inside the block is ``aclk`` to ``clk`` at +31.5 ps, and
the worst crossing hold at FF is ``clk`` to ``aclk`` at +30.3 ps (base) and
+30.4 ps (revision 1), both after 30 ps of uncertainty; with ``aclk`` held
back to ``clk`` the ``aclk`` to ``clk`` hold rose from +27.8 to +37.5 ps.
Revision 1 changes one kind alone: ``input_to_register`` is its read path
from ``s_axi_araddr[0]`` to ``s_axi_rdata[8]``, +3.2 ps, the revision's
worst setup. The 2,697 hold buffers of the base and of revision 1 serve 711
scan inputs, 675 memory pins, 789 crossings and 522 other ends (release 1.2:
647, 418, 352 and 441).

Release 1.4
-----------

The derivative in a rectangle (final DEF ``195f88e4``, run ``rect-whole``),
with its four sessions (``make -j2 THREADS=2`` of the targets under
``build/paths/rect``), gave exit 0. Slack in ps, cells on the data path:

.. list-table:: Derivative in a rectangle, func mode
   :header-rows: 1

   * - Kind
     - Setup at SS
     - Hold at FF
   * - walker_to_bank
     - +53.8 (20)
     - +35.9 (4)
   * - bank_to_walker
     - +139.1 (12)
     - +32.1 (3)
   * - collector_to_rewrite
     - +453.4 (7)
     - +17.2 (2)
   * - result_bus
     - +113.6 (6)
     - +25.9 (3)
   * - aclk_to_clk
     - +86.5 (18)
     - +20.7 (5)
   * - clk_to_aclk
     - +310.3 (12)
     - +37.8 (7)
   * - memory_inputs
     - +115.4 (14)
     - +9.3 (3)
   * - input_to_register
     - +123.8 (10)
     - +6.2 (2)
   * - input_to_output
     - +22.2 (3)
     - +17.9 (3)
   * - scan_output
     - +139.1 (6)
     - +96.0 (6)

The tightest path between units is walker to bank at +53.8 ps (the tightest
of all inside the block, +24.0 ps, lies within one walker, from its hash to
its septuple register, which no kind covers). The result bus keeps +113.6 ps
from the skid buffer to the result ports and +25.9 ps of hold, and the worst
crossing hold at FF is ``aclk`` to ``clk`` at +20.7 ps after 30 ps of
uncertainty, with ``aclk`` held back to ``clk`` by six balance buffers. The
1,963 hold buffers serve 605 scan inputs, 648 memory pins, 444 crossings
and 266 other ends; 515 scan inputs are padded, 324 of them at a step
between clock gates. On the release clone of ``7218787``, after its ``make
signoff``, ``make -j2 worst-paths THREADS=2`` ran all five layouts with the
extraction of that build's whole runs and gave exit 0 with 280 paths in 12
min (``runs/excerpts/worst-paths-1.4.txt``). Every line of release 1.3's
table reappears in it unchanged, with the derivative's columns added, so
the four earlier layouts' paths are those above.

Layouts of 2682aeb
------------------

``make worst-paths`` on the five layouts that the flow of ``2682aeb`` builds,
with the extractions of the whole runs ``reset-a0``, ``reset-b0``,
``reset-1g2``, ``reset-m1`` and ``reset-rect``, gave 280 paths
(``runs/excerpts/worst-paths-reset.txt``). Under the memories' 55 ps hold
check the memory inputs keep +5.9 (A0), +5.8 (B0), +10.2 (base and revision
1) and +5.6 ps (derivative) at FF, and their hold buffers grew to 763 in A0
and 1,499 in the derivative. The worst crossing hold at FF is +20.3 (A0),
+15.3 (B0), +34.3 (base and revision 1) and +18.5 ps (derivative), each
``aclk`` to ``clk``. B0's worst hold of all, +2.8 ps at FF, is a scan input
of the AXI4-Lite slave's read data register.
