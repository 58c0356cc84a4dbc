module resolver_distributor #(
  parameter int WALKERS = resolver_pkg::WALKERS
) (
  input  logic               head_valid,
  input  logic [WALKERS-1:0] free,
  output logic               pop,
  output logic [WALKERS-1:0] load
);

  // lowest-numbered free walker
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      load[w] = head_valid && free[w] && !(|(free & ((WALKERS'(1) << w) - WALKERS'(1))));
    end
    pop = head_valid && (|free);
  end

endmodule
