// Round-robin arbiter

module sma_round_robin #(
  parameter int COUNT = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] priority_q;
  logic [COUNT-1:0] upper;
  logic [COUNT-1:0] upper_first;
  logic [COUNT-1:0] request_first;

  // Prefer the lowest request at or above the priority position
  assign upper = request & ~(priority_q - COUNT'(1));
  assign upper_first = upper & (~upper + COUNT'(1));
  assign request_first = request & (~request + COUNT'(1));
  assign grant = (|upper) ? upper_first : request_first;

  // Move priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= COUNT'(1);
    end else if (advance && (|request)) begin
      priority_q <= {grant[COUNT-2:0], grant[COUNT-1]};
    end
  end

endmodule
