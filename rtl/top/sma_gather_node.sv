// Drain gather node

module sma_gather_node
  import sma_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 go,
  input  logic [LANE_COUNT-1:0]                go_mask,
  input  logic                                 up_valid,
  input  logic [GATHER_BITS-1:0]               up_data,
  output logic                                 up_ready,
  input  logic [1:0]                           lane_valid,
  input  logic [1:0][LANE_GROUP_BITS-1:0]      lane_group,
  input  logic [1:0]                           lane_last,
  output logic [1:0]                           lane_ready,
  output logic                                 out_valid,
  output logic [GATHER_BITS-1:0]               out_data,
  input  logic                                 out_ready
);

  localparam logic [LANE_BITS-1:0] LANE_A = LANE_BITS'(2 * STATION);
  localparam logic [LANE_BITS-1:0] LANE_B = LANE_BITS'(2 * STATION + 1);

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_UP,
    SOURCE_A,
    SOURCE_B
  } source_t;

  source_t                  source_q;
  source_t                  source_after_up;
  source_t                  source_after_a;
  logic                     upstream_groups;
  logic                     has_a_q;
  logic                     has_b_q;
  logic                     skid_ready;
  logic                     in_valid;
  logic [GATHER_BITS-1:0]   in_data;
  logic                     in_last;
  logic                     take;

  // Find which sources hold groups in this drain
  always_comb begin
    upstream_groups = 1'b0;
    for (int l = 0; l < 2 * STATION; l++) begin
      upstream_groups = upstream_groups || go_mask[l];
    end
  end

  always_comb begin
    if (has_a_q) begin
      source_after_up = SOURCE_A;
    end else if (has_b_q) begin
      source_after_up = SOURCE_B;
    end else begin
      source_after_up = SOURCE_NONE;
    end
  end

  always_comb begin
    if (has_b_q) begin
      source_after_a = SOURCE_B;
    end else begin
      source_after_a = SOURCE_NONE;
    end
  end

  // Select the current source
  always_comb begin
    case (source_q)
      SOURCE_UP: begin
        in_valid = up_valid;
        in_last = up_data[GATHER_BITS-1];
        in_data = {in_last && !has_a_q && !has_b_q, up_data[GATHER_BITS-2:0]};
      end
      SOURCE_A: begin
        in_valid = lane_valid[0];
        in_last = lane_last[0];
        in_data = {in_last && !has_b_q, LANE_A, lane_group[0]};
      end
      SOURCE_B: begin
        in_valid = lane_valid[1];
        in_last = lane_last[1];
        in_data = {in_last, LANE_B, lane_group[1]};
      end
      default: begin
        in_valid = 1'b0;
        in_last = 1'b0;
        in_data = up_data;
      end
    endcase
  end

  assign take = in_valid && skid_ready;
  assign up_ready = (source_q == SOURCE_UP) && skid_ready;
  assign lane_ready[0] = (source_q == SOURCE_A) && skid_ready;
  assign lane_ready[1] = (source_q == SOURCE_B) && skid_ready;

  // Hand over after each source's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_q <= SOURCE_NONE;
      has_a_q <= 1'b0;
      has_b_q <= 1'b0;
    end else if (go) begin
      has_a_q <= go_mask[2*STATION];
      has_b_q <= go_mask[2*STATION+1];
      if (upstream_groups) begin
        source_q <= SOURCE_UP;
      end else if (go_mask[2*STATION]) begin
        source_q <= SOURCE_A;
      end else if (go_mask[2*STATION+1]) begin
        source_q <= SOURCE_B;
      end else begin
        source_q <= SOURCE_NONE;
      end
    end else if (take && in_last) begin
      case (source_q)
        SOURCE_UP: source_q <= source_after_up;
        SOURCE_A: source_q <= source_after_a;
        default: source_q <= SOURCE_NONE;
      endcase
    end
  end

  sma_skid #(
    .WIDTH(GATHER_BITS)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(take),
    .in_data(in_data),
    .in_ready(skid_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

endmodule
