// Overflow port

module sma_overflow_stage
  import sma_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      chain_valid,
  input  logic [OVERFLOW_BITS-1:0]  chain_data,
  output logic                      chain_ready,
  output logic                      ovf_valid,
  output logic [ROW_BITS-1:0]       ovf_data,
  input  logic                      ovf_ready,
  input  logic                      sweep_in,
  output logic                      sweep_back
);

  logic [LANE_BITS-1:0]    lane;
  logic [TAG_BITS-1:0]     tag;
  logic [SET_BITS-1:0]     set;
  logic [2*VALUE_BITS-1:0] values;
  logic [ROW_BITS-1:0]     row;

  // Rebuild the row
  assign {lane, tag, set, values} = chain_data;
  assign row = {key_unhash({tag, set, lane}), values};

  // Register the stage's ready toward the overflow chain in a skid buffer, so that ovf_ready stops
  // there. Its path into the overflow chain missed setup at the top.
  sma_skid #(
    .WIDTH(ROW_BITS)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(chain_valid),
    .in_data(row),
    .in_ready(chain_ready),
    .out_valid(ovf_valid),
    .out_data(ovf_data),
    .out_ready(ovf_ready)
  );

  // Turn the sweep back west unless a row waits at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_back <= 1'b0;
    end else begin
      sweep_back <= sweep_in && !ovf_valid;
    end
  end

endmodule
