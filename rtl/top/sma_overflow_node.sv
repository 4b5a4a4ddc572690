// Overflow merge node

module sma_overflow_node
  import sma_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               up_valid,
  input  logic [OVERFLOW_BITS-1:0]           up_data,
  output logic                               up_ready,
  input  logic [1:0]                         lane_valid,
  input  logic [1:0][LANE_ROW_BITS-1:0]      lane_row,
  output logic [1:0]                         lane_ready,
  output logic                               out_valid,
  output logic [OVERFLOW_BITS-1:0]           out_data,
  input  logic                               out_ready,
  output logic                               empty
);

  localparam logic [LANE_BITS-1:0] LANE_A = LANE_BITS'(2 * STATION);
  localparam logic [LANE_BITS-1:0] LANE_B = LANE_BITS'(2 * STATION + 1);

  // Give upstream one slot for each lane west of this node and the two local lanes one slot
  // each, so that every lane gets an equal share of the port when all of them overflow.
  localparam int UPSTREAM_SLOTS = 2 * STATION;
  localparam int SLOT_COUNT = UPSTREAM_SLOTS + 2;
  localparam int SLOT_BITS = $clog2(SLOT_COUNT);

  logic [SLOT_BITS-1:0]     slot_q;
  logic                     upstream_first;
  logic                     grant_up;
  logic [1:0]               local_grant;
  logic [1:0]               grant_lane;
  logic                     skid_ready;
  logic                     any_valid;
  logic                     take;
  logic [OVERFLOW_BITS-1:0] in_data;

  // Choose between upstream and the two lanes
  assign upstream_first = (int'(slot_q) < UPSTREAM_SLOTS);
  assign grant_up = up_valid && (upstream_first || !(|lane_valid));
  assign grant_lane = grant_up ? 2'b00 : local_grant;
  assign any_valid = up_valid || (|lane_valid);
  assign take = any_valid && skid_ready;

  sma_round_robin #(
    .COUNT(2)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(lane_valid),
    .advance(take && !grant_up),
    .grant(local_grant)
  );

  // Step through the slots, one per row taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (take && (slot_q == SLOT_BITS'(SLOT_COUNT - 1))) begin
      slot_q <= '0;
    end else if (take) begin
      slot_q <= slot_q + 1'b1;
    end
  end

  assign in_data = ({OVERFLOW_BITS{grant_up}} & up_data)
                 | ({OVERFLOW_BITS{grant_lane[0]}} & {LANE_A, lane_row[0]})
                 | ({OVERFLOW_BITS{grant_lane[1]}} & {LANE_B, lane_row[1]});

  assign up_ready = grant_up && skid_ready;
  assign lane_ready = grant_lane & {2{skid_ready}};

  sma_skid #(
    .WIDTH(OVERFLOW_BITS)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(any_valid),
    .in_data(in_data),
    .in_ready(skid_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  assign empty = !out_valid && skid_ready;

endmodule
