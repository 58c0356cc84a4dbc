first-place
===========

The first placement ran on the RTL as it stood before the first RTL commit,
with 12 walkers. Synthesis gave 28,439 cells (8,317 registers, 48,076 um2 with
the macros). After placement the worst setup slack at SS was -140.5 ps, with
four failing endpoints and a TNS of -438.1 ps. All four were port paths of
the AXI4-Lite side::

  end                              start           slack   allowed  launch
  u_update.u_engine.axi_reset_q/D  s_axi_aresetn   -140.5   909.0    900.0
  s_axi_wready                     s_axi_aresetn   -122.4  1818.0    900.0
  s_axi_arready                    s_axi_aresetn    -85.3  1818.0    900.0
  s_axi_awready                    s_axi_aresetn    -84.5  1818.0    900.0
  req_ready                        rst_n             -5.5   909.0    350.0

Diagnosis. The update engine registered ``s_axi_aresetn`` in ``clk``. The
port arrives 900 ps after an ``aclk`` edge and the next ``clk`` edge comes
909 ps after it, so the path had 9 ps for the input buffer, the wire and the
setup time. The AXI4-Lite readies were formed from the valid inputs and the
reset port, a path from input port to output port with 1818 - 900 - 900 - 30 =
-12 ps before any gate. Neither can be met by the layout.

Fix. The engine now takes the ``aclk`` domain's own reset register, one
``clk`` cycle later, which the reset sweeps of the update unit showed to be
safe. The AXI4-Lite readies became plain registers, with a one-entry holding
register for a lone address or data beat, and the interface and the
specification were changed to say so. ``req_ready`` stays the ready register
ANDed with ``rst_n``, with its 79 ps budget, and met once the two pins were
placed side by side (``trial-place``: +19.6 ps on that path).

The result port's 2:1 output select was the latest path of synthesis (-133
to -142 ps by synthesis's own layout estimate) and was replaced by an output
register that drives the ports directly.
