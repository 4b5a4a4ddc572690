// Ring node 0

module sma_ring_node
  import sma_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_cross_rst_n,
  input  logic                 core_rst_sync_n,
  input  logic                 mbist_mode,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,
  output logic [RING_BITS-1:0] lane_ring_in,
  input  logic [RING_BITS-1:0] lane_ring_out,

  // Control crossing into the core domain
  output logic                 control_request,
  output logic [1:0]           control_data,
  input  logic                 control_acknowledge,

  // Status from the core domain
  input  logic                 drain_busy,
  input  logic                 bist_busy,
  input  logic                 row_up
);

  localparam logic [31:0] ID_VALUE = 32'h534D_4131;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h03;

  logic                 reset_q;
  logic [RING_BITS-1:0] in_q;
  logic [RING_BITS-1:0] node_q;
  logic [RING_BITS-1:0] out_q;
  logic [31:0]          scratch_q;
  logic                 drain_busy_sync;
  logic                 bist_busy_sync;
  logic                 row_up_sync;
  logic                 frame_valid;
  logic                 frame_write;
  logic                 frame_response;
  logic [3:0]           frame_node;
  logic [7:0]           frame_address;
  logic [31:0]          frame_data;
  logic                 addressed;
  logic                 mapped;
  logic                 writable;
  logic [31:0]          read_data;
  logic [31:0]          status_value;
  logic                 control_write;
  logic                 scratch_write;
  logic                 command_valid;
  logic [1:0]           command_data;
  logic [RING_BITS-1:0] response_frame;

  // Register the reset once more, as every lane node does
  always_ff @(posedge ring_clk) begin
    reset_q <= ring_rst_n;
  end

  // Capture the ring input
  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      in_q <= '0;
    end else begin
      in_q <= ring_in;
    end
  end

  // Decode the frame
  assign frame_valid = in_q[RING_VALID];
  assign frame_write = in_q[RING_WRITE];
  assign frame_response = in_q[RING_RESPONSE];
  assign frame_node = in_q[RING_NODE_LSB+3:RING_NODE_LSB];
  assign frame_address = in_q[RING_NODE_LSB-1:RING_ADDRESS_LSB];
  assign frame_data = in_q[31:0];
  assign addressed = frame_valid && !frame_response && (frame_node == 4'd0);

  // Look up the register
  assign status_value = {29'd0, row_up_sync, bist_busy_sync, drain_busy_sync};

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_data = 32'd0;
    case (frame_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_CONTROL: writable = 1'b1;
      ADDRESS_STATUS: read_data = status_value;
      ADDRESS_SCRATCH: begin
        writable = 1'b1;
        read_data = scratch_q;
      end
      default: mapped = 1'b0;
    endcase
  end

  // Turn a request for node 0 into its response
  always_comb begin
    response_frame = in_q;
    response_frame[RING_RESPONSE] = 1'b1;
    response_frame[RING_ERROR] = !mapped || (frame_write && !writable);
    if (mapped && !frame_write) begin
      response_frame[31:0] = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      node_q <= '0;
    end else if (!frame_valid) begin
      node_q <= '0;
    end else if (addressed) begin
      node_q <= response_frame;
    end else begin
      node_q <= in_q;
    end
  end

  assign lane_ring_in = node_q;

  // Write the registers
  assign control_write = addressed && frame_write && (frame_address == ADDRESS_CONTROL);
  assign scratch_write = addressed && frame_write && (frame_address == ADDRESS_SCRATCH);

  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      scratch_q <= '0;
    end else if (scratch_write) begin
      scratch_q <= frame_data;
    end
  end

  // Send CONTROL commands to the core domain
  assign command_data = {frame_data[1] && mbist_mode, frame_data[0]};
  assign command_valid = control_write && (|command_data);

  sma_handshake_send #(
    .WIDTH(2)
  ) u_control_send (
    .clk(ring_clk),
    .rst_n(reset_q),
    .clear_n(ring_cross_rst_n),
    .far_reset_n(core_rst_sync_n),
    .command_valid(command_valid),
    .command_data(command_data),
    .request(control_request),
    .request_data(control_data),
    .acknowledge(control_acknowledge)
  );

  // Synchronise the status bits
  sma_sync u_drain_busy_sync (
    .clk(ring_clk),
    .clear_n(ring_cross_rst_n),
    .data_in(drain_busy),
    .data_out(drain_busy_sync)
  );

  sma_sync u_bist_busy_sync (
    .clk(ring_clk),
    .clear_n(ring_cross_rst_n),
    .data_in(bist_busy),
    .data_out(bist_busy_sync)
  );

  sma_sync u_row_up_sync (
    .clk(ring_clk),
    .clear_n(ring_cross_rst_n),
    .data_in(row_up),
    .data_out(row_up_sync)
  );

  // Register the frame returning from lane 7
  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      out_q <= '0;
    end else begin
      out_q <= lane_ring_out;
    end
  end

  assign ring_out = out_q;

endmodule
