1g2-restore and 1g2-whole
=========================

The speed grade's layout that is signed off. It is ``1g2-first`` with one
change of the grade's settings (``flow/grade_1g2.tcl``, commit ``9ff62fc``):
after the last repair at global routing, an input port whose net still
reaches a logic pin gets a port buffer again, placed at the pin
(``restore_port_buffers`` in ``flow/route.tcl``; the release's settings leave
it off, so A0 and B0 rebuild byte for byte). The stages before routing are
those of ``1g2-first`` and gave the same databases.

The routing stage restored three ports::

   port buffer restored on s_axi_araddr[2] for 1 pins
   port buffer restored on s_axi_wdata[15] for 1 pins
   port buffer restored on s_axi_wdata[19] for 1 pins
   port buffers restored: 3

``1g2-restore``: timing, electrical limits and clocks (folder
``build/signoff/g3-timing``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.833 setup_slack_ns=0.012089 hold_slack_ns=0.003608

``1g2-whole``: the whole run with ``--record`` (folder
``build/signoff/g3-whole``; excerpt ``runs/excerpts/1g2-whole.txt``) gave
``SIGNOFF PASS resolver_1g2: 28 passed``, the lock, the bench at 833 ps,
gate-level simulation, coverage, mutants, equivalence, DRC on the sampled
windows, LVS and the goals included.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``1g2-first``
     - ``1g2-restore`` / ``1g2-whole``
   * - Port buffers
     - 2 ports on logic
     - every port buffered
   * - Setup at SS, worst; inside the block
     - +12.0 ps; +22.1 ps
     - +12.1 ps (``rst_n`` to ``req_ready``); +22.4 ps (walker 14 ``hash``
       to ``septuple``)
   * - Hold at SS, TT, FF (10 ps uncertainty)
     - +14.6, +10.0, +2.8 ps
     - +16.5, +9.3, +3.6 ps (``req_data[36]`` to
       ``u_ingress.skid_data_q[36]``)
   * - Setup of ``scan_en`` in shift mode, SS
     - +4,485 ps
     - +4,488 ps
   * - Routed cells, hold buffers
     - 65,391, 5,978
     - 65,394, 5,978 (5.3% of cell area)
   * - Power, workload at 833 ps, SS
     - not run
     - 123.1 mW (A0: 111.3 mW at 909 ps)
   * - Static IR drop, SS
     - not run
     - 2.34% VDD, 2.38% VSS, at ``u_collector.u_result.u_macro``
   * - Clock slew (sign-off), skew
     - 39.7 ps, 55.1 ps
     - 39.6 ps, 55.3 ps

The final DEF (SHA-256 ``78b9757d``) and netlist (``44d76a00``) came out the
same when ``make GRADE=1g2 final`` was run again at 4 threads, the make
default, in another clone. In that clone ``make final eco`` of the same
commit rebuilt A0 and B0 with the released DEFs (``5b0f2682``,
``d54c9786``).

Own checks
----------

``make own-checks GRADE=1g2`` on this layout (run ``own-checks-1g2``, the
scripts of ``9ff62fc``) passed the scan shift through all 12 chains, the
reset run on RTL and netlist, the clock slew in both modes (worst 77.4 ps at
SS, against 80 ps) and the cell mix (SLVT 20.6%, hold buffers 5.30% of the
cell area), and failed the floorplan check::

   FAIL chain 0 ends after 776 flops
   FAIL 111 of 10613 scan flops are on no chain
   floorplan check: FAIL

The netlist's chain trace had found 887 flops on chain 0, and the shift run
of the same netlist passed. The DEF trace stopped at a ``CKINVDCx16`` that
setup repair had put on the link, since it passed only cells named
``BUF``, ``HB`` and ``INV``. From ``bc394bc`` it passes the clock inverters
too, and the floorplan check passes on this layout (utilization 47.35%,
eleven chains of 887 flops and one of 856, abstract matching) and on A0 and B0. The
whole set passed on the clean clone of release 1.1 (run ``release-1.1``).
