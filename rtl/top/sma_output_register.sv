// Output port register

module sma_output_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic out_valid_q;

  // Refill in the cycle the receiver takes the word
  assign in_ready = out_ready || !out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (in_ready) begin
      out_valid_q <= in_valid;
    end
  end

  // out_ready selects between the new word and the held one instead of reaching the clock gate
  sma_hold #(
    .WIDTH(WIDTH)
  ) u_data (
    .clk(clk),
    .test_mode(test_mode),
    .enable(in_valid),
    .data_in(in_ready ? in_data : out_data),
    .data_out(out_data)
  );

  assign out_valid = out_valid_q;

endmodule
