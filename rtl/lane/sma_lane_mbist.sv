// March C- memory BIST

module sma_lane_mbist (
  input  logic clk,
  input  logic reset_n,
  input  logic start,

  // Collar controls, shared by every macro
  output logic active,
  output logic [4:0] select,
  output logic read_enable,
  output logic write_enable,
  output logic tag_enable,
  output logic [6:0] address,
  output logic write_value,

  // Read data of the tag store (0) and data stores (1 to 4)
  input  logic [4:0][63:0] read_data,
  output logic done,
  output logic busy,
  output logic [4:0] fail
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic [2:0] element;
  logic phase;
  logic expected;
  logic descending;
  logic step;
  logic at_end;
  logic finish;
  logic compare;
  logic compare_tag;
  logic compare_value;

  // Decode the operation of this cycle
  assign read_enable = active && (element == 3'd5 || (element != 3'd0 && !phase));
  assign write_enable = active && (element == 3'd0 || (element != 3'd5 && phase));
  assign write_value = element[0];
  assign expected = (element == 3'd2) || (element == 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign step = (element == 3'd0) || (element == 3'd5) || phase;
  assign at_end = descending ? (address == 7'd0) : (address == 7'd127);

  // The 64-word tag store takes part only in the lower half of the address range
  assign tag_enable = !address[6];

  // Walk the elements
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (active) begin
      if (!step) begin
        phase <= 1'b1;
      end else if (!at_end) begin
        phase <= 1'b0;
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else begin
        phase <= 1'b0;
        element <= element + 1'b1;
        address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
        active <= (element != 3'd5);
      end
    end
  end

  // Compare read data one cycle after each read
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      compare <= 1'b0;
      compare_tag <= 1'b0;
      compare_value <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      compare <= read_enable;
      compare_tag <= read_enable && tag_enable;
      compare_value <= expected;
      finish <= active && step && at_end && element == 3'd5;
      if (finish) begin
        done <= 1'b1;
      end
      if (compare_tag && read_data[0] != {64{compare_value}}) begin
        fail[0] <= 1'b1;
      end
      for (int k = 1; k < 5; k++) begin
        if (compare && read_data[k] != {64{compare_value}}) begin
          fail[k] <= 1'b1;
        end
      end
    end
  end

  // Copy active once for each macro's collar
  // One flip-flop cannot drive the 320 collar muxes in time, and the copies are kept apart in
  // synthesis.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= '0;
    end else if (start) begin
      select <= '1;
    end else if (active && step && at_end && element == 3'd5) begin
      select <= '0;
    end
  end

  assign busy = active || finish;

endmodule
