// Skid register

module sma_skid #(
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

  logic             out_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             in_take;

  assign in_ready = !skid_valid_q;
  assign out_valid = out_valid_q;
  assign out_free = out_ready || !out_valid_q;
  assign in_take = in_valid && !skid_valid_q;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q || in_valid;
      skid_valid_q <= 1'b0;
    end else if (in_take) begin
      skid_valid_q <= 1'b1;
    end
  end

  // Hold the data
  // out_ready reaches neither clock gate: the output register's clock runs whenever a word waits,
  // and out_ready selects between the new word and the held one. The skid register takes every
  // word that enters, because it is read only after a word entered while the output was held.
  sma_hold #(
    .WIDTH(WIDTH)
  ) u_out (
    .clk(clk),
    .test_mode(test_mode),
    .enable(skid_valid_q || in_valid),
    .data_in(out_free ? (skid_valid_q ? skid_data : in_data) : out_data),
    .data_out(out_data)
  );

  sma_hold #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .test_mode(test_mode),
    .enable(in_take),
    .data_in(in_data),
    .data_out(skid_data)
  );

endmodule
