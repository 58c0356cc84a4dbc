module resolver (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first;
 wire second;
 wire loose;

 SDFHx1_ASAP7_75t_R \u_ingress.ready_q  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(first));
 INVx1_ASAP7_75t_R chain_inverter (.A(first),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_ingress.skid_q[0]  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(second));
 SDFHx1_ASAP7_75t_R \u_ingress.skid_q[1]  (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(loose),
    .QN(scan_out[1]));
endmodule
