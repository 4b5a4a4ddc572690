// MBIST start

module sma_bist_control
  import sma_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_request,
  output logic bist_start,
  output logic bist_busy
);

  localparam int TIMER_BITS = $clog2(MBIST_BUSY_CYCLES + 1);

  logic                  start_q;
  logic [TIMER_BITS-1:0] timer_q;
  logic                  busy_q;

  // Register the start pulse for the distribution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_request;
    end
  end

  // Report busy for the length of one MBIST run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else if (bist_request) begin
      timer_q <= TIMER_BITS'(MBIST_BUSY_CYCLES);
    end else if (timer_q != '0) begin
      timer_q <= timer_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (timer_q != '0);
    end
  end

  assign bist_start = start_q;
  assign bist_busy = busy_q;

endmodule
