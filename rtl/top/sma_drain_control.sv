// Drain controller

module sma_drain_control
  import sma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  drain_request,
  input  logic                  credits_home,
  input  logic [LANE_COUNT-1:0] lane_idle,
  input  logic [LANE_COUNT-1:0] lane_nonempty,
  input  logic                  drain_done,
  output logic                  stop,
  output logic                  go,
  output logic [LANE_COUNT-1:0] go_mask,
  output logic                  busy
);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_STOP,
    DRAIN_RUN
  } drain_state_t;

  // Hold off the drain until the quiet condition has lasted three cycles, because a lane
  // may report idle up to two cycles later than the credit of its last row.
  localparam int SETTLE_CYCLES = 3;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  drain_state_t            state_q;
  logic [SETTLE_BITS-1:0]  settle_q;
  logic                    quiet;
  logic                    settled;
  logic                    go_q;
  logic [LANE_COUNT-1:0]   go_mask_q;
  logic                    busy_q;

  // Wait for credits and idle lanes
  assign quiet = credits_home && (&lane_idle);
  assign settled = (settle_q == SETTLE_BITS'(SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if ((state_q != DRAIN_STOP) || !quiet) begin
      settle_q <= '0;
    end else if (!settled) begin
      settle_q <= settle_q + 1'b1;
    end
  end

  // Step through the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DRAIN_IDLE;
      go_q <= 1'b0;
    end else begin
      go_q <= 1'b0;
      case (state_q)
        DRAIN_IDLE: begin
          if (drain_request) begin
            state_q <= DRAIN_STOP;
          end
        end
        DRAIN_STOP: begin
          if (settled) begin
            state_q <= DRAIN_RUN;
            go_q <= 1'b1;
          end
        end
        DRAIN_RUN: begin
          if (drain_done) begin
            state_q <= DRAIN_IDLE;
          end
        end
        default: begin
          state_q <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // Snapshot the lanes that hold groups
  always_ff @(posedge clk) begin
    if (state_q == DRAIN_STOP) begin
      go_mask_q <= lane_nonempty;
    end
  end

  assign stop = (state_q != DRAIN_IDLE);

  // Register busy for the status synchroniser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= stop;
    end
  end

  assign busy = busy_q;
  assign go = go_q;
  assign go_mask = go_mask_q;

endmodule
