1g2-keep
========

Second layout of the speed grade, to mend the port buffers that setup repair
took out in ``1g2-first``: every port buffer, once sized by the first
transition repair, was kept out of all later repairs (uncommitted trial on
``c5f8f9a``; the code is not in the flow). Built at 8 threads. Sign-off of
timing, electrical limits and clocks (folder ``build/signoff/g2-timing``):

::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.000439 ns (at least 0), scan_in[11] to u_update.u_axi_slave.address_held[0]$_DFFE_PP_/SI; 1 of 23691 endpoints miss, by 0.000439 ns in all
           fail output_setup/func/SS: -0.047351 ns (at least 0), u_update.u_command_queue.g_entry[0].word[129]$_DFF_P_/QN to scan_out[11]; 1 of 373 endpoints miss, by 0.04735 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - ``1g2-first``
     - ``1g2-keep``
   * - Port buffers
     - 2 ports on logic
     - every port buffered (505 kept)
   * - Setup at SS, worst
     - +12.0 ps
     - -47.4 ps, ``scan_out[11]`` from an ``aclk`` flop
   * - Mean ``aclk`` arrival at SS
     - 322 ps
     - 402 ps
   * - Hold buffers after global routing
     - 5,978
     - 4,140
   * - Hold at FF
     - +2.8 ps
     - +4.5 ps

The failing path starts at a command queue flop on ``aclk`` and ends at a
port timed on ``clk``; the ``aclk`` tree came out 80 ps later at SS than in
``1g2-first``, and the scan output's buffer, held at its first size, could
not make that up. The trial was dropped for a narrower mend
(``runs/1g2-restore.rst``).
