// Drain controller

module sma_drain_control
  import sma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  drain_request,
  input  logic                  credits_home,
  input  logic                  old_rows,
  input  logic [LANE_COUNT-1:0] lane_idle,
  input  logic [LANE_COUNT-1:0] lane_nonempty,
  input  logic                  drain_done,
  input  logic                  sweep_back,
  output logic                  accept_epoch,
  output logic                  hold,
  output logic                  sweep,
  output logic                  go,
  output logic [LANE_COUNT-1:0] go_mask,
  output logic                  busy
);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_STOP,
    DRAIN_RUN
  } drain_state_t;

  // Hold off the drain until the quiet condition has lasted four cycles, because a lane's idle
  // may reach this controller up to three cycles later than the credit of its last row.
  localparam int SETTLE_CYCLES = 4;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  drain_state_t            state_q;
  logic [SETTLE_BITS-1:0]  settle_q;
  logic                    quiet;
  logic                    settled;
  logic                    go_q;
  logic [LANE_COUNT-1:0]   go_mask_q;
  logic                    busy_q;
  logic                    epoch_q;
  logic                    lanes_idle_q;
  logic                    sweep_q;

  // Register the lanes' idle, which comes from the far stations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_idle_q <= 1'b0;
    end else begin
      lanes_idle_q <= &lane_idle;
    end
  end

  // Wait for the old epoch's rows, credits and idle lanes
  assign quiet = !old_rows && credits_home && lanes_idle_q;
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
          if (settled && sweep_back) begin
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

  // Toggle the epoch in the cycle the command arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= 1'b0;
    end else if ((state_q == DRAIN_IDLE) && drain_request) begin
      epoch_q <= !epoch_q;
    end
  end

  assign accept_epoch = epoch_q;
  assign hold = (state_q != DRAIN_IDLE);

  // Sweep the overflow chain once the lanes are quiet
  // A sweep that returns set was launched in this wait, because the flag is low through the
  // whole drain before it, which lasts longer than the trip east and back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= 1'b0;
    end else begin
      sweep_q <= (state_q == DRAIN_STOP) && settled;
    end
  end

  assign sweep = sweep_q;

  // Register busy for the status synchroniser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= hold;
    end
  end

  assign busy = busy_q;
  assign go = go_q;
  assign go_mask = go_mask_q;

endmodule
