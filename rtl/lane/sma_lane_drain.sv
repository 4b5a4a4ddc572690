// Drain read-out

module sma_lane_drain
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic start,
  input  logic [7:0] group_count,
  input  logic space,
  input  logic [SET_BITS:0] first_entry,
  output logic draining,
  output logic read,

  // Store read data, one cycle after the read
  input  logic [2*TAG_BITS-1:0] tag_read_data,
  input  logic [RECORD_BITS-1:0] data_read_data,

  // Beat into the result buffer
  output logic push,
  output logic [LANE_GROUP_BITS:0] push_beat
);

  logic pending;
  logic [SET_BITS:0] entry;
  logic last;
  logic [TAG_BITS-1:0] tag;

  // Read one valid entry per cycle while the buffer has room. The count also ends a drain
  // whose groups an MBIST start cleared.
  assign read = draining && space && group_count != 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining <= 1'b0;
      pending <= 1'b0;
      entry <= '0;
      last <= 1'b0;
    end else begin
      if (!draining && start && group_count != 8'd0) begin
        draining <= 1'b1;
      end else if (group_count == 8'd0 || (read && group_count == 8'd1)) begin
        draining <= 1'b0;
      end
      pending <= read;
      if (read) begin
        entry <= first_entry;
        last <= (group_count == 8'd1);
      end
    end
  end

  // Pick the way's tag and assemble the beat
  assign tag = entry[0] ? tag_read_data[2*TAG_BITS-1:TAG_BITS] : tag_read_data[TAG_BITS-1:0];
  assign push = pending;
  assign push_beat = {tag, entry[SET_BITS:1], data_read_data, last};

endmodule
