1g2-first
=========

The first layouts of the speed grade 1.2 GHz: the released RTL and flow
with the grade's constraints (``constraints/1g2``), built by ``make
GRADE=1g2`` in ``build/resolver_1g2`` at 8 threads.

Constraints not read by synthesis (commit ``98442c6``)
------------------------------------------------------

The grade's functional constraints read B0's, which read A0's. Synthesis
confines a constraints file to its own folder, so the first run could not
read B0's file: synthesis only warned that it could not read
``constraints/1g2/../b0/func.sdc``, found no timed path, and built the
netlist for area (40,635 cells).

The flow went on to 62,415 placed cells and -35.3 ps at placement before the
run was stopped. Synthesis now lets the constraints read any file of the
project, and the synthesis stage fails when synthesis could not run a
constraint line (tools change of ``3e9fdcf``; its test exits 1 on the log of
this run). With the constraints read, synthesis estimates the 833 ps clock
missed by 22 ps on ``rst_n`` to ``req_ready`` (38,935 cells), which the
layout closes.

Run ``1g2-first`` (commit ``3e9fdcf``)
--------------------------------------

The flow as released, with the grade's constraints. Sign-off of timing,
electrical limits and clocks (``signoff run signoff/resolver_1g2.toml --only
slack,electrical,clocks``, folder ``build/signoff/g1-timing``):

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_wdata[15], s_axi_wdata[19]
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.833 setup_slack_ns=0.012021 hold_slack_ns=0.002802

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``closure-a0``, 909 ps)
     - ``1g2-first`` (833 ps)
   * - Placed cells, SLVT
     - 50,556, 2,444
     - 57,968, 5,126
   * - Hold buffers after CTS, after global routing
     - 1,320, 2,985
     - 3,002, 5,978 (5.3% of cell area)
   * - Setup at SS, worst
     - +20.5 ps, ``rst_n`` to ``req_ready``
     - +12.0 ps, ``rst_n`` to ``req_ready``
   * - Setup at SS inside the block
     - +84.7 ps (walker ``member`` to bank ``grant``)
     - +22.1 ps (walker 14 ``hash`` to ``septuple``)
   * - Hold at FF (5 ps; 10 ps uncertainty)
     - +4.8 ps
     - +2.8 ps, ``req_data[36]`` to ``u_ingress.skid_data_q[36]``

The layout tool's own reports read setup about 50 ps worse than sign-off on
the port path (-36.9 ps after routing) and hold 12 ps worse, as on A0. Setup
repair takes buffers out; in this layout it took the port buffers of
``s_axi_wdata[15]`` and ``[19]``, whose loads then hung on the port.
