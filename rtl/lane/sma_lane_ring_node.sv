// Lane ring node

module sma_lane_ring_node
  import sma_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset_n,
  input  logic [3:0] node_id,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,
  input  logic [31:0] status_register,
  input  logic [31:0] bist_register
);

  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_BIST = 8'h01;

  logic addressed;
  logic [7:0] address;
  logic [RING_BITS-1:0] frame;

  assign addressed = ring_in[RING_VALID] && !ring_in[RING_RESPONSE]
                     && ring_in[RING_NODE_LSB +: 4] == node_id;
  assign address = ring_in[RING_ADDRESS_LSB +: 8];

  // Answer a request for this node, pass any other frame
  always_comb begin
    frame = ring_in;
    if (!ring_in[RING_VALID]) begin
      frame = '0;
    end else if (addressed) begin
      frame[RING_RESPONSE] = 1'b1;
      if (ring_in[RING_WRITE]) begin
        frame[RING_ERROR] = 1'b1;
      end else if (address == ADDRESS_STATUS) begin
        frame[31:0] = status_register;
      end else if (address == ADDRESS_BIST) begin
        frame[31:0] = bist_register;
      end else begin
        frame[RING_ERROR] = 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= frame;
    end
  end

endmodule
