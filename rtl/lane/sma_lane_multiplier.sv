// Two-stage signed 16x16 multiplier

module sma_lane_multiplier (
  input  logic clk,
  input  logic test_mode,
  input  logic first_enable,
  input  logic second_enable,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  logic signed [8:0] multiplicand_high;
  logic signed [8:0] multiplicand_low;
  logic signed [8:0] multiplier_high;
  logic signed [8:0] multiplier_low;
  logic signed [15:0] high_high_next;
  logic signed [17:0] high_low_next;
  logic signed [17:0] low_high_next;
  logic signed [17:0] low_low_next;
  logic [15:0] high_high;
  logic signed [17:0] high_low;
  logic signed [17:0] low_high;
  logic signed [17:0] low_low;
  logic signed [31:0] product_next;

  // Split both operands into a signed high byte and an unsigned low byte
  assign multiplicand_high = {multiplicand[15], multiplicand[15:8]};
  assign multiplicand_low = {1'b0, multiplicand[7:0]};
  assign multiplier_high = {multiplier[15], multiplier[15:8]};
  assign multiplier_low = {1'b0, multiplier[7:0]};

  // Stage one: four 9x9 partial products, the high one kept to the 16 bits that reach the sum
  assign high_high_next = multiplicand_high * multiplier_high;
  assign high_low_next = multiplicand_high * multiplier_low;
  assign low_high_next = multiplicand_low * multiplier_high;
  assign low_low_next = multiplicand_low * multiplier_low;

  sma_lane_hold #(
    .WIDTH(70)
  ) u_partial (
    .clk(clk),
    .test_mode(test_mode),
    .enable(first_enable),
    .data_in({high_high_next, high_low_next, low_high_next, low_low_next}),
    .data_out({high_high, high_low, low_high, low_low})
  );

  // Stage two: shift and add
  assign product_next = {high_high, 16'd0}
                        + {{6{high_low[17]}}, high_low, 8'd0}
                        + {{6{low_high[17]}}, low_high, 8'd0}
                        + {14'd0, low_low};

  sma_lane_hold #(
    .WIDTH(32)
  ) u_product (
    .clk(clk),
    .test_mode(test_mode),
    .enable(second_enable),
    .data_in(product_next),
    .data_out(product)
  );

endmodule
