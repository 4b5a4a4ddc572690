// Ingress port

module sma_ingress
  import sma_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     credit_enable,
  input  logic                     row_valid,
  input  logic [ROW_BITS-1:0]      row_data,
  input  logic                     grant,
  output logic                     head_valid,
  output logic [LANE_BITS-1:0]     head_lane,
  output logic [LANE_ROW_BITS-1:0] head_row,
  output logic                     row_credit
);

  localparam int POINTER_BITS = $clog2(INGRESS_DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(INGRESS_DEPTH + 1);

  logic                      port_valid_q;
  logic [ROW_BITS-1:0]       port_data_q;
  logic [ROW_BITS-1:0]       hashed_row;
  logic [ROW_BITS-1:0]       buffer_q [INGRESS_DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer_q;
  logic [POINTER_BITS-1:0]   read_pointer_q;
  logic [OCCUPANCY_BITS-1:0] buffer_count_q;
  logic                      buffer_empty;
  logic                      head_valid_q;
  logic [ROW_BITS-1:0]       head_q;
  logic                      head_free;
  logic                      refill;
  logic                      bypass;
  logic                      buffer_write;
  logic                      leave;
  logic [OCCUPANCY_BITS-1:0] owed_q;
  logic                      credit_q;
  logic                      credit_next;

  // Capture the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= row_valid;
    end
  end

  sma_hold #(
    .WIDTH(ROW_BITS)
  ) u_port (
    .clk(clk),
    .test_mode(test_mode),
    .enable(row_valid),
    .data_in(row_data),
    .data_out(port_data_q)
  );

  // Hash the key
  assign hashed_row = {key_hash(port_data_q[ROW_BITS-1:2*VALUE_BITS]), port_data_q[2*VALUE_BITS-1:0]};

  // Choose where the row goes
  assign buffer_empty = (buffer_count_q == '0);
  assign head_free = !head_valid_q || grant;
  assign refill = head_free && !buffer_empty;
  assign bypass = head_free && buffer_empty && port_valid_q;
  assign buffer_write = port_valid_q && !bypass;
  assign leave = refill || bypass;

  // Keep the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      buffer_count_q <= '0;
    end else begin
      if (buffer_write) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(INGRESS_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (refill) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(INGRESS_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      buffer_count_q <= buffer_count_q + OCCUPANCY_BITS'(buffer_write) - OCCUPANCY_BITS'(refill);
    end
  end

  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : gen_entry
    sma_hold #(
      .WIDTH(ROW_BITS)
    ) u_entry (
      .clk(clk),
      .test_mode(test_mode),
      .enable(buffer_write && (write_pointer_q == POINTER_BITS'(i))),
      .data_in(hashed_row),
      .data_out(buffer_q[i])
    );
  end

  // Load the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= refill || bypass;
    end
  end

  sma_hold #(
    .WIDTH(ROW_BITS)
  ) u_head (
    .clk(clk),
    .test_mode(test_mode),
    .enable(leave),
    .data_in(refill ? buffer_q[read_pointer_q] : hashed_row),
    .data_out(head_q)
  );

  assign head_valid = head_valid_q;
  assign head_lane = head_q[2*VALUE_BITS+LANE_BITS-1:2*VALUE_BITS];
  assign head_row = {head_q[ROW_BITS-1:2*VALUE_BITS+LANE_BITS], head_q[2*VALUE_BITS-1:0]};

  // Return one credit per cycle for each row that left its position
  assign credit_next = credit_enable && ((owed_q != '0) || leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= OCCUPANCY_BITS'(INGRESS_DEPTH);
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + OCCUPANCY_BITS'(leave) - OCCUPANCY_BITS'(credit_next);
      credit_q <= credit_next;
    end
  end

  assign row_credit = credit_q;

endmodule
