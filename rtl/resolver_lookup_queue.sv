module resolver_lookup_queue #(
  parameter int DEPTH = resolver_pkg::LOOKUP_QUEUE_DEPTH,
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] slots [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;

  // one-hot ring pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      occupied <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      occupied <= (occupied & ~(pop ? read_slot : '0)) | (push ? write_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_slot[i]) begin
        slots[i] <= push_data;
      end
    end
  end

  // head
  always_comb begin
    head_valid = |(occupied & read_slot);
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (read_slot[i] ? slots[i] : '0);
    end
  end

  // a push into a full queue is only safe when the head leaves in the same cycle
  no_overflow: assert property (@(posedge clk) disable iff (reset)
    !(push && (&occupied) && !pop));

  pop_needs_head: assert property (@(posedge clk) disable iff (reset)
    !pop || head_valid);

endmodule
