// Spine station

module sma_station
  import sma_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic                             clk,
  input  logic                             ring_clk,
  input  logic                             test_mode,

  // Reset distribution
  input  logic                             rst_root_n,
  input  logic                             cross_root_n,
  input  logic                             ring_rst_root_n,
  input  logic                             ring_cross_root_n,
  output logic                             lane_rst_n,
  output logic                             lane_cross_rst_n,
  output logic                             lane_ring_rst_n,
  output logic                             lane_ring_cross_rst_n,

  // Scatter transport
  input  logic [1:0]                       scatter_valid,
  input  logic [1:0][LANE_ROW_BITS-1:0]    scatter_row,
  input  logic                             drain_start,
  input  logic                             bist_start,
  output logic [1:0]                       lane_in_valid,
  output logic [1:0][LANE_ROW_BITS-1:0]    lane_in_row,
  output logic                             lane_drain_start,
  output logic                             lane_bist_start,

  // Credit and status return
  input  logic [1:0]                       lane_in_credit,
  input  logic [1:0]                       lane_idle,
  input  logic [1:0][7:0]                  lane_group_count,
  output logic [1:0]                       credit_return,
  output logic [1:0]                       idle_return,
  output logic [1:0]                       nonempty_return,

  // Drain start and finish
  input  logic                             go_in,
  input  logic [LANE_COUNT-1:0]            go_mask_in,
  output logic                             go_out,
  output logic [LANE_COUNT-1:0]            go_mask_out,
  input  logic                             done_in,
  output logic                             done_out,

  // Overflow sweep east and back
  input  logic                             sweep_in,
  output logic                             sweep_out,
  input  logic                             sweep_back_in,
  output logic                             sweep_back_out,

  // Gather chain
  input  logic                             gather_in_valid,
  input  logic [GATHER_BITS-1:0]           gather_in_data,
  output logic                             gather_in_ready,
  input  logic [1:0]                       lane_res_valid,
  input  logic [1:0][LANE_GROUP_BITS-1:0]  lane_res_group,
  input  logic [1:0]                       lane_res_last,
  output logic [1:0]                       lane_res_ready,
  output logic                             gather_out_valid,
  output logic [GATHER_BITS-1:0]           gather_out_data,
  input  logic                             gather_out_ready,

  // Overflow chain
  input  logic                             overflow_in_valid,
  input  logic [OVERFLOW_BITS-1:0]         overflow_in_data,
  output logic                             overflow_in_ready,
  input  logic [1:0]                       lane_ovf_valid,
  input  logic [1:0][LANE_ROW_BITS-1:0]    lane_ovf_row,
  output logic [1:0]                       lane_ovf_ready,
  output logic                             overflow_out_valid,
  output logic [OVERFLOW_BITS-1:0]         overflow_out_data,
  input  logic                             overflow_out_ready
);

  logic                          rst_q;
  logic                          cross_q;
  logic                          ring_rst_q;
  logic                          ring_cross_q;
  logic [1:0]                    in_valid_q;
  logic [1:0][LANE_ROW_BITS-1:0] in_row_q;
  logic                          drain_start_q;
  logic                          bist_start_q;
  logic [1:0]                    credit_q;
  logic [1:0]                    idle_q;
  logic [1:0]                    nonempty_q;
  logic                          go_q;
  logic [LANE_COUNT-1:0]         go_mask_q;
  logic                          done_q;
  logic                          overflow_empty;
  logic                          sweep_q;
  logic                          sweep_back_q;

  // Distribute resets. Keep these registers apart from their twins in the other stations and
  // the ends, which synthesis would otherwise merge into one register for the whole strip.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst_root_n;
    cross_q <= cross_root_n;
  end

  (* keep *)
  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_root_n;
    ring_cross_q <= ring_cross_root_n;
  end

  assign lane_rst_n = rst_q;
  assign lane_cross_rst_n = cross_q;
  assign lane_ring_rst_n = ring_rst_q;
  assign lane_ring_cross_rst_n = ring_cross_q;

  // Register the scatter transport
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= scatter_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drain_start_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      drain_start_q <= drain_start;
      bist_start_q <= bist_start;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_transport
    sma_hold #(
      .WIDTH(LANE_ROW_BITS)
    ) u_row (
      .clk(clk),
      .test_mode(test_mode),
      .enable(scatter_valid[i]),
      .data_in(scatter_row[i]),
      .data_out(in_row_q[i])
    );
  end

  assign lane_in_valid = in_valid_q;
  assign lane_in_row = in_row_q;
  assign lane_drain_start = drain_start_q;
  assign lane_bist_start = bist_start_q;

  // Register credits and status on the way west
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      credit_q <= '0;
      idle_q <= '0;
      nonempty_q <= '0;
    end else begin
      credit_q <= lane_in_credit;
      idle_q <= lane_idle;
      for (int i = 0; i < 2; i++) begin
        nonempty_q[i] <= (lane_group_count[i] != 8'd0);
      end
    end
  end

  assign credit_return = credit_q;
  assign idle_return = idle_q;
  assign nonempty_return = nonempty_q;

  // Pass drain start east and drain finish west
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      go_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      go_q <= go_in;
      done_q <= done_in;
    end
  end

  always_ff @(posedge clk) begin
    if (go_in) begin
      go_mask_q <= go_mask_in;
    end
  end

  assign go_out = go_q;
  assign go_mask_out = go_mask_q;
  assign done_out = done_q;

  sma_gather_node #(
    .STATION(STATION)
  ) u_gather (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .go(go_q),
    .go_mask(go_mask_q),
    .up_valid(gather_in_valid),
    .up_data(gather_in_data),
    .up_ready(gather_in_ready),
    .lane_valid(lane_res_valid),
    .lane_group(lane_res_group),
    .lane_last(lane_res_last),
    .lane_ready(lane_res_ready),
    .out_valid(gather_out_valid),
    .out_data(gather_out_data),
    .out_ready(gather_out_ready)
  );

  sma_overflow_node #(
    .STATION(STATION)
  ) u_overflow (
    .clk(clk),
    .rst_n(rst_q),
    .test_mode(test_mode),
    .up_valid(overflow_in_valid),
    .up_data(overflow_in_data),
    .up_ready(overflow_in_ready),
    .lane_valid(lane_ovf_valid),
    .lane_row(lane_ovf_row),
    .lane_ready(lane_ovf_ready),
    .out_valid(overflow_out_valid),
    .out_data(overflow_out_data),
    .out_ready(overflow_out_ready),
    .empty(overflow_empty)
  );

  // Clear the sweep while this node holds an overflow row
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sweep_q <= 1'b0;
      sweep_back_q <= 1'b0;
    end else begin
      sweep_q <= sweep_in && overflow_empty;
      sweep_back_q <= sweep_back_in;
    end
  end

  assign sweep_out = sweep_q;
  assign sweep_back_out = sweep_back_q;

endmodule
