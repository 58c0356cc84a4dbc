signoff-a0
==========

The second whole sign-off ran on the layout of ``layout-fix`` (commit
``972a472``), in both modes at SS, TT and FF, with ``signoff run
signoff/resolver.toml --record``. It took 13.5 minutes and ended with
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults
and record had nothing to judge. The report's lines are in
``excerpts/signoff-a0.txt`` and its figures in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``first-signoff``
     - ``signoff-a0``
   * - Verdict
     - FAIL (structure, crossings, ir, drc)
     - PASS
   * - Setup slack, worst
     - +22.3 ps
     - +20.6 ps (``rst_n`` to ``req_ready``, SS)
   * - Hold slack at SS, TT and FF
     - +32.5, +21.5, +9.1 ps
     - +23.5, +18.1, +5.8 ps
   * - Static drop, VDD and VSS
     - 5.37%, 5.48%
     - 2.14%, 2.19% (at ``u_collector.u_result.u_macro``)
   * - DRC markers beyond a stock block's
     - 1,150
     - 0
   * - Clock skew, port register skew
     - 51.8, 20.3 ps
     - 50.2, 18.9 ps
   * - Clock slew at TT, sign-off's bar
     - 34.3 ps
     - 38.7 ps
   * - Power on the workload
     - 112.1 mW
     - 111.4 mW
   * - Cell area
     - 8,468.5 um2
     - 8,366.1 um2

The DRC run drew 320 of the die's 1,598 windows, as sign-off does by default.
Other draws (``--seed``) were not run.

The project's own checks ran on the same layout (``make own-checks``). Scan
shift through all twelve chains, known controls after reset, SLVT share
(7.6%), hold-buffer share (3.6% of cell area, 3,789 cells) and the utilization
of the L (46.5%) passed. Clock slew failed at one pin::

  FAIL shift SS: 1 clock pins over 80 ps, the worst 88.5 ps at memory_clock19041/A
  FAIL shift TT: 1 clock pins over 80 ps, the worst 83.5 ps at memory_clock19041/A
  FAIL shift FF: 1 clock pins over 80 ps, the worst 81.8 ps at memory_clock19041/A

(the same in ``func``). ``memory_clock19041`` is the buffer in front of one
memory's clock pin. The flow feeds each memory from a register-tree net
chosen for its arrival, and gives a feed beyond 40 um (``memory_clock_reach``)
one repeater at the feed's end. Two encapsulation memories were fed from
nets 133 and 145 um away, so one repeater drove over 100 um of wire. The
run ``memory-feeds`` mends this.
