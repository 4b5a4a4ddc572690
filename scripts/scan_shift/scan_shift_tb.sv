// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WINDOW = 64;
  localparam int MAX_CYCLES = 512;

  logic scan_clock;
  logic test_mode;
  logic scan_en;
  logic mbist_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverts [CHAINS];
  bit history [CHAINS][MAX_CYCLES];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  bit early [CHAINS];
  logic [31:0] state [CHAINS];

  int chain;
  int chain_length;
  int chain_inverts;
  int longest;
  int cycles;
  int passed;
  int failed;
  int file;
  int fields;
  string chain_file;
  string note;
  logic expected;

  // Shift every flop on the one scan clock
  // Other inputs are left open, since a scan flop with SE high ignores D.
`ifdef TOP_LEVEL
  sma_top dut (
    .clk(1'b0),
    .ring_clk(1'b0),
    .scan_clk(scan_clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  sma_lane dut (
    .clk(scan_clock),
    .ring_clk(scan_clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    scan_clock = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    mbist_mode = 1'b0;
    scan_in = '0;

    // Read the chain list: port bit, length and whether the chain inverts
    for (chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      inverts[chain] = 1'b0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      early[chain] = 1'b0;
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    end
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("no +chains=FILE given");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("cannot open %s", chain_file);
      $finish;
    end
    longest = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverts);
      if (fields == 3) begin
        length[chain] = chain_length;
        inverts[chain] = chain_inverts[0];
        if (chain_length > longest) begin
          longest = chain_length;
        end
      end
    end
    $fclose(file);
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("a chain of %0d flops is longer than the testbench allows", longest);
      $finish;
    end
    $display("shift: %0d chain ports, longest chain %0d, %0d cycles", CHAINS, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bit of each chain, from a xorshift of its own
      for (chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        history[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end

      #5 scan_clock = 1'b1;
      #5 scan_clock = 1'b0;

      // Compare each output with the bit shifted in exactly its length ago
      // Flops start unknown, so one cycle early the output must still be X.
      for (chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0) begin
          continue;
        end
        if (cycle == length[chain] - 2 && scan_out[chain] !== 1'bx) begin
          early[chain] = 1'b1;
        end
        if (cycle >= length[chain] - 1 && cycle < length[chain] - 1 + WINDOW) begin
          expected = history[chain][cycle - length[chain] + 1] ^ inverts[chain];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
      if ((cycle + 1) % 100 == 0) begin
        $display("shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        continue;
      end
      if (wrong[chain] == 0 && !early[chain]) begin
        passed++;
        $display("chain %0d: %0d flops, pass", chain, length[chain]);
      end else begin
        failed++;
        note = early[chain] ? ", output known a cycle early" : "";
        $display("chain %0d: %0d flops, FAIL: %0d of %0d bits wrong from cycle %0d%s", chain,
                 length[chain], wrong[chain], WINDOW, first_wrong[chain], note);
      end
    end
    $display("chains: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
