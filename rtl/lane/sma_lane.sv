// Lane partition

module sma_lane
  import sma_pkg::*;
#(
  parameter int LANE_FIFO_DEPTH = sma_pkg::LANE_FIFO_DEPTH
) (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic cross_rst_n,
  input  logic ring_cross_rst_n,
  input  logic [3:0] node_id,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // Rows in
  input  logic in_valid,
  input  logic [LANE_ROW_BITS-1:0] in_row,
  output logic in_credit,
  output logic idle,

  // Overflow rows out
  output logic ovf_valid,
  output logic [LANE_ROW_BITS-1:0] ovf_row,
  input  logic ovf_ready,

  // Drain
  input  logic drain_start,
  output logic [7:0] group_count,
  output logic res_valid,
  output logic [LANE_GROUP_BITS-1:0] res_group,
  output logic res_last,
  input  logic res_ready,

  // MBIST and register ring
  input  logic bist_start,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out
);

  // Five rows in flight from issue to L4, plus two cycles until a taken row is counted out
  localparam int OVERFLOW_CAPACITY = 7;

  // Two drain reads in flight, plus two cycles until a taken beat is counted out
  localparam int RESULT_CAPACITY = 4;

  localparam int ADDRESS_BITS = SET_BITS + 1;

  // Port registers
  logic reset_n;
  logic clear_n;
  logic ring_reset_n;
  logic ring_clear_n;
  logic drain_request;
  logic bist_request;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    clear_n <= cross_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    ring_clear_n <= ring_cross_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_request <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      drain_request <= drain_start;
      bist_request <= bist_start;
    end
  end

  // Input FIFO
  // The FIFO entries are the lane's input registers, so a row reaches the FIFO in the fifth
  // cycle after its port register, as the scatter budget requires.
  logic fifo_empty;
  logic [LANE_ROW_BITS-1:0] head;
  logic issue;

  sma_lane_fifo #(
    .DEPTH(LANE_FIFO_DEPTH),
    .WIDTH(LANE_ROW_BITS)
  ) u_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .push(in_valid),
    .push_data(in_row),
    .pop(issue),
    .empty(fifo_empty),
    .head(head)
  );

  // Issue only while the overflow buffer can take every row in flight
  logic [2:0] overflow_reserved;
  logic draining;
  logic bist_active;

  assign issue = !fifo_empty && overflow_reserved < 3'(OVERFLOW_CAPACITY) && !draining
                 && !bist_active;

  // Lookup and accumulate
  logic tag_read_enable;
  logic [SET_BITS-1:0] tag_read_address;
  logic [63:0] tag_read_data;
  logic tag_write_enable;
  logic [SET_BITS-1:0] tag_write_address;
  logic [63:0] tag_write_data;
  logic [SET_BITS-1:0] lookup_set;
  logic [1:0] lookup_valid;
  logic allocate;
  logic [ADDRESS_BITS-1:0] allocate_entry;
  logic data_read_enable;
  logic [ADDRESS_BITS-1:0] data_read_address;
  logic [255:0] data_read_data;
  logic data_write_enable;
  logic [ADDRESS_BITS-1:0] data_write_address;
  logic [RECORD_BITS-1:0] data_write_record;
  logic overflow;
  logic [LANE_ROW_BITS-1:0] overflow_row;
  logic retire;

  sma_lane_pipeline u_pipeline (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .issue(issue),
    .issue_row(head),
    .tag_read_enable(tag_read_enable),
    .tag_read_address(tag_read_address),
    .tag_read_data(tag_read_data[2*TAG_BITS-1:0]),
    .tag_write_enable(tag_write_enable),
    .tag_write_address(tag_write_address),
    .tag_write_data(tag_write_data),
    .lookup_set(lookup_set),
    .lookup_valid(lookup_valid),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .data_read_enable(data_read_enable),
    .data_read_address(data_read_address),
    .data_read_data(data_read_data[RECORD_BITS-1:0]),
    .data_write_enable(data_write_enable),
    .data_write_address(data_write_address),
    .data_write_data(data_write_record),
    .overflow(overflow),
    .overflow_row(overflow_row),
    .retire(retire)
  );

  // Valid bits and group count
  logic bist_begin;
  logic drain_read;
  logic [ADDRESS_BITS-1:0] first_entry;

  assign bist_begin = bist_request && mbist_mode;

  sma_lane_entries u_entries (
    .clk(clk),
    .reset_n(reset_n),
    .clear_all(bist_begin),
    .lookup_set(lookup_set),
    .lookup_valid(lookup_valid),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .drain_read(drain_read),
    .first_entry(first_entry),
    .group_count(group_count)
  );

  // Overflow buffer
  logic overflow_taken;

  sma_lane_buffer #(
    .ENTRIES(OVERFLOW_CAPACITY - 1),
    .WIDTH(LANE_ROW_BITS)
  ) u_overflow_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .push(overflow),
    .push_data(overflow_row),
    .out_valid(ovf_valid),
    .out_data(ovf_row),
    .out_ready(ovf_ready),
    .taken(overflow_taken)
  );

  // Count every row from issue until it retires or leaves the overflow port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_reserved <= '0;
    end else begin
      overflow_reserved <= overflow_reserved + 3'(issue) - 3'(retire) - 3'(overflow_taken);
    end
  end

  // Drain
  logic [2:0] result_reserved;
  logic result_push;
  logic [LANE_GROUP_BITS:0] result_beat;
  logic result_taken;

  sma_lane_drain u_drain (
    .clk(clk),
    .reset_n(reset_n),
    .start(drain_request),
    .group_count(group_count),
    .space(result_reserved < 3'(RESULT_CAPACITY)),
    .first_entry(first_entry),
    .draining(draining),
    .read(drain_read),
    .tag_read_data(tag_read_data[2*TAG_BITS-1:0]),
    .data_read_data(data_read_data[RECORD_BITS-1:0]),
    .push(result_push),
    .push_beat(result_beat)
  );

  sma_lane_buffer #(
    .ENTRIES(RESULT_CAPACITY - 1),
    .WIDTH(LANE_GROUP_BITS + 1),
    .FLAG_BITS(1)
  ) u_result_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .push(result_push),
    .push_data(result_beat),
    .out_valid(res_valid),
    .out_data({res_group, res_last}),
    .out_ready(res_ready),
    .taken(result_taken)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_reserved <= '0;
    end else begin
      result_reserved <= result_reserved + 3'(drain_read) - 3'(result_taken);
    end
  end

  // MBIST engine
  logic bist_read_enable;
  logic bist_write_enable;
  logic bist_tag_enable;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic bist_write_value;
  logic [4:0][63:0] bist_read_data;
  logic bist_done;
  logic bist_busy;
  logic [4:0] bist_fail;
  logic [4:0] bist_select;

  sma_lane_mbist u_mbist (
    .clk(clk),
    .reset_n(reset_n),
    .start(bist_begin),
    .active(bist_active),
    .select(bist_select),
    .read_enable(bist_read_enable),
    .write_enable(bist_write_enable),
    .tag_enable(bist_tag_enable),
    .address(bist_address),
    .write_value(bist_write_value),
    .read_data(bist_read_data),
    .done(bist_done),
    .busy(bist_busy),
    .fail(bist_fail)
  );

  // Tag store, read by the pipeline or the drain
  sma_sram_2p #(
    .WORDS(64)
  ) u_tag_store (
    .clk(clk),
    .bist_select(bist_select[0]),
    .read_enable(draining ? drain_read : tag_read_enable),
    .read_address(draining ? first_entry[ADDRESS_BITS-1:1] : tag_read_address),
    .read_data(tag_read_data),
    .write_enable(tag_write_enable),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .bist_read_enable(bist_read_enable && bist_tag_enable),
    .bist_write_enable(bist_write_enable && bist_tag_enable),
    .bist_address(bist_address[SET_BITS-1:0]),
    .bist_write_value(bist_write_value)
  );

  assign bist_read_data[0] = tag_read_data;

  // Data stores, record bits 64k to 64k+63 in store k
  logic [255:0] data_write_data;

  assign data_write_data = {{(256 - RECORD_BITS){1'b0}}, data_write_record};

  for (genvar k = 0; k < 4; k++) begin : gen_data_store
    sma_sram_2p #(
      .WORDS(128)
    ) u_data_store (
      .clk(clk),
      .bist_select(bist_select[k + 1]),
      .read_enable(draining ? drain_read : data_read_enable),
      .read_address(draining ? first_entry : data_read_address),
      .read_data(data_read_data[64*k +: 64]),
      .write_enable(data_write_enable),
      .write_address(data_write_address),
      .write_data(data_write_data[64*k +: 64]),
      .bist_read_enable(bist_read_enable),
      .bist_write_enable(bist_write_enable),
      .bist_address(bist_address),
      .bist_write_value(bist_write_value)
    );

    assign bist_read_data[k + 1] = data_read_data[64*k +: 64];
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit <= 1'b0;
      idle <= 1'b0;
    end else begin
      in_credit <= issue;
      idle <= !in_valid && fifo_empty && overflow_reserved == '0;
    end
  end

  // Status into the ring domain
  logic [15:0] ring_status;

  sma_lane_status_sync #(
    .WIDTH(16)
  ) u_status_sync (
    .clk(clk),
    .core_clear_n(clear_n),
    .status({bist_fail, bist_busy, bist_done, idle, group_count}),
    .ring_clk(ring_clk),
    .ring_clear_n(ring_clear_n),
    .ring_status(ring_status)
  );

  // Ring node
  sma_lane_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .node_id(node_id),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .status_register({23'd0, ring_status[8:0]}),
    .bist_register({25'd0, ring_status[15:9]})
  );

  // Leave the chains to the flow
  assign scan_out = '0;

endmodule
