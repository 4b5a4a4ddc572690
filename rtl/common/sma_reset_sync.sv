// Reset synchroniser

module sma_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Scan flip-flops have no asynchronous reset, so the pin is sampled like any other input
  // and both edges of the reset leave synchronously.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage;

endmodule
