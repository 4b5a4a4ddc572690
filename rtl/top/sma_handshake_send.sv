// Crossing handshake, sending half

module sma_handshake_send #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_n,
  input  logic             far_reset_n,
  input  logic             command_valid,
  input  logic [WIDTH-1:0] command_data,
  output logic             request,
  output logic [WIDTH-1:0] request_data,
  input  logic             acknowledge
);

  // Ignore the far side for the synchroniser depth plus one cycle after a clear, because the
  // cleared synchroniser shows idle before it has sampled the real acknowledge.
  localparam int FLUSH_CYCLES = 3;

  logic             acknowledge_sync;
  logic [1:0]       flush_q;
  logic             armed_q;
  logic [WIDTH-1:0] pending_q;
  logic             request_q;
  logic [WIDTH-1:0] data_q;
  logic             issue;

  sma_sync u_acknowledge_sync (
    .clk(clk),
    .clear_n(clear_n),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // Arm once the far side has been seen idle
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      flush_q <= '0;
      armed_q <= 1'b0;
    end else if (flush_q != 2'(FLUSH_CYCLES)) begin
      flush_q <= flush_q + 1'b1;
    end else if (!acknowledge_sync) begin
      armed_q <= 1'b1;
    end
  end

  // Keep commands until the request is free. Only the own reset clears them, so a command
  // written while a far reset holds this half cleared is sent once the half has armed again.
  // The far reset reaches the far half sooner than this half's clear, so commands also wait
  // while this domain's synchroniser shows that reset.
  assign issue = (|pending_q) && armed_q && !request_q && !acknowledge_sync && far_reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (issue) begin
      pending_q <= command_valid ? command_data : '0;
    end else if (command_valid) begin
      pending_q <= pending_q | command_data;
    end
  end

  // Hold the request and its data until acknowledged
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      request_q <= 1'b0;
    end else if (issue) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      data_q <= pending_q;
    end
  end

  assign request = request_q;
  assign request_data = data_q;

endmodule
