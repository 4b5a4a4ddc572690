// Output buffer with a registered head

module sma_lane_buffer #(
  parameter int ENTRIES = 6,
  parameter int WIDTH = 61,
  parameter int FLAG_BITS = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready,
  output logic taken
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ENTRIES - 1);

  logic [WIDTH-1:0] entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic output_free;
  logic stored;
  logic refill;
  logic bypass;
  logic store;

  // Decide where this cycle's beats go
  assign output_free = !out_valid || out_ready;
  assign stored = (count != '0);
  assign refill = output_free && stored;
  assign bypass = output_free && !stored && push;
  assign store = push && !bypass;

  // Entries behind the output register
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    sma_lane_hold #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .test_mode(test_mode),
      .enable(store && write_pointer == POINTER_BITS'(i)),
      .data_in(push_data),
      .data_out(entry[i])
    );
  end

  // Output register at the port, its low flag bits cleared by reset
  logic [WIDTH-1:0] output_next;
  logic [WIDTH-1:FLAG_BITS] output_data;

  assign output_next = stored ? entry[read_pointer] : push_data;

  sma_lane_hold #(
    .WIDTH(WIDTH - FLAG_BITS)
  ) u_output (
    .clk(clk),
    .test_mode(test_mode),
    .enable(refill || bypass),
    .data_in(output_next[WIDTH-1:FLAG_BITS]),
    .data_out(output_data)
  );

  if (FLAG_BITS > 0) begin : gen_flags
    logic [FLAG_BITS-1:0] output_flags;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        output_flags <= '0;
      end else if (refill || bypass) begin
        output_flags <= output_next[FLAG_BITS-1:0];
      end
    end

    assign out_data = {output_data, output_flags};
  end else begin : gen_no_flags
    assign out_data = output_data;
  end

  // Pointers, occupancy and the registered handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(refill);
      if (output_free) begin
        out_valid <= stored || push;
      end
      taken <= out_valid && out_ready;
    end
  end

endmodule
