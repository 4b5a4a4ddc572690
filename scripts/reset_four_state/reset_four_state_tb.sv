// Four-state reset testbench

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam int SCAN_CHAINS = `SCAN_CHAINS;
  localparam int RESET_MIN_CLK = `RESET_MIN_CLK;
  localparam int RESET_MIN_RING = `RESET_MIN_RING;
  localparam int RESET_RELEASE_CLK = `RESET_RELEASE_CLK;
  localparam int RESET_RELEASE_RING = `RESET_RELEASE_RING;
  localparam int CHECK_CYCLES = 600;

  // Clocks at the periods of the interface
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial forever begin
    #0.468 clk = 1'b1;
    #0.469 clk = 1'b0;
  end

  initial begin
    #1.713;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    #3.291;
    forever #5 scan_clk = ~scan_clk;
  end

  int clk_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Design, with every input but the clocks and resets held low
  // With +unknown_data the row and ring data stay unknown behind their low valid bits.
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [511:0] row_data = '0;
  logic [47:0] ring_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [7:0] row_credit;
  wire row_up;
  wire res_valid;
  wire [287:0] res_data;
  wire ovf_valid;
  wire [63:0] ovf_data;
  wire [47:0] ring_out;

  sma_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .mbist_mode(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .row_valid(8'h00),
    .row_data(row_data),
    .row_credit(row_credit),
    .row_up(row_up),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b0),
    .ovf_valid(ovf_valid),
    .ovf_data(ovf_data),
    .ovf_ready(1'b0),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // Clock gates with an unknown output, counted by the gate models
  int unknown_clock_gates = 0;
  bit gate_check = 1'b0;

  // Watch each control output from its domain's release on
  localparam int OUTPUTS = 5;
  string output_name [OUTPUTS] = '{"row_credit", "row_up", "res_valid", "ovf_valid", "ring_out"};
  bit core_check = 1'b0;
  bit ring_check = 1'b0;
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic [511:0] last_value [OUTPUTS];
  int last_width [OUTPUTS];
  int errors = 0;

  task automatic sample(input int index, input logic [511:0] value, input int width);
    last_value[index] = value;
    last_width[index] = width;
    if (unknown_count(value, width) > 0) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("reset four-state: FAIL at %0.3f ns, clk cycle %0d: %s has %s",
                 $realtime, clk_cycle, output_name[index], unknown_bits(value, width));
      end
      unknown_samples[index]++;
    end
  endtask

  function automatic int unknown_count(input logic [511:0] value, input int width);
    unknown_count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) unknown_count++;
    end
  endfunction

  // List the unknown bits of a vector, at most eight of them
  function automatic string unknown_bits(input logic [511:0] value, input int width);
    int count;
    count = 0;
    unknown_bits = "";
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (count < 8) unknown_bits = $sformatf("%s %0d=%b", unknown_bits, bit_index,
                                                value[bit_index]);
        count++;
      end
    end
    if (count > 8) unknown_bits = {unknown_bits, " ..."};
    unknown_bits = $sformatf("%0d of %0d bits unknown%s", count, width, unknown_bits);
  endfunction

  // Sample in the middle of each cycle, where zero-delay outputs have settled
  always @(negedge clk) begin
    if (core_check) begin
      sample(0, row_credit, 8);
      sample(1, row_up, 1);
      sample(2, res_valid, 1);
      sample(3, ovf_valid, 1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check) sample(4, ring_out, 48);
  end

  int clk_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) if (!rst_n) clk_edges <= clk_edges + 1;
  always @(posedge ring_clk) if (!ring_rst_n) ring_edges <= ring_edges + 1;

  int released_clk;
  int released_ring;
  string verdict;
  int hold_ring;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) unknown_samples[index] = 0;
    if ($test$plusargs("unknown_data")) begin
      row_data = 'x;
      ring_in = {1'b0, 47'bx};
      $display("reset four-state: row_data and ring_in[46:0] unknown, valid bits low");
    end else begin
      $display("reset four-state: every input but the clocks and resets low");
    end

    // Hold both resets low for both minimum lengths from power-up
    // +hold_ring=N holds them for N ring_clk cycles instead, to compare with a longer reset.
    hold_ring = RESET_MIN_RING;
    void'($value$plusargs("hold_ring=%d", hold_ring));
    if (hold_ring < RESET_MIN_RING) hold_ring = RESET_MIN_RING;
    wait (clk_edges >= RESET_MIN_CLK && ring_edges >= hold_ring);
    @(negedge clk) rst_n = 1'b1;
    released_clk = clk_cycle;
    $display("reset four-state: rst_n released at %0.3f ns", $realtime);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    released_ring = ring_cycle;
    $display("reset four-state: ring_rst_n released at %0.3f ns, both held for %0d clk and %0d ring_clk edges",
             $realtime, clk_edges, ring_edges);

    // Wait the release times, then check the outputs
    fork
      begin
        while (clk_cycle < released_clk + RESET_RELEASE_CLK) @(posedge clk);
        @(negedge clk) core_check = 1'b1;
        $display("reset four-state: checking clk outputs from clk cycle %0d", clk_cycle);
      end
      begin
        while (ring_cycle < released_ring + RESET_RELEASE_RING) @(posedge ring_clk);
        @(negedge ring_clk) ring_check = 1'b1;
        $display("reset four-state: checking ring_out from ring_clk cycle %0d", ring_cycle);
      end
    join
    gate_check = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 200 == 0)
        $display("reset four-state: %0d of %0d cycles, row_up %b", cycle, CHECK_CYCLES, row_up);
    end
    @(negedge clk);

    // Report every output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("reset four-state: %s known, pass", output_name[index]);
      end else begin
        errors++;
        $display("reset four-state: %s unknown in %0d samples from %0.3f ns, last %s, FAIL",
                 output_name[index], unknown_samples[index], first_unknown[index],
                 unknown_bits(last_value[index], last_width[index]));
      end
    end
    if (unknown_clock_gates > 0) begin
      errors++;
      $display("reset four-state: %0d clock gates with an unknown output, FAIL",
               unknown_clock_gates);
    end
    $display("reset four-state: data outputs, not checked: res_data %s, ovf_data %s, scan_out %s",
             unknown_bits(res_data, 288), unknown_bits(ovf_data, 64),
             unknown_bits(scan_out, SCAN_CHAINS));
    verdict = errors == 0 ? "pass" : "FAIL";
    $display("reset four-state: summary %s, %0d of %0d checks failed, %0d cycles", verdict,
             errors, OUTPUTS + 1, CHECK_CYCLES);
    $finish;
  end

endmodule
