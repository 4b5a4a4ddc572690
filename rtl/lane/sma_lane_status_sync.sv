// Status handshake into the ring domain

module sma_lane_status_sync #(
  parameter int WIDTH = 16
) (
  // Core half
  input  logic clk,
  input  logic core_clear_n,
  input  logic [WIDTH-1:0] status,

  // Ring half
  input  logic ring_clk,
  input  logic ring_clear_n,
  output logic [WIDTH-1:0] ring_status
);

  logic request;
  logic request_synced;
  logic acknowledge;
  logic acknowledge_synced;
  logic armed;
  logic ready_synced;
  logic [WIDTH-1:0] held;
  logic capture;
  logic [1:0] settle;
  logic copy;

  // Synchronise each half's state into the other
  sma_sync u_acknowledge_sync (
    .clk(clk),
    .clear_n(core_clear_n),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  sma_sync u_ready_sync (
    .clk(clk),
    .clear_n(core_clear_n),
    .data_in(armed),
    .data_out(ready_synced)
  );

  sma_sync u_request_sync (
    .clk(ring_clk),
    .clear_n(ring_clear_n),
    .data_in(request),
    .data_out(request_synced)
  );

  // Core half: capture and toggle once the last copy is acknowledged. The request is parked
  // low while the ring half is not armed, so that a ring half leaving reset finds it idle.
  assign capture = ready_synced && request == acknowledge_synced;

  always_ff @(posedge clk) begin
    if (!core_clear_n || !ready_synced) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held <= status;
    end
  end

  // Ring half: arm only after the synchroniser has refilled and shows the core half idle
  assign copy = armed && request_synced != acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_clear_n) begin
      settle <= '0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      ring_status <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !request_synced) begin
        armed <= 1'b1;
      end
      if (copy) begin
        acknowledge <= request_synced;
        ring_status <= held;
      end
    end
  end

endmodule
