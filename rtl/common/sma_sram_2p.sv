// Two-port SRAM with BIST collar

module sma_sram_2p #(
  parameter int WORDS = 128
) (
  input  logic clk,
  input  logic bist_select,

  // Functional ports
  input  logic read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [63:0] write_data,

  // BIST ports
  input  logic bist_read_enable,
  input  logic bist_write_enable,
  input  logic [$clog2(WORDS)-1:0] bist_address,
  input  logic bist_write_value
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic macro_read_enable;
  logic [ADDRESS_BITS-1:0] macro_read_address;
  logic macro_write_enable;
  logic [ADDRESS_BITS-1:0] macro_write_address;
  logic [63:0] macro_write_data;

  // Collar on the read port
  assign macro_read_enable = bist_select ? bist_read_enable : read_enable;
  assign macro_read_address = bist_select ? bist_address : read_address;

  // Collar on the write port
  assign macro_write_enable = bist_select ? bist_write_enable : write_enable;
  assign macro_write_address = bist_select ? bist_address : write_address;
  assign macro_write_data = bist_select ? {64{bist_write_value}} : write_data;

  // Macro of the requested size, every write covering the whole word
  if (WORDS == 64) begin : gen_macro
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .wclk(clk),
      .ren_in(macro_read_enable),
      .raddr_in(macro_read_address),
      .rdata_out(read_data),
      .wen_in(macro_write_enable),
      .waddr_in(macro_write_address),
      .wdata_in(macro_write_data),
      .wmask_in({64{1'b1}})
    );
  end else begin : gen_macro
    fakeregfile_128x64 u_macro (
      .rclk(clk),
      .wclk(clk),
      .ren_in(macro_read_enable),
      .raddr_in(macro_read_address),
      .rdata_out(read_data),
      .wen_in(macro_write_enable),
      .waddr_in(macro_write_address),
      .wdata_in(macro_write_data),
      .wmask_in({64{1'b1}})
    );
  end

endmodule
