// Crossing handshake, receiving half

module sma_handshake_receive #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             request,
  input  logic [WIDTH-1:0] request_data,
  output logic             acknowledge,
  output logic             command_valid,
  output logic [WIDTH-1:0] command_data
);

  // Ignore the far side for the synchroniser depth plus one cycle after a clear, because the
  // cleared synchroniser shows idle before it has sampled the real request.
  localparam int FLUSH_CYCLES = 3;

  logic             request_sync;
  logic [1:0]       flush_q;
  logic             armed_q;
  logic             acknowledge_q;
  logic             fire;
  logic             command_valid_q;
  logic [WIDTH-1:0] command_data_q;

  sma_sync u_request_sync (
    .clk(clk),
    .clear_n(clear_n),
    .data_in(request),
    .data_out(request_sync)
  );

  // Arm once the far side has been seen idle
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      flush_q <= '0;
      armed_q <= 1'b0;
    end else if (flush_q != 2'(FLUSH_CYCLES)) begin
      flush_q <= flush_q + 1'b1;
    end else if (!request_sync) begin
      armed_q <= 1'b1;
    end
  end

  // Take each request once
  assign fire = armed_q && request_sync && !acknowledge_q;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      acknowledge_q <= 1'b0;
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= fire;
      if (fire) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Sample the held data, stable since the request rose
  always_ff @(posedge clk) begin
    if (fire) begin
      command_data_q <= request_data;
    end
  end

  assign acknowledge = acknowledge_q;
  assign command_valid = command_valid_q;
  assign command_data = command_data_q;

endmodule
