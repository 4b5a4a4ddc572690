// Entry valid bits and group count

module sma_lane_entries
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic clear_all,

  // Lookup at L1
  input  logic [SET_BITS-1:0] lookup_set,
  output logic [1:0] lookup_valid,
  input  logic allocate,
  input  logic [SET_BITS:0] allocate_entry,

  // Drain read of the lowest valid entry
  input  logic drain_read,
  output logic [SET_BITS:0] first_entry,
  output logic [7:0] group_count
);

  localparam int ENTRIES = 2 << SET_BITS;
  localparam int GROUPS = ENTRIES / 8;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] remaining;
  logic [GROUPS-1:0] group_any;
  logic [2:0] group_first [GROUPS];
  logic [$clog2(GROUPS)-1:0] first_group;
  logic [7:0] count_up;
  logic [7:0] count_down;

  assign lookup_valid = valid[2*lookup_set +: 2];

  // Entries left once this cycle's drain read is done
  always_comb begin
    remaining = valid;
    if (drain_read) begin
      remaining[first_entry] = 1'b0;
    end
  end

  // Find the first remaining entry in each group of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |remaining[8*g +: 8];
      group_first[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (remaining[8*g + b]) begin
          group_first[g] = 3'(b);
        end
      end
    end
  end

  // Find the first group holding one
  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = $clog2(GROUPS)'(g);
      end
    end
  end

  // Register the next entry to drain, so that the read address leaves a flip-flop. The search
  // ignores this cycle's allocation, which is safe because a drain starts only on an idle lane.
  always_ff @(posedge clk) begin
    if (!reset_n || clear_all) begin
      first_entry <= '0;
    end else begin
      first_entry <= {first_group, group_first[first_group]};
    end
  end

  // Step the count with both results ready, so that the late allocate only selects
  assign count_up = group_count + 8'd1;
  assign count_down = group_count - 8'd1;

  // Set on allocation, clear on drain, MBIST or reset
  always_ff @(posedge clk) begin
    if (!reset_n || clear_all) begin
      valid <= '0;
      group_count <= '0;
    end else begin
      if (allocate) begin
        valid[allocate_entry] <= 1'b1;
      end
      if (drain_read) begin
        valid[first_entry] <= 1'b0;
      end
      if (allocate) begin
        group_count <= count_up;
      end else if (drain_read) begin
        group_count <= count_down;
      end
    end
  end

endmodule
