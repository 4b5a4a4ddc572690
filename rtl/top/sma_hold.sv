// Clock-gated register

module sma_hold #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  sma_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
