// Lane input FIFO

module sma_lane_fifo #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 61
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;

  // Entries, each clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    sma_lane_hold #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .test_mode(test_mode),
      .enable(push && write_pointer == POINTER_BITS'(i)),
      .data_in(push_data),
      .data_out(entry[i])
    );
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign empty = (count == '0);
  assign head = entry[read_pointer];

endmodule
