// Ingress port

module sma_ingress
  import sma_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     credit_enable,
  input  logic                     accept_epoch,
  input  logic                     drain_hold,
  input  logic                     row_valid,
  input  logic [ROW_BITS-1:0]      row_data,
  input  logic                     grant,
  output logic [LANE_COUNT-1:0]    head_request,
  output logic [WAIT_LEVELS-1:0]   head_wait,
  output logic [LANE_ROW_BITS-1:0] head_row,
  output logic                     old_rows,
  output logic                     row_credit
);

  localparam int POINTER_BITS = $clog2(INGRESS_DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(INGRESS_DEPTH + 1);
  localparam int COUNTER_BITS = $clog2(WAIT_LEVELS + 1);
  localparam int ENTRY_BITS = 1 + ROW_BITS;

  logic                      hold_q;
  logic                      epoch_q;
  logic                      port_valid_q;
  logic                      port_epoch_q;
  logic [ROW_BITS-1:0]       port_data_q;
  logic [ENTRY_BITS-1:0]     hashed_entry;
  logic [ENTRY_BITS-1:0]     buffer_q [INGRESS_DEPTH];
  logic [COUNTER_BITS-1:0]   entry_wait_q [INGRESS_DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer_q;
  logic [POINTER_BITS-1:0]   read_pointer_q;
  logic [OCCUPANCY_BITS-1:0] buffer_count_q;
  logic [ENTRY_BITS-1:0]     buffer_head;
  logic [COUNTER_BITS-1:0]   buffer_head_wait;
  logic [WAIT_LEVELS-1:0]    buffer_head_levels;
  logic [LANE_COUNT-1:0]     buffer_head_lanes;
  logic [LANE_COUNT-1:0]     hashed_lanes;
  logic                      buffer_empty;
  logic                      head_valid_q;
  logic [ENTRY_BITS-1:0]     head_q;
  logic [LANE_COUNT-1:0]     head_lanes_q;
  logic [WAIT_LEVELS-1:0]    head_wait_q;
  logic                      head_epoch;
  logic                      head_blocked;
  logic                      head_free;
  logic                      refill;
  logic                      bypass;
  logic                      buffer_write;
  logic                      leave;
  logic [OCCUPANCY_BITS-1:0] owed_q;
  logic                      credit_q;
  logic                      credit_next;

  // Copy the drain state into each port
  // The drain controller stands apart from the ports, so its outputs are registered here to keep
  // that wire out of the grant loop, and the copies are kept apart in synthesis. Each epoch
  // therefore ends one cycle after the command arrives.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      epoch_q <= 1'b0;
    end else begin
      hold_q <= drain_hold;
      epoch_q <= accept_epoch;
    end
  end

  // Capture the port and stamp the epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= row_valid;
    end
  end

  sma_hold #(
    .WIDTH(1 + ROW_BITS)
  ) u_port (
    .clk(clk),
    .test_mode(test_mode),
    .enable(row_valid),
    .data_in({epoch_q, row_data}),
    .data_out({port_epoch_q, port_data_q})
  );

  // Hash the key
  assign hashed_entry = {port_epoch_q, key_hash(port_data_q[ROW_BITS-1:2*VALUE_BITS]), port_data_q[2*VALUE_BITS-1:0]};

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
    logic entry_write;

    // The entry at the write pointer is free whenever a row arrives, so it takes every arriving
    // row, also one that bypasses the buffer, which leaves the pointer where it is. Its clock
    // gate then waits for the port register alone and not for the crossbar's grant.
    assign entry_write = port_valid_q && (write_pointer_q == POINTER_BITS'(i));

    sma_hold #(
      .WIDTH(ENTRY_BITS)
    ) u_entry (
      .clk(clk),
      .test_mode(test_mode),
      .enable(entry_write),
      .data_in(hashed_entry),
      .data_out(buffer_q[i])
    );

    // Count the cycles each row waits, from one on the cycle after its write
    always_ff @(posedge clk) begin
      if (entry_write) begin
        entry_wait_q[i] <= COUNTER_BITS'(1);
      end else if (entry_wait_q[i] != COUNTER_BITS'(WAIT_LEVELS)) begin
        entry_wait_q[i] <= entry_wait_q[i] + 1'b1;
      end
    end
  end

  // Decode the lane of both candidates for the head
  assign buffer_head = buffer_q[read_pointer_q];
  assign buffer_head_wait = entry_wait_q[read_pointer_q];

  for (genvar k = 0; k < WAIT_LEVELS; k++) begin : gen_level
    assign buffer_head_levels[k] = (buffer_head_wait > COUNTER_BITS'(k));
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : gen_lane
    assign buffer_head_lanes[l] = (buffer_head[2*VALUE_BITS +: LANE_BITS] == LANE_BITS'(l));
    assign hashed_lanes[l] = (hashed_entry[2*VALUE_BITS +: LANE_BITS] == LANE_BITS'(l));
  end

  // Load the head
  // The lane is kept one-hot and the wait as a thermometer, so that the arbiters read both
  // straight from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_lanes_q <= '0;
      head_wait_q <= '0;
    end else if (refill) begin
      head_valid_q <= 1'b1;
      head_lanes_q <= buffer_head_lanes;
      head_wait_q <= buffer_head_levels;
    end else if (bypass) begin
      head_valid_q <= 1'b1;
      head_lanes_q <= hashed_lanes;
      head_wait_q <= '0;
    end else if (head_free) begin
      head_valid_q <= 1'b0;
      head_lanes_q <= '0;
      head_wait_q <= '0;
    end else begin
      head_wait_q <= {head_wait_q[WAIT_LEVELS-2:0], 1'b1};
    end
  end

  // The head's clock runs whenever a row waits in the port register or the buffer, and the grant
  // selects between the next row and the head itself, so that the grant does not reach the gate.
  sma_hold #(
    .WIDTH(ENTRY_BITS)
  ) u_head (
    .clk(clk),
    .test_mode(test_mode),
    .enable(port_valid_q || !buffer_empty),
    .data_in(head_free ? (buffer_empty ? hashed_entry : buffer_head) : head_q),
    .data_out(head_q)
  );

  // Hold heads of the next epoch while a drain is pending
  assign head_epoch = head_q[ENTRY_BITS-1];
  assign head_blocked = hold_q && (head_epoch == epoch_q);
  assign head_request = head_lanes_q & {LANE_COUNT{!head_blocked}};
  assign head_wait = head_wait_q;
  assign head_row = {head_q[ROW_BITS-1:2*VALUE_BITS+LANE_BITS], head_q[2*VALUE_BITS-1:0]};

  // Report rows of the drained epoch, which are always ahead of the next epoch's rows
  assign old_rows = (head_valid_q && (head_epoch != epoch_q))
                 || (port_valid_q && (port_epoch_q != epoch_q));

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
