// Lookup and accumulate pipeline

module sma_lane_pipeline
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,

  // Row from the FIFO head
  input  logic issue,
  input  logic [LANE_ROW_BITS-1:0] issue_row,

  // Tag store
  output logic tag_read_enable,
  output logic [SET_BITS-1:0] tag_read_address,
  input  logic [2*TAG_BITS-1:0] tag_read_data,
  output logic tag_write_enable,
  output logic [SET_BITS-1:0] tag_write_address,
  output logic [63:0] tag_write_data,

  // Entry valid bits
  output logic [SET_BITS-1:0] lookup_set,
  input  logic [1:0] lookup_valid,
  output logic allocate,
  output logic [SET_BITS:0] allocate_entry,

  // Data store
  output logic data_read_enable,
  output logic [SET_BITS:0] data_read_address,
  input  logic [RECORD_BITS-1:0] data_read_data,
  output logic data_write_enable,
  output logic [SET_BITS:0] data_write_address,
  output logic [RECORD_BITS-1:0] data_write_data,

  // Rows leaving at L4
  output logic overflow,
  output logic [LANE_ROW_BITS-1:0] overflow_row,
  output logic retire
);

  localparam int WORD_BITS = 2 * TAG_BITS;
  localparam int ADDRESS_BITS = SET_BITS + 1;
  localparam int Y_LSB = 0;
  localparam int X_LSB = VALUE_BITS;
  localparam int SET_LSB = 2 * VALUE_BITS;
  localparam int TAG_LSB = SET_LSB + SET_BITS;

  // Record fields, count first
  localparam int SUM_XY_LSB = 0;
  localparam int SUM_YY_LSB = SUM_XY_LSB + SQUARE_BITS;
  localparam int SUM_XX_LSB = SUM_YY_LSB + SQUARE_BITS;
  localparam int SUM_Y_LSB = SUM_XX_LSB + SQUARE_BITS;
  localparam int SUM_X_LSB = SUM_Y_LSB + SUM_BITS;
  localparam int COUNT_LSB = SUM_X_LSB + SUM_BITS;

  // L1 registers
  logic valid_1;
  logic [LANE_ROW_BITS-1:0] row_1;
  logic [1:0] pair_1;

  // L2 registers
  logic valid_2;
  logic hit_2;
  logic allocate_2;
  logic full_2;
  logic [LANE_ROW_BITS-1:0] row_2;
  logic way_2;
  logic [WORD_BITS-1:0] word_2;

  // L3 registers
  logic valid_3;
  logic hit_3;
  logic allocate_3;
  logic full_3;
  logic [LANE_ROW_BITS-1:0] row_3;
  logic way_3;
  logic [WORD_BITS-1:0] word_3;

  // L4 registers
  logic valid_4;
  logic full_4;
  logic [5:0] take_result_4;
  logic [LANE_ROW_BITS-1:0] row_4;
  logic way_4;
  logic [RECORD_BITS-1:0] operand_4;
  logic signed [31:0] product_xx;
  logic signed [31:0] product_yy;
  logic signed [31:0] product_xy;

  // Last write, fed back to L3 and L4
  logic written;
  logic [ADDRESS_BITS-1:0] result_address;
  logic [RECORD_BITS-1:0] result;

  // L0: issue, tag store read and valid bit read
  assign tag_read_enable = issue;
  assign tag_read_address = issue_row[SET_LSB +: SET_BITS];
  assign lookup_set = issue_row[SET_LSB +: SET_BITS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pair_1 <= lookup_valid;
    end
  end

  sma_lane_hold #(
    .WIDTH(LANE_ROW_BITS)
  ) u_row_1 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(issue),
    .data_in(issue_row),
    .data_out(row_1)
  );

  // L1: tag compare
  logic [TAG_BITS-1:0] tag_1;
  logic [SET_BITS-1:0] set_1;
  logic [SET_BITS-1:0] set_2;
  logic [SET_BITS-1:0] set_3;
  logic forward_2;
  logic forward_3;
  logic [WORD_BITS-1:0] word_1;
  logic [1:0] occupied_1;
  logic [1:0] match_1;
  logic hit_1;
  logic full_1;
  logic way_1;
  logic [WORD_BITS-1:0] merged_1;

  assign tag_1 = row_1[TAG_LSB +: TAG_BITS];
  assign set_1 = row_1[SET_LSB +: SET_BITS];
  assign set_2 = row_2[SET_LSB +: SET_BITS];
  assign set_3 = row_3[SET_LSB +: SET_BITS];

  // Take the newest set word whose write this read could not see. The write of the row one
  // ahead is still to come, and that of the row two ahead lands on the edge of this read.
  assign forward_2 = allocate_2 && set_2 == set_1;
  assign forward_3 = allocate_3 && set_3 == set_1;
  assign word_1 = forward_2 ? word_2 : (forward_3 ? word_3 : tag_read_data);

  // Add the way that the row one ahead took on the edge of the valid bit read
  assign occupied_1[0] = pair_1[0] || (forward_2 && !way_2);
  assign occupied_1[1] = pair_1[1] || (forward_2 && way_2);

  // Compare both ways
  assign match_1[0] = occupied_1[0] && word_1[TAG_BITS-1:0] == tag_1;
  assign match_1[1] = occupied_1[1] && word_1[WORD_BITS-1:TAG_BITS] == tag_1;

  // Choose hit, allocation or set full
  assign hit_1 = valid_1 && match_1 != 2'b00;
  assign allocate = valid_1 && match_1 == 2'b00 && occupied_1 != 2'b11;
  assign full_1 = valid_1 && match_1 == 2'b00 && occupied_1 == 2'b11;
  assign way_1 = (match_1 != 2'b00) ? match_1[1] : occupied_1[0];
  assign allocate_entry = {set_1, way_1};

  // Merge the new tag into the set word
  assign merged_1 = way_1 ? {tag_1, word_1[TAG_BITS-1:0]} : {word_1[WORD_BITS-1:TAG_BITS], tag_1};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
      hit_2 <= 1'b0;
      allocate_2 <= 1'b0;
      full_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      hit_2 <= hit_1;
      allocate_2 <= allocate;
      full_2 <= full_1;
    end
  end

  sma_lane_hold #(
    .WIDTH(LANE_ROW_BITS + 1)
  ) u_row_2 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(valid_1),
    .data_in({row_1, way_1}),
    .data_out({row_2, way_2})
  );

  sma_lane_hold #(
    .WIDTH(WORD_BITS)
  ) u_word_2 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(allocate),
    .data_in(merged_1),
    .data_out(word_2)
  );

  // L2: tag store write and data store read
  assign tag_write_enable = allocate_2;
  assign tag_write_address = set_2;
  assign tag_write_data = {{(64 - WORD_BITS){1'b0}}, word_2};
  assign data_read_enable = hit_2;
  assign data_read_address = {set_2, way_2};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_3 <= 1'b0;
      hit_3 <= 1'b0;
      allocate_3 <= 1'b0;
      full_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      hit_3 <= hit_2;
      allocate_3 <= allocate_2;
      full_3 <= full_2;
    end
  end

  sma_lane_hold #(
    .WIDTH(LANE_ROW_BITS + 1)
  ) u_row_3 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(valid_2),
    .data_in({row_2, way_2}),
    .data_out({row_3, way_3})
  );

  sma_lane_hold #(
    .WIDTH(WORD_BITS)
  ) u_word_3 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(allocate_2),
    .data_in(word_2),
    .data_out(word_3)
  );

  // L2 and L3: products
  sma_lane_multiplier u_multiply_xx (
    .clk(clk),
    .test_mode(test_mode),
    .first_enable(valid_2),
    .second_enable(valid_3),
    .multiplicand(row_2[X_LSB +: VALUE_BITS]),
    .multiplier(row_2[X_LSB +: VALUE_BITS]),
    .product(product_xx)
  );

  sma_lane_multiplier u_multiply_yy (
    .clk(clk),
    .test_mode(test_mode),
    .first_enable(valid_2),
    .second_enable(valid_3),
    .multiplicand(row_2[Y_LSB +: VALUE_BITS]),
    .multiplier(row_2[Y_LSB +: VALUE_BITS]),
    .product(product_yy)
  );

  sma_lane_multiplier u_multiply_xy (
    .clk(clk),
    .test_mode(test_mode),
    .first_enable(valid_2),
    .second_enable(valid_3),
    .multiplicand(row_2[X_LSB +: VALUE_BITS]),
    .multiplier(row_2[Y_LSB +: VALUE_BITS]),
    .product(product_xy)
  );

  // L3: read data, or the write that landed on the edge of the read
  logic [ADDRESS_BITS-1:0] address_3;
  logic [ADDRESS_BITS-1:0] address_4;
  logic take_result_3;

  assign address_3 = {row_3[SET_LSB +: SET_BITS], way_3};
  assign address_4 = {row_4[SET_LSB +: SET_BITS], way_4};
  assign take_result_3 = written && result_address == address_3;

  // Start a new group from zero
  logic [RECORD_BITS-1:0] operand_3;

  always_comb begin
    if (allocate_3) begin
      operand_3 = '0;
    end else if (take_result_3) begin
      operand_3 = result;
    end else begin
      operand_3 = data_read_data;
    end
  end

  sma_lane_hold #(
    .WIDTH(RECORD_BITS)
  ) u_operand_4 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(hit_3 || allocate_3),
    .data_in(operand_3),
    .data_out(operand_4)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_4 <= 1'b0;
      full_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      full_4 <= full_3;
    end
  end

  // Decide now whether L4 takes the write of the row one ahead, so that its select leaves
  // flip-flops. Each field gets its own copy, because one flip-flop cannot drive all 245
  // operand muxes in time, and the copies are kept apart from each other in synthesis.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_result_4 <= '0;
    end else begin
      take_result_4 <= {6{data_write_enable && address_3 == address_4}};
    end
  end

  sma_lane_hold #(
    .WIDTH(LANE_ROW_BITS + 1)
  ) u_row_4 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(valid_3),
    .data_in({row_3, way_3}),
    .data_out({row_4, way_4})
  );

  // L4: operand select
  logic [RECORD_BITS-1:0] operand;
  logic signed [VALUE_BITS-1:0] x_4;
  logic signed [VALUE_BITS-1:0] y_4;
  logic at_limit;

  assign operand[COUNT_LSB +: COUNT_BITS] = take_result_4[0] ? result[COUNT_LSB +: COUNT_BITS]
                                                            : operand_4[COUNT_LSB +: COUNT_BITS];
  assign operand[SUM_X_LSB +: SUM_BITS] = take_result_4[1] ? result[SUM_X_LSB +: SUM_BITS]
                                                          : operand_4[SUM_X_LSB +: SUM_BITS];
  assign operand[SUM_Y_LSB +: SUM_BITS] = take_result_4[2] ? result[SUM_Y_LSB +: SUM_BITS]
                                                          : operand_4[SUM_Y_LSB +: SUM_BITS];
  assign operand[SUM_XX_LSB +: SQUARE_BITS] = take_result_4[3] ? result[SUM_XX_LSB +: SQUARE_BITS]
                                                              : operand_4[SUM_XX_LSB +: SQUARE_BITS];
  assign operand[SUM_YY_LSB +: SQUARE_BITS] = take_result_4[4] ? result[SUM_YY_LSB +: SQUARE_BITS]
                                                              : operand_4[SUM_YY_LSB +: SQUARE_BITS];
  assign operand[SUM_XY_LSB +: SQUARE_BITS] = take_result_4[5] ? result[SUM_XY_LSB +: SQUARE_BITS]
                                                              : operand_4[SUM_XY_LSB +: SQUARE_BITS];

  // Count limit on the selected operand
  assign at_limit = &operand[COUNT_LSB +: COUNT_BITS];

  // Accumulate
  assign x_4 = row_4[X_LSB +: VALUE_BITS];
  assign y_4 = row_4[Y_LSB +: VALUE_BITS];
  assign data_write_data[COUNT_LSB +: COUNT_BITS] = operand[COUNT_LSB +: COUNT_BITS] + 1'b1;
  assign data_write_data[SUM_X_LSB +: SUM_BITS] = operand[SUM_X_LSB +: SUM_BITS]
                                                 + SUM_BITS'(x_4);
  assign data_write_data[SUM_Y_LSB +: SUM_BITS] = operand[SUM_Y_LSB +: SUM_BITS]
                                                 + SUM_BITS'(y_4);
  assign data_write_data[SUM_XX_LSB +: SQUARE_BITS] = operand[SUM_XX_LSB +: SQUARE_BITS]
                                                     + SQUARE_BITS'(product_xx);
  assign data_write_data[SUM_YY_LSB +: SQUARE_BITS] = operand[SUM_YY_LSB +: SQUARE_BITS]
                                                     + SQUARE_BITS'(product_yy);
  assign data_write_data[SUM_XY_LSB +: SQUARE_BITS] = operand[SUM_XY_LSB +: SQUARE_BITS]
                                                     + SQUARE_BITS'(product_xy);

  // Write, or send the row to the overflow buffer
  assign data_write_enable = valid_4 && !full_4 && !at_limit;
  assign data_write_address = address_4;
  assign overflow = valid_4 && (full_4 || at_limit);
  assign overflow_row = row_4;
  assign retire = valid_4 && !full_4 && !at_limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= 1'b0;
    end else begin
      written <= data_write_enable;
    end
  end

  // Load the result whenever a row reaches L4 in a stored group, leaving the count limit out of
  // the clock gate's enable. A result without a write is never forwarded, because written and
  // take_result_4 both follow data_write_enable.
  sma_lane_hold #(
    .WIDTH(ADDRESS_BITS + RECORD_BITS)
  ) u_result (
    .clk(clk),
    .test_mode(test_mode),
    .enable(valid_4 && !full_4),
    .data_in({address_4, data_write_data}),
    .data_out({result_address, result})
  );

endmodule
