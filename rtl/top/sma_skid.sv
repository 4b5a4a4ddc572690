// Two-entry skid buffer

module sma_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The read pointer is copied once for every READ_SPAN data bits, so that a copy drives about
  // 32 multiplexer bits. Each copy is kept, because synthesis merges equal registers.
  localparam int READ_SPAN = 32;
  localparam int READ_COPIES = (WIDTH + READ_SPAN - 1) / READ_SPAN;

  logic                  out_valid_q;
  logic                  skid_valid_q;
  logic                  write_pointer_q;
  logic                  out_free;
  logic                  in_take;
  logic                  out_take;
  logic [1:0][WIDTH-1:0] entry_data;

  assign in_ready = !skid_valid_q;
  assign out_valid = out_valid_q;
  assign out_free = out_ready || !out_valid_q;
  assign in_take = in_valid && !skid_valid_q;
  assign out_take = out_ready && out_valid_q;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q || in_valid;
      skid_valid_q <= 1'b0;
    end else if (in_take) begin
      skid_valid_q <= 1'b1;
    end
  end

  // Step the write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q ^ in_take;
    end
  end

  // Hold the data, each entry loaded only when written
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    sma_hold #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .test_mode(test_mode),
      .enable(in_take && (write_pointer_q == 1'(e))),
      .data_in(in_data),
      .data_out(entry_data[e])
    );
  end

  // Select the output, each span from its own read pointer
  // out_ready steers only the read pointers and the two flags, so that a downstream ready never
  // reaches the data bits. Its path into every data select was the top's worst setup path.
  for (genvar c = 0; c < READ_COPIES; c++) begin : gen_read
    localparam int LOW = c * READ_SPAN;
    localparam int SPAN = (WIDTH - LOW < READ_SPAN) ? WIDTH - LOW : READ_SPAN;

    logic read_pointer_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer_q <= 1'b0;
      end else begin
        read_pointer_q <= read_pointer_q ^ out_take;
      end
    end

    assign out_data[LOW +: SPAN] = read_pointer_q ? entry_data[1][LOW +: SPAN]
                                                  : entry_data[0][LOW +: SPAN];
  end

endmodule
