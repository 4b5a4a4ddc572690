// Caisson-SMA top-level testbench

module sma_tb;

  import sma_pkg::*;

  // Stimulus operations, as model/gen_cases.py writes them
  localparam int OP_END = 8'h00;
  localparam int OP_ROWS = 8'h01;
  localparam int OP_IDLE = 8'h02;
  localparam int OP_DRAIN = 8'h03;
  localparam int OP_WAIT_DRAIN = 8'h04;
  localparam int OP_WAIT_RESULT = 8'h05;
  localparam int OP_OVF_MODE = 8'h06;
  localparam int OP_RES_MODE = 8'h07;
  localparam int OP_WINDOW_START = 8'h08;
  localparam int OP_WINDOW_END = 8'h09;
  localparam int OP_WAIT_CREDITS = 8'h0A;
  localparam int OP_WAIT_BUSY = 8'h0B;
  localparam int OP_WAIT_BEATS = 8'h0C;
  localparam int OP_RESET = 8'h10;
  localparam int OP_RING_PROBE = 8'h11;
  localparam int OP_STATUS_CHECK = 8'h12;
  localparam int OP_OVF_WATCH = 8'h13;
  localparam int OP_OVF_ORDER = 8'h14;

  localparam int READY_HIGH = 0;
  localparam int READY_HOLD_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int LINE_GROUP = 1;
  localparam int LINE_TOTAL_FIRST = 2;
  localparam int LINE_TOTAL_LAST = 3;

  localparam int FLAG_STORED = 0;
  localparam int FLAG_OVERFLOWED = 1;
  localparam int FLAG_EITHER = 2;

  localparam int STIM_LINES = 8192;
  localparam int EXPECT_LINES = 4096;
  localparam int TIMEOUT_CYCLES = 50000;

  localparam int FIRST_MARK = 279;

  // Rate windows of the collision test, long enough that one pause of the sender still passes
  localparam real ROWS_PER_CYCLE_MIN = 7.99;
  localparam int RATE_SETTLE_BEATS = 50;
  localparam int RATE_WINDOW_BEATS = 1200;

  // Wait ladder and grant order check of the collision test
  localparam int LADDER_SETTLE_BEATS = 20;
  localparam int LADDER_SPACING_BEATS = 7;
  localparam int ORDER_STATES_MAX = 64;

  // Most rows that the overflow port may carry from one row of a lane to its next while every
  // lane has rows waiting, counted in rows so that back-pressure does not stretch it
  localparam int OVERFLOW_SHARE_ROWS = LANE_COUNT;

  // Ring registers
  localparam int NODE_TOP = 0;
  localparam int TOP_ID = 8'h00;
  localparam int TOP_CONTROL = 8'h01;
  localparam int TOP_STATUS = 8'h02;
  localparam int TOP_SCRATCH = 8'h03;
  localparam int LANE_STATUS = 8'h00;
  localparam int LANE_BIST = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h534D_4131;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  realtime clk_period = 0.937ns;

  // Split the period in whole picoseconds, so the two halves add up to it exactly
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk_period = period_ps * 1ps;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  // Start the slower clocks at phases that no core edge shares
  initial begin
    #1.713ns;
    forever #2.5ns ring_clk = ~ring_clk;
  end

  initial begin
    #3.291ns;
    forever #5ns scan_clk = ~scan_clk;
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Design
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [PORT_COUNT-1:0] row_valid = '0;
  logic [PORT_COUNT*ROW_BITS-1:0] row_data = '0;
  logic [PORT_COUNT-1:0] row_credit;
  logic row_up;
  logic res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic res_ready = 1'b0;
  logic ovf_valid;
  logic [ROW_BITS-1:0] ovf_data;
  logic ovf_ready = 1'b0;
  logic [RING_BITS-1:0] ring_in = '0;
  logic [RING_BITS-1:0] ring_out;

  sma_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_credit(row_credit),
    .row_up(row_up),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .ovf_valid(ovf_valid),
    .ovf_data(ovf_data),
    .ovf_ready(ovf_ready),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // Run control
  string test_name = "workload";
  string case_name = "";
  int error_count = 0;
  int seed = 1;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] next_random64();
    return {next_random(), next_random()};
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("sma_tb: %s finished at clk cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL: %s at %t, clk cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  // Stop after +fail_limit failures, 20 by default
  int fail_limit = 20;

  initial void'($value$plusargs("fail_limit=%d", fail_limit));

  always @(posedge clk) begin
    if (error_count >= fail_limit) finish_run();
  end

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog expired after %0d us", limit_us));
    finish_run();
  end

  // Reset tracking
  logic core_reset_pending = 1'b1;
  int core_low_clk = 0;
  int core_low_ring = 0;
  int ring_low_ring = 0;
  int ring_low_clk = 0;
  longint row_up_rise_cycle = 0;
  longint ring_accept_cycle = 0;

  // Judge no core output before the first core reset has acted, so a random start state
  // cannot fail a run
  logic judging = 1'b0;

  always @(posedge clk) begin
    core_low_clk <= rst_n ? 0 : core_low_clk + 1;
    ring_low_clk <= ring_rst_n ? 0 : ring_low_clk + 1;
    if (core_low_clk >= RESET_MIN_CLK + 2) judging <= 1'b1;
  end

  always @(posedge ring_clk) begin
    core_low_ring <= rst_n ? 0 : core_low_ring + 1;
    ring_low_ring <= ring_rst_n ? 0 : ring_low_ring + 1;
  end

  // Check that the outputs are quiet while the core is in reset
  int row_up_low = 0;

  always @(posedge clk) begin
    row_up_low <= row_up ? 0 : row_up_low + 1;
    if (core_low_clk >= RESET_MIN_CLK + 2 && row_up)
      fail("row_up still high while rst_n is low");
    if (judging && row_up_low >= 2 && res_valid) fail("res_valid high while row_up is low");
    if (judging && row_up_low >= 2 && ovf_valid) fail("ovf_valid high while row_up is low");
  end

  always @(posedge ring_clk) begin
    if (ring_low_ring >= RESET_MIN_RING + 3 && ring_out != '0)
      fail($sformatf("ring_out %h while the ring is in reset", ring_out));
  end

  // Check that row_up falls only for a core reset
  logic row_up_seen = 1'b0;
  longint row_up_last_rise = -1;

  always @(posedge clk) begin
    row_up_seen <= row_up;
    if (row_up && !row_up_seen) row_up_last_rise = cycle;
    if (judging && row_up_seen && !row_up && rst_n && !core_reset_pending)
      fail("row_up fell without a core reset");
  end

  // Row senders. Inputs change at the falling edge, so a path from an input straight to an
  // output shows as an output that moves between edges.
  logic [PORT_COUNT-1:0] next_row_valid = '0;
  logic [PORT_COUNT*ROW_BITS-1:0] next_row_data = '0;
  int credits [PORT_COUNT];
  int ramp_count [PORT_COUNT];
  longint ramp_first [PORT_COUNT];
  longint ramp_last [PORT_COUNT];
  logic beat_pending = 1'b0;
  logic [PORT_COUNT-1:0] beat_mask = '0;
  logic [PORT_COUNT*ROW_BITS-1:0] beat_data = '0;
  longint rows_sent = 0;
  logic window_open = 1'b0;
  longint window_first = -1;
  longint window_last = -1;
  longint window_rows = 0;
  int epoch = 0;

  // Rows sent, by row word, with the epoch, port and place in that port's stream
  int sent_epoch [longint];
  int sent_port [longint];
  longint sent_order [longint];
  bit overflow_seen [longint];
  longint port_rows [PORT_COUNT];
  longint overflow_last_order [PORT_COUNT][LANE_COUNT];

  // Rows of the collision test in sending order, with the time at which the port register
  // takes each
  logic tally_recording = 1'b0;
  longint tally_words [$];
  realtime tally_times [$];

  // Rows followed by the grant order check, by port, with the cycle that launched each and
  // its lane
  logic order_check = 1'b0;
  longint order_sent [PORT_COUNT][$];
  int order_lane [PORT_COUNT][$];

  // With +late_credit a credit is spent one cycle after it lands in the credit register, the
  // latest that the sender assumptions allow
  logic late_credit = 1'b0;
  logic [PORT_COUNT-1:0] credit_landed = '0;

  initial begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      credits[port] = 0;
      ramp_count[port] = 0;
      ramp_first[port] = 0;
      ramp_last[port] = 0;
      port_rows[port] = 0;
      for (int lane = 0; lane < LANE_COUNT; lane++) overflow_last_order[port][lane] = -1;
    end
  end

  always @(posedge clk) begin
    int next_credits [PORT_COUNT];
    logic send;

    // Record the first credits after row_up rises
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (!row_up || !judging) begin
        ramp_count[port] = 0;
      end else if (row_credit[port] && ramp_count[port] < INGRESS_DEPTH) begin
        if (ramp_count[port] == 0) ramp_first[port] = cycle;
        ramp_last[port] = cycle;
        ramp_count[port]++;
      end
    end

    // Count credits, cleared while row_up is low
    for (int port = 0; port < PORT_COUNT; port++) begin
      logic arrived;
      arrived = late_credit ? credit_landed[port] : row_credit[port];
      credit_landed[port] = row_credit[port] && row_up && judging;
      next_credits[port] = row_up && judging ? credits[port] + int'(arrived) : 0;
      if (next_credits[port] > INGRESS_DEPTH) begin
        fail($sformatf("port %0d was given %0d credits, more than INGRESS_DEPTH", port,
                       next_credits[port]));
        next_credits[port] = INGRESS_DEPTH;
      end
    end

    // Send the pending beat once every port in it holds a credit
    send = beat_pending && row_up && rst_n;
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (beat_mask[port] && next_credits[port] == 0) send = 1'b0;
    end

    if (send) begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (beat_mask[port]) begin
          longint word;
          next_credits[port]--;
          word = longint'(beat_data[port*ROW_BITS +: ROW_BITS]);
          if (sent_epoch.exists(word)) fail($sformatf("case sends row %h twice", word));
          sent_epoch[word] = epoch;
          sent_port[word] = port;
          sent_order[word] = port_rows[port]++;
          rows_sent++;
          if (tally_recording) begin
            tally_words.push_back(word);
            tally_times.push_back($realtime + clk_period);
          end
          if (order_check) begin
            order_sent[port].push_back(cycle);
            order_lane[port].push_back(int'(key_hash(word[63:32]) % LANE_COUNT));
          end
          if (window_open) window_rows++;
        end
      end
      if (window_open) begin
        if (window_first < 0) window_first = cycle;
        window_last = cycle;
      end
      next_row_valid <= beat_mask;
      for (int port = 0; port < PORT_COUNT; port++) begin
        next_row_data[port*ROW_BITS +: ROW_BITS] <= beat_mask[port] ?
            beat_data[port*ROW_BITS +: ROW_BITS] : next_random64();
      end
      beat_pending <= 1'b0;
    end else begin
      next_row_valid <= '0;
      next_row_data <= {8{next_random64()}};
    end

    for (int port = 0; port < PORT_COUNT; port++) credits[port] = next_credits[port];
  end

  // Drive the rows at the falling edge
  always @(negedge clk) begin
    row_valid <= next_row_valid;
    row_data <= next_row_data;
  end

  task automatic send_beat(input logic [PORT_COUNT-1:0] mask,
                           input logic [PORT_COUNT*ROW_BITS-1:0] data);
    longint start;
    if (clk) @(negedge clk);
    beat_mask = mask;
    beat_data = data;
    beat_pending = 1'b1;
    start = cycle;
    while (beat_pending) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT_CYCLES) begin
        fail($sformatf("no credit for beat mask %h", mask));
        finish_run();
      end
    end
  endtask

  function automatic bit credits_full();
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (credits[port] != INGRESS_DEPTH) return 1'b0;
    end
    return row_up;
  endfunction

  task automatic wait_credits();
    longint start;
    start = cycle;
    @(negedge clk);
    while (!credits_full()) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT_CYCLES) begin
        fail($sformatf("credits never returned: %0d %0d %0d %0d %0d %0d %0d %0d", credits[0],
                       credits[1], credits[2], credits[3], credits[4], credits[5], credits[6],
                       credits[7]));
        finish_run();
      end
    end
  endtask

  // Receivers

  int res_mode = READY_HIGH;
  int res_arg = 0;
  longint res_hold_until = 0;
  int ovf_mode = READY_HIGH;
  int ovf_arg = 0;
  longint ovf_hold_until = 0;

  function automatic logic ready_value(input int mode, input int arg, input longint hold_until);
    case (mode)
      READY_HOLD_LOW: return cycle >= hold_until;
      READY_RANDOM: return (next_random() % 100) < arg;
      default: return 1'b1;
    endcase
  endfunction

  task automatic set_res_mode(input int mode, input int arg);
    res_mode = mode;
    res_arg = arg;
    res_hold_until = cycle + arg;
  endtask

  task automatic set_ovf_mode(input int mode, input int arg);
    ovf_mode = mode;
    ovf_arg = arg;
    ovf_hold_until = cycle + arg;
  endtask

  always @(negedge clk) begin
    res_ready <= ready_value(res_mode, res_arg, res_hold_until);
    ovf_ready <= ready_value(ovf_mode, ovf_arg, ovf_hold_until);
  end

  // Check that outputs move only at the rising edge
  logic [PORT_COUNT+3+RESULT_BITS+ROW_BITS-1:0] core_outputs_mid = '0;
  logic [RING_BITS-1:0] ring_out_mid = '0;

  always @(negedge clk) begin
    #1ps;
    core_outputs_mid = {row_credit, row_up, res_valid, res_data, ovf_valid, ovf_data};
  end

  always @(posedge clk) begin
    if (judging
        && {row_credit, row_up, res_valid, res_data, ovf_valid, ovf_data} !== core_outputs_mid)
      fail("a core output changed between clk edges");
  end

  always @(negedge ring_clk) begin
    #1ps;
    ring_out_mid = ring_out;
  end

  always @(posedge ring_clk) begin
    if (ring_cycle > 2 && ring_out !== ring_out_mid)
      fail("ring_out changed between ring_clk edges");
  end

  // Check that a beat offered and not taken is held
  logic res_stalled = 1'b0;
  logic [RESULT_BITS-1:0] res_stalled_data = '0;
  logic ovf_stalled = 1'b0;
  logic [ROW_BITS-1:0] ovf_stalled_data = '0;

  always @(posedge clk) begin
    if (judging && rst_n && row_up) begin
      if (res_stalled && (!res_valid || res_data != res_stalled_data))
        fail("result beat changed while res_ready was low");
      if (ovf_stalled && (!ovf_valid || ovf_data != ovf_stalled_data))
        fail("overflow row changed while ovf_ready was low");
    end
    res_stalled <= res_valid && !res_ready && rst_n;
    res_stalled_data <= res_data;
    ovf_stalled <= ovf_valid && !ovf_ready && rst_n;
    ovf_stalled_data <= ovf_data;
  end

  // Expected results

  logic [543:0] stim [0:STIM_LINES-1];
  logic [351:0] expect_line [0:EXPECT_LINES-1];
  int expect_count = 0;
  int key_line [longint];
  int place_keys [longint];
  int epoch_first_line [int];
  int epoch_last_line [int];
  int total_line [int];

  function automatic longint key_id(input int which_epoch, input logic [31:0] key);
    return (longint'(which_epoch) << 32) | longint'(key);
  endfunction

  function automatic longint place_id(input int which_epoch, input int lane, input int set_index);
    return (longint'(which_epoch) << 16) | longint'(lane << 8) | longint'(set_index);
  endfunction

  function automatic int line_index(input int line);
    return int'(expect_line[line][351:344]);
  endfunction

  function automatic logic [7:0] line_partners(input int line);
    return expect_line[line][343:336];
  endfunction

  function automatic int line_kind(input int line);
    return int'(expect_line[line][335:328]);
  endfunction

  function automatic int line_epoch(input int line);
    return int'(expect_line[line][327:312]);
  endfunction

  function automatic int line_flag(input int line);
    return int'(expect_line[line][311:304]);
  endfunction

  function automatic int line_lane(input int line);
    return int'(expect_line[line][303:296]);
  endfunction

  function automatic int line_set(input int line);
    return int'(expect_line[line][295:288]);
  endfunction

  function automatic logic [RESULT_BITS-1:0] line_beat(input int line);
    return expect_line[line][287:0];
  endfunction

  task automatic load_case(input string name);
    string path;
    key_line.delete();
    place_keys.delete();
    epoch_first_line.delete();
    epoch_last_line.delete();
    total_line.delete();
    for (int line = 0; line < STIM_LINES; line++) stim[line] = '0;
    for (int line = 0; line < EXPECT_LINES; line++) expect_line[line] = '0;
    path = {"tests/cases/", name, ".stim.hex"};
    $readmemh(path, stim);
    path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(path, expect_line);

    // Index the expected groups by epoch and key
    expect_count = 0;
    while (expect_count < EXPECT_LINES && line_kind(expect_count) != 0) expect_count++;
    if (expect_count == 0 || expect_count == EXPECT_LINES) begin
      fail($sformatf("case %s has %0d expected lines, outside 1 to %0d", name, expect_count,
                     EXPECT_LINES - 1));
      finish_run();
    end
    for (int line = 0; line < expect_count; line++) begin
      int which_epoch;
      which_epoch = line_epoch(line);
      if (!epoch_first_line.exists(which_epoch)) epoch_first_line[which_epoch] = line;
      epoch_last_line[which_epoch] = line;
      if (line_kind(line) == LINE_GROUP) begin
        longint place;
        key_line[key_id(which_epoch, line_beat(line)[276:245])] = line;
        place = place_id(which_epoch, line_lane(line), line_set(line));
        place_keys[place] = place_keys.exists(place) ? place_keys[place] + 1 : 1;
      end else if (line_kind(line) == LINE_TOTAL_FIRST) begin
        total_line[which_epoch] = line;
      end
    end
    $display("sma_tb: case %s, %0d expected lines in %0d epochs", name, expect_count,
             epoch_first_line.num());
  endtask

  // Result scoreboard

  logic drain_active = 1'b0;
  logic drain_expect_empty = 1'b0;
  logic drain_measure = 1'b0;
  int drain_epoch = 0;
  int drain_groups = 0;
  int drain_state = 0;
  int drain_last_place = -1;
  int drain_place_groups = 0;
  int drains_done = 0;
  longint drain_first_cycle = 0;
  longint drain_last_cycle = 0;
  logic signed [63:0] total_count = 0;
  logic signed [63:0] total_sum_x = 0;
  logic signed [63:0] total_sum_y = 0;
  logic signed [63:0] total_sum_xx = 0;
  logic signed [63:0] total_sum_yy = 0;
  logic signed [63:0] total_sum_xy = 0;
  bit key_drained [longint];
  int place_drained [longint];
  int overflow_rows [longint];
  bit epoch_voided [int];
  bit epoch_drained [int];
  longint epoch_void_cycle [int];
  int result_beats = 0;
  int spare_empty_drains = 0;
  int cut_beats = 0;

  // The bench takes result sets as the interface tells a receiver to. A beat with the first
  // mark opens a set and discards a set that a core reset left without its last beat.
  logic set_open = 1'b0;
  logic set_abandoned = 1'b0;
  int set_epoch = 0;

  // Drains of the collision test are compared with the rows sent, not with a case
  logic tally_mode = 1'b0;
  logic drain_tally = 1'b0;
  logic [RESULT_BITS-1:0] tally_drained [longint];

  // Cycles of the first result beat offered and the last beat taken, by drained epoch
  bit epoch_drain_written [int];
  longint epoch_offer_cycle [int];
  longint epoch_last_beat_cycle [int];

  task automatic start_drain_check(input int which_epoch, input logic expect_empty);
    drain_active = 1'b1;
    drain_expect_empty = expect_empty;
    drain_epoch = which_epoch;
    drain_tally = tally_mode;
    tally_drained.delete();
    if (!expect_empty) epoch_drain_written[which_epoch] = 1'b1;
    drain_groups = 0;
    drain_state = 0;
    drain_last_place = -1;
    drain_place_groups = 0;
    result_beats = 0;
    total_count = 0;
    total_sum_x = 0;
    total_sum_y = 0;
    total_sum_xx = 0;
    total_sum_yy = 0;
    total_sum_xy = 0;
  endtask

  function automatic void check_group_beat(input logic [RESULT_BITS-1:0] beat);
    logic [31:0] key;
    logic [31:0] hash;
    longint id;
    int line;
    int place;

    key = beat[276:245];
    id = key_id(drain_epoch, key);
    if (drain_expect_empty) begin
      fail($sformatf("group beat of key %h from a store that must be empty", key));
      return;
    end
    if (drain_tally) begin
      hash = key_hash(key);
      place = int'(hash[2:0]) * 64 + int'(hash[8:3]);
      if (place < drain_last_place)
        fail($sformatf("key %h (lane %0d set %0d) drained after lane %0d set %0d", key,
                       place / 64, place % 64, drain_last_place / 64, drain_last_place % 64));
      drain_place_groups = (place == drain_last_place) ? drain_place_groups + 1 : 1;
      drain_last_place = place;
      if (drain_place_groups > 2)
        fail($sformatf("more than two groups in lane %0d set %0d", place / 64, place % 64));
      if (tally_drained.exists(longint'(key))) fail($sformatf("key %h drained twice", key));
      tally_drained[longint'(key)] = beat;
      add_to_totals(beat);
      return;
    end
    if (!key_line.exists(id)) begin
      fail($sformatf("group beat of key %h, which epoch %0d never sent", key, drain_epoch));
      return;
    end
    line = key_line[id];
    if (key_drained.exists(id)) fail($sformatf("key %h drained twice", key));
    key_drained[id] = 1'b1;
    if (line_flag(line) == FLAG_OVERFLOWED)
      fail($sformatf("key %h was stored, but its set was full of two earlier keys", key));
    if (overflow_rows.exists(id))
      fail($sformatf("key %h was stored and also sent rows to the overflow port", key));
    if (beat !== line_beat(line))
      fail($sformatf("group beat of key %h\n  expected %h\n  seen     %h", key, line_beat(line),
                     beat));

    // Check drain order by lane and set, at most two groups a set
    place = line_lane(line) * 64 + line_set(line);
    if (place < drain_last_place)
      fail($sformatf("key %h (lane %0d set %0d) drained after lane %0d set %0d", key,
                     line_lane(line), line_set(line), drain_last_place / 64,
                     drain_last_place % 64));
    drain_place_groups = (place == drain_last_place) ? drain_place_groups + 1 : 1;
    drain_last_place = place;
    if (drain_place_groups > 2)
      fail($sformatf("more than two groups in lane %0d set %0d", line_lane(line), line_set(line)));
    begin
      longint place_key;
      place_key = place_id(drain_epoch, line_lane(line), line_set(line));
      place_drained[place_key] = place_drained.exists(place_key) ? place_drained[place_key] + 1 : 1;
    end
    add_to_totals(beat);
  endfunction

  function automatic void add_to_totals(input logic [RESULT_BITS-1:0] beat);
    total_count += 64'(beat[244:225]);
    total_sum_x += {{28{beat[224]}}, beat[224:189]};
    total_sum_y += {{28{beat[188]}}, beat[188:153]};
    total_sum_xx += {{13{beat[152]}}, beat[152:102]};
    total_sum_yy += {{13{beat[101]}}, beat[101:51]};
    total_sum_xy += {{13{beat[50]}}, beat[50:0]};
  endfunction

  function automatic logic [RESULT_BITS-1:0] expected_total_first();
    logic [RESULT_BITS-1:0] beat;
    beat = '0;
    beat[278:277] = KIND_TOTAL_FIRST;
    beat[276:246] = total_count[30:0];
    beat[245:200] = total_sum_x[45:0];
    beat[199:154] = total_sum_y[45:0];
    beat[153:93] = total_sum_xx[60:0];
    return beat;
  endfunction

  function automatic logic [RESULT_BITS-1:0] expected_total_last();
    logic [RESULT_BITS-1:0] beat;
    beat = '0;
    beat[278:277] = KIND_TOTAL_LAST;
    beat[276:216] = total_sum_yy[60:0];
    beat[215:155] = total_sum_xy[60:0];
    return beat;
  endfunction

  // Compare a grand-total beat with the model's where the outcome is fixed. Read the line only
  // after an exists test of its own, because Verilator creates the entry when a chain of ands
  // reads it, and the next drain then finds a line that was never loaded.
  function automatic void check_model_total(input logic [RESULT_BITS-1:0] beat, input int offset);
    int line;
    string which;
    if (drain_expect_empty || drain_tally || !total_line.exists(drain_epoch)) return;
    line = total_line[drain_epoch] + offset;
    which = offset == 0 ? "first" : "last";
    if (line_flag(line) == FLAG_STORED && beat !== line_beat(line))
      fail($sformatf("%s total beat differs from the model's %h", which, line_beat(line)));
  endfunction

  // Check that every set stored as many keys as it could
  function automatic void check_drained_epoch();
    if (drain_expect_empty || !epoch_first_line.exists(drain_epoch)) return;
    for (int line = epoch_first_line[drain_epoch]; line <= epoch_last_line[drain_epoch];
         line++) begin
      longint id;
      longint place;
      int stored;
      if (line_kind(line) != LINE_GROUP) continue;
      id = key_id(drain_epoch, line_beat(line)[276:245]);
      place = place_id(drain_epoch, line_lane(line), line_set(line));
      stored = place_drained.exists(place) ? place_drained[place] : 0;
      if (line_flag(line) == FLAG_STORED && !key_drained.exists(id))
        fail($sformatf("key %h of lane %0d set %0d missing from the drain",
                       line_beat(line)[276:245], line_lane(line), line_set(line)));
      if (stored != ((place_keys[place] < 2) ? place_keys[place] : 2))
        fail($sformatf("lane %0d set %0d stored %0d of its %0d keys", line_lane(line),
                       line_set(line), stored, place_keys[place]));

      // Check that the two keys stored in a fuller set could both have come first
      if (line_flag(line) == FLAG_EITHER && key_drained.exists(id)) begin
        for (int other = epoch_first_line[drain_epoch]; other <= epoch_last_line[drain_epoch];
             other++) begin
          if (other == line || line_kind(other) != LINE_GROUP) continue;
          if (place_id(drain_epoch, line_lane(other), line_set(other)) != place) continue;
          if (key_drained.exists(key_id(drain_epoch, line_beat(other)[276:245]))
              && !line_partners(line)[line_index(other)])
            fail($sformatf("keys %h and %h of lane %0d set %0d stored together, %s",
                           line_beat(line)[276:245], line_beat(other)[276:245], line_lane(line),
                           line_set(line), "which no order of their ports allows"));
        end
      end
    end
    epoch_drained[drain_epoch] = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (judging && res_valid && res_ready && rst_n && row_up) begin
      logic [1:0] kind;
      logic [RESULT_BITS-1:0] beat;
      kind = res_data[278:277];
      beat = res_data;
      beat[FIRST_MARK] = 1'b0;

      // Open a result set on the first mark. A first beat without the mark fails once and
      // still opens the set, so the rest of the drain is checked.
      if (res_data[FIRST_MARK] || !set_open || set_abandoned) begin
        if (drain_active || spare_empty_drains > 0) begin
          if (!res_data[FIRST_MARK] && set_abandoned)
            fail($sformatf("result beat %h without the first mark after a core reset cut a set",
                           res_data));
          else if (!res_data[FIRST_MARK])
            fail($sformatf("first result beat %h of a drain without the first mark", res_data));
          else if (set_open && !set_abandoned)
            fail($sformatf("first mark on beat %0d of a result set that has not ended",
                           result_beats + 1));
          else if (set_open)
            $display("sma_tb: first mark at cycle %0d, %s %0d, cut after %0d beats", cycle,
                     "so the receiver discards the result set of epoch", set_epoch, cut_beats);
        end
        set_open = 1'b0;

        // Accept a drain of an empty store that a kept CONTROL write may still start
        if (!drain_active && spare_empty_drains > 0) begin
          spare_empty_drains--;
          start_drain_check(epoch, 1'b1);
          $display("sma_tb: a kept DRAIN write started a drain of the empty store");
        end
        if (!drain_active) begin
          fail($sformatf("result beat %h outside a drain", res_data));
        end else begin
          set_open = 1'b1;
          set_abandoned = 1'b0;
          set_epoch = drain_epoch;
          result_beats = 0;
        end
      end

      if (set_open && !set_abandoned) begin
        result_beats++;
        if (drain_state == 0 && kind == KIND_GROUP) begin
          if (drain_groups == 0) drain_first_cycle = cycle;
          drain_last_cycle = cycle;
          drain_groups++;
          check_group_beat(beat);
        end else if (drain_state == 0 && kind == KIND_TOTAL_FIRST) begin
          if (beat !== expected_total_first())
            fail($sformatf("first total beat\n  expected %h\n  seen     %h",
                           expected_total_first(), beat));
          check_model_total(beat, 0);
          drain_state = 1;
        end else if (drain_state == 1 && kind == KIND_TOTAL_LAST) begin
          if (beat !== expected_total_last())
            fail($sformatf("last total beat\n  expected %h\n  seen     %h", expected_total_last(),
                           beat));
          check_model_total(beat, 1);
          if (!drain_tally) check_drained_epoch();
          if (drain_measure && cycle != drain_last_cycle + 2)
            fail($sformatf("last total beat %0d cycles after the last group beat, not 2",
                           cycle - drain_last_cycle));
          if (drain_measure) begin
            real rate;
            rate = real'(drain_groups) / real'(drain_last_cycle - drain_first_cycle + 1);
            $display("sma_tb: drain of %0d groups from cycle %0d to %0d", drain_groups,
                     drain_first_cycle, drain_last_cycle);
            $display("FIGURE drain_groups_per_cycle %0.4f", rate);
            drain_measure = 1'b0;
          end
          $display("sma_tb: drain of epoch %0d done at cycle %0d, %0d groups", drain_epoch,
                   cycle, drain_groups);
          if (!drain_expect_empty) epoch_last_beat_cycle[drain_epoch] = cycle;
          set_open = 1'b0;
          drain_active = 1'b0;
          drains_done++;
        end else begin
          fail($sformatf("result beat of kind %b out of place (%0d groups so far)", kind,
                         drain_groups));
        end
      end
    end
  end

  // Count result sets opened at the port
  int first_marks = 0;

  always @(posedge clk) begin
    if (judging && res_valid && res_ready && rst_n && row_up && res_data[FIRST_MARK])
      first_marks++;
  end

  // Check that every overflow row of an epoch leaves before the first result beat of its
  // drain is offered, and that no row of the next epoch leaves before that drain's last beat
  always @(posedge clk) begin
    if (judging && rst_n && row_up) begin
      if (res_valid && drain_active && !drain_expect_empty
          && !epoch_offer_cycle.exists(drain_epoch))
        epoch_offer_cycle[drain_epoch] = cycle;
      if (ovf_valid && ovf_ready && sent_epoch.exists(longint'(ovf_data))) begin
        int row_epoch;
        row_epoch = sent_epoch[longint'(ovf_data)];
        if (epoch_offer_cycle.exists(row_epoch))
          fail($sformatf("overflow row %h of epoch %0d left after %s, offered in cycle %0d",
                         ovf_data, row_epoch, "the first result beat of its drain",
                         epoch_offer_cycle[row_epoch]));
        if (epoch_drain_written.exists(row_epoch - 1) && !epoch_voided.exists(row_epoch - 1)) begin
          longint last_beat;
          last_beat = cycle;
          if (epoch_last_beat_cycle.exists(row_epoch - 1))
            last_beat = epoch_last_beat_cycle[row_epoch - 1];
          if (last_beat >= cycle)
            fail($sformatf("overflow row %h of epoch %0d left before %s of epoch %0d", ovf_data,
                           row_epoch, "the last beat of the drain", row_epoch - 1));
        end
      end
    end
  end

  // Check that the measured drain ran with res_ready high
  always @(posedge clk) begin
    if (drain_measure && drain_active && res_mode != READY_HIGH)
      fail("drain rate measured with back-pressure");
  end

  // Overflow scoreboard

  int overflow_count = 0;
  logic overflow_watch = 1'b0;
  longint lane_last_overflow [LANE_COUNT];
  longint lane_longest_wait [LANE_COUNT];
  logic overflow_recording = 1'b0;
  int overflow_order [$];
  int overflow_reference [$];

  // Rows of the held-rows MBIST check, which keeps its own account of their overflow
  longint held_words [$];
  bit held_sent [longint];
  bit held_overflow [longint];

  task automatic watch_overflow(input logic start);
    if (start) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        lane_last_overflow[lane] = -1;
        lane_longest_wait[lane] = 0;
      end
      overflow_watch = 1'b1;
      return;
    end
    overflow_watch = 1'b0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      $display("sma_tb: lane %0d had at most %0d overflow rows from one of its rows to the next",
               lane, lane_longest_wait[lane]);
      if (lane_last_overflow[lane] < 0) fail($sformatf("lane %0d sent no overflow row", lane));
      if (lane_longest_wait[lane] > OVERFLOW_SHARE_ROWS)
        fail($sformatf("lane %0d waited %0d overflow rows between two of its own, more than %0d",
                       lane, lane_longest_wait[lane], OVERFLOW_SHARE_ROWS));
    end
  endtask

  // Record the lane of every overflow row, and compare the record with the one before. The
  // stop waits until the port has been quiet for 100 cycles.
  task automatic record_overflow_order(input int mode);
    int quiet;
    if (mode == 1) begin
      overflow_order.delete();
      overflow_recording = 1'b1;
      return;
    end
    quiet = 0;
    while (quiet < 100) begin
      @(negedge clk);
      quiet = ovf_valid ? 0 : quiet + 1;
    end
    overflow_recording = 1'b0;
    $display("sma_tb: %0d overflow rows recorded", overflow_order.size());
    if (overflow_order.size() == 0) fail("no overflow row recorded");
    if (mode == 2) begin
      int first_difference;
      first_difference = -1;
      for (int index = 0; index < overflow_order.size(); index++) begin
        if (index >= overflow_reference.size()
            || overflow_order[index] != overflow_reference[index]) begin
          first_difference = index;
          break;
        end
      end
      if (first_difference >= 0)
        fail($sformatf("overflow row %0d came from lane %0d, lane %0d after the earlier reset",
                       first_difference, overflow_order[first_difference],
                       first_difference < overflow_reference.size()
                           ? overflow_reference[first_difference] : -1));
      else if (overflow_order.size() != overflow_reference.size())
        fail($sformatf("%0d overflow rows after this reset, %0d after the earlier one",
                       overflow_order.size(), overflow_reference.size()));
      else
        $display("sma_tb: overflow lane order matches the earlier reset");
    end
    overflow_reference = overflow_order;
  endtask

  always @(posedge clk) begin
    if (judging && ovf_valid && ovf_ready && rst_n && row_up) begin
      longint word;
      int row_epoch;
      longint id;
      word = longint'(ovf_data);
      overflow_count++;
      if (!sent_epoch.exists(word)) begin
        fail($sformatf("overflow row %h was never sent", ovf_data));
      end else if (overflow_seen.exists(word)) begin
        fail($sformatf("overflow row %h seen twice", ovf_data));
      end else if (held_sent.exists(word)) begin
        overflow_seen[word] = 1'b1;
        held_overflow[word] = 1'b1;
      end else begin
        overflow_seen[word] = 1'b1;
        row_epoch = sent_epoch[word];
        id = key_id(row_epoch, ovf_data[63:32]);
        if (epoch_voided.exists(row_epoch) && cycle > epoch_void_cycle[row_epoch])
          fail($sformatf("overflow row %h of epoch %0d after the core reset that ended it",
                         ovf_data, row_epoch));
        if (!key_line.exists(id)) begin
          fail($sformatf("overflow row %h has no expected group", ovf_data));
        end else begin
          if (line_flag(key_line[id]) == FLAG_STORED)
            fail($sformatf("overflow row %h, but its set never held two other keys", ovf_data));
          if (key_drained.exists(id))
            fail($sformatf("overflow row %h of a key that was stored", ovf_data));

          // Check that rows of one port and one lane overflow in the order sent
          begin
            int port;
            int lane;
            port = sent_port[word];
            lane = line_lane(key_line[id]);
            if (overflow_watch) begin
              if (lane_last_overflow[lane] >= 0
                  && overflow_count - lane_last_overflow[lane] > lane_longest_wait[lane])
                lane_longest_wait[lane] = overflow_count - lane_last_overflow[lane];
              lane_last_overflow[lane] = overflow_count;
            end
            if (overflow_recording) overflow_order.push_back(lane);
            if (sent_order[word] < overflow_last_order[port][lane])
              fail($sformatf("overflow row %h of port %0d overtook a later row of lane %0d",
                             ovf_data, port, lane));
            overflow_last_order[port][lane] = sent_order[word];
          end
          overflow_rows[id] = overflow_rows.exists(id) ? overflow_rows[id] + 1 : 1;
        end
      end
    end
  end

  // Check that every key not stored sent all its rows to the overflow port
  task automatic check_overflow_totals();
    int checked;
    checked = 0;
    foreach (epoch_drained[which_epoch]) begin
      if (epoch_voided.exists(which_epoch)) continue;
      for (int line = epoch_first_line[which_epoch]; line <= epoch_last_line[which_epoch];
           line++) begin
        longint id;
        int rows;
        int seen;
        if (line_kind(line) != LINE_GROUP) continue;
        id = key_id(which_epoch, line_beat(line)[276:245]);
        rows = int'(line_beat(line)[244:225]);
        seen = overflow_rows.exists(id) ? overflow_rows[id] : 0;
        checked++;
        if (!key_drained.exists(id) && seen != rows)
          fail($sformatf("key %h of epoch %0d: %0d of its %0d rows on the overflow port",
                         line_beat(line)[276:245], which_epoch, seen, rows));
      end
    end
    $display("sma_tb: %0d keys accounted for, %0d overflow rows", checked, overflow_count);
  endtask

  // Ring master

  logic [RING_BITS-1:0] ring_send_queue [$];
  int ring_send_ids [$];
  logic [RING_BITS-1:0] ring_wait_frames [$];
  int ring_wait_ids [$];
  longint ring_wait_launch [$];
  logic [RING_BITS-1:0] ring_response [int];
  longint ring_launch_cycle [int];
  realtime ring_launch_time [int];
  realtime ring_response_time [int];
  bit ring_dropped [int];
  bit ring_must_drop [int];
  int ring_next_id = 0;
  logic [31:0] scratch_value = '0;
  logic ring_flushing = 1'b0;

  function automatic logic [RING_BITS-1:0] ring_frame(input logic write, input int node,
                                                      input int address,
                                                      input logic [31:0] data);
    logic [RING_BITS-1:0] frame;
    frame = '0;
    frame[RING_VALID] = 1'b1;
    frame[RING_WRITE] = write;
    frame[RING_NODE_LSB +: 4] = 4'(node);
    frame[RING_ADDRESS_LSB +: 8] = 8'(address);
    frame[31:0] = data;
    return frame;
  endfunction

  // Error flag that the register map gives a request
  function automatic logic ring_error_expected(input logic [RING_BITS-1:0] frame);
    int node;
    int address;
    logic write;
    node = int'(frame[RING_NODE_LSB +: 4]);
    address = int'(frame[RING_ADDRESS_LSB +: 8]);
    write = frame[RING_WRITE];
    if (node == NODE_TOP) begin
      case (address)
        TOP_ID, TOP_STATUS: return write;
        TOP_CONTROL, TOP_SCRATCH: return 1'b0;
        default: return 1'b1;
      endcase
    end
    if (address == LANE_STATUS || address == LANE_BIST) return write;
    return 1'b1;
  endfunction

  logic [RING_BITS-1:0] next_ring_in = '0;

  always @(negedge ring_clk) ring_in <= next_ring_in;

  function automatic logic ring_same_request(input logic [RING_BITS-1:0] returned,
                                             input logic [RING_BITS-1:0] sent);
    return returned[RING_WRITE] == sent[RING_WRITE]
        && returned[RING_ADDRESS_LSB +: 12] == sent[RING_ADDRESS_LSB +: 12];
  endfunction

  always @(posedge ring_clk) begin
    if (ring_send_queue.size() > 0 && ring_rst_n
        && (ring_cycle >= ring_accept_cycle || ring_must_drop.exists(ring_send_ids[0]))) begin
      int id;
      id = ring_send_ids.pop_front();
      next_ring_in <= ring_send_queue[0];
      ring_wait_frames.push_back(ring_send_queue.pop_front());
      ring_wait_ids.push_back(id);
      ring_wait_launch.push_back(ring_cycle);
      ring_launch_cycle[id] = ring_cycle;
      ring_launch_time[id] = $realtime;
    end else begin
      // Idle frames carry noise with valid low, which every node must pass as zeros
      next_ring_in <= {1'b0, 47'(next_random64())};
    end
  end

  // Forget requests sent before a ring reset once the ring accepts frames again. A request
  // that left the ring before the reset took effect has returned by then.
  always @(posedge ring_clk) begin
    if (ring_flushing && ring_rst_n && ring_cycle >= ring_accept_cycle) begin
      for (int index = ring_wait_ids.size() - 1; index >= 0; index--) begin
        if (ring_wait_launch[index] < ring_accept_cycle - 1) begin
          ring_dropped[ring_wait_ids[index]] = 1'b1;
          ring_wait_frames.delete(index);
          ring_wait_ids.delete(index);
          ring_wait_launch.delete(index);
        end
      end
      ring_flushing = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out[RING_VALID] && ring_wait_ids.size() == 0) begin
      if (!ring_flushing) fail($sformatf("ring frame %h returned with none outstanding", ring_out));
    end else if (ring_out[RING_VALID]) begin
      logic [RING_BITS-1:0] sent;
      logic [RING_BITS-1:0] expected;
      int id;
      int node;
      longint latency;

      // Skip requests that a ring reset or the release gate dropped
      while (ring_wait_ids.size() > 1 && !ring_same_request(ring_out, ring_wait_frames[0])
             && (ring_flushing || ring_must_drop.exists(ring_wait_ids[0]))) begin
        ring_dropped[ring_wait_ids[0]] = 1'b1;
        void'(ring_wait_frames.pop_front());
        void'(ring_wait_ids.pop_front());
        void'(ring_wait_launch.pop_front());
      end

      sent = ring_wait_frames.pop_front();
      id = ring_wait_ids.pop_front();
      latency = ring_cycle - 1 - ring_wait_launch.pop_front();
      node = int'(sent[RING_NODE_LSB +: 4]);
      ring_response[id] = ring_out;
      ring_response_time[id] = $realtime;
      if (ring_must_drop.exists(id))
        fail($sformatf("ring frame %h sent before RESET_RELEASE_RING was answered", sent));
      if (latency != RING_LATENCY && !ring_flushing)
        fail($sformatf("ring frame %h returned after %0d cycles, RING_LATENCY is %0d", sent,
                       latency, RING_LATENCY));

      // Build the response that the register map gives
      expected = sent;
      if (node <= LANE_COUNT) begin
        expected[RING_RESPONSE] = 1'b1;
        expected[RING_ERROR] = ring_error_expected(sent);
      end
      if (node <= LANE_COUNT && !sent[RING_WRITE]) begin
        expected[31:0] = ring_out[31:0];
        if (node == NODE_TOP && sent[RING_ADDRESS_LSB +: 8] == TOP_ID) expected[31:0] = ID_VALUE;
        if (node == NODE_TOP && sent[RING_ADDRESS_LSB +: 8] == TOP_CONTROL) expected[31:0] = '0;
        if (node == NODE_TOP && sent[RING_ADDRESS_LSB +: 8] == TOP_SCRATCH)
          expected[31:0] = scratch_value;
      end
      if (node == NODE_TOP && sent[RING_WRITE] && sent[RING_ADDRESS_LSB +: 8] == TOP_SCRATCH
          && !ring_flushing) begin
        scratch_value = sent[31:0];
      end
      if (ring_out !== expected)
        fail($sformatf("ring response to %h\n  expected %h\n  seen     %h", sent, expected,
                       ring_out));
    end else if (ring_out != '0 && ring_rst_n && ring_cycle > ring_accept_cycle) begin
      fail($sformatf("idle ring frame %h is not all zeros", ring_out));
    end
  end

  task automatic ring_send(input logic write, input int node, input int address,
                           input logic [31:0] data, output int id);
    @(negedge ring_clk);
    id = ring_next_id++;
    ring_send_queue.push_back(ring_frame(write, node, address, data));
    ring_send_ids.push_back(id);
  endtask

  task automatic ring_wait(input int id, output logic [RING_BITS-1:0] frame);
    longint start;
    start = ring_cycle;
    while (!ring_response.exists(id) && !ring_dropped.exists(id)) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 200) begin
        fail($sformatf("no ring response to request %0d", id));
        finish_run();
      end
    end
    frame = ring_response.exists(id) ? ring_response[id] : '0;
  endtask

  task automatic ring_write(input int node, input int address, input logic [31:0] data);
    int id;
    logic [RING_BITS-1:0] frame;
    ring_send(1'b1, node, address, data, id);
    ring_wait(id, frame);
  endtask

  task automatic ring_read(input int node, input int address, output logic [31:0] data);
    int id;
    logic [RING_BITS-1:0] frame;
    ring_send(1'b0, node, address, '0, id);
    ring_wait(id, frame);
    data = frame[31:0];
  endtask

  task automatic ring_idle(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Resets

  // Assert right after an edge of the reset's own clock
  task automatic assert_core_reset();
    rst_n <= 1'b0;
    core_reset_pending = 1'b1;
    epoch_voided[epoch] = 1'b1;
    epoch_void_cycle[epoch] = 64'h7FFF_FFFF_FFFF_FFFF;
    epoch++;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n <= 1'b0;
    ring_flushing = 1'b1;
    scratch_value = '0;
  endtask

  // Hold every asserted reset for its minimum length, or length_ns if that is longer
  task automatic hold_and_release(input logic core, input logic ring, input int length_ns);
    realtime start;
    start = $realtime;
    while ((core && (core_low_clk < RESET_MIN_CLK || core_low_ring < RESET_MIN_RING))
           || (ring && (ring_low_clk < RESET_MIN_CLK || ring_low_ring < RESET_MIN_RING))
           || ($realtime - start < length_ns * 1ns))
      @(posedge clk or posedge ring_clk);

    // Release between edges, so the next rising edge is the first to sample the release
    if (core) begin
      @(negedge clk);
      rst_n = 1'b1;
      row_up_rise_cycle = cycle + RESET_RELEASE_CLK;
    end
    if (ring) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_accept_cycle = ring_cycle + RESET_RELEASE_RING - 1;
    end
  endtask

  // Abandon the drain once the core reset is in full effect. Its result set stays open, as
  // at a receiver, until the next first mark.
  always @(posedge clk) begin
    if (core_reset_pending && !row_up && drain_active) begin
      drain_active = 1'b0;
      cut_beats = set_open ? result_beats : 0;
      if (set_open) set_abandoned = 1'b1;
      $display("sma_tb: drain of epoch %0d cut by core reset after %0d beats", drain_epoch,
               cut_beats);
    end
  end

  // Check that row_up rises RESET_RELEASE_CLK cycles after rst_n rises
  task automatic wait_row_up();
    while (!row_up) begin
      @(posedge clk);
      if (cycle > row_up_rise_cycle + 100) begin
        fail("row_up never rose after the core reset");
        finish_run();
      end
    end
    @(negedge clk);
    if (row_up_last_rise != row_up_rise_cycle)
      fail($sformatf("row_up rose in cycle %0d, RESET_RELEASE_CLK gives %0d", row_up_last_rise,
                     row_up_rise_cycle));
    foreach (epoch_void_cycle[which_epoch]) begin
      if (epoch_void_cycle[which_epoch] > cycle) epoch_void_cycle[which_epoch] = cycle;
    end
    core_reset_pending = 1'b0;
  endtask

  task automatic wait_ring_ready();
    while (ring_cycle < ring_accept_cycle) @(posedge ring_clk);
  endtask

  // Send a frame one cycle before the ring accepts frames, then one on the first cycle
  task automatic ring_first_frames(input logic [31:0] expected_scratch);
    int early_id;
    int first_id;
    logic [RING_BITS-1:0] frame;
    @(negedge ring_clk);
    while (ring_cycle < ring_accept_cycle - 1) @(negedge ring_clk);
    if (ring_cycle == ring_accept_cycle - 1) begin
      early_id = ring_next_id++;
      ring_must_drop[early_id] = 1'b1;
      ring_send_queue.push_back(ring_frame(1'b0, NODE_TOP, TOP_ID, '0));
      ring_send_ids.push_back(early_id);
    end
    first_id = ring_next_id++;
    ring_send_queue.push_back(ring_frame(1'b0, NODE_TOP, TOP_SCRATCH, '0));
    ring_send_ids.push_back(first_id);
    ring_wait(first_id, frame);
    if (ring_launch_cycle[first_id] != ring_accept_cycle)
      fail($sformatf("first ring frame launched at ring cycle %0d, not %0d",
                     ring_launch_cycle[first_id], ring_accept_cycle));
    if (frame[31:0] !== expected_scratch)
      fail($sformatf("SCRATCH reads %h after the reset, expected %h", frame[31:0],
                     expected_scratch));
  endtask

  task automatic apply_reset(input logic core, input logic ring, input int length_ns);
    logic [31:0] scratch_before;
    scratch_before = scratch_value;
    $display("sma_tb: reset core %0d ring %0d for %0d ns at cycle %0d", core, ring, length_ns,
             cycle);
    if (core) begin
      @(posedge clk);
      assert_core_reset();
    end
    if (ring) begin
      @(posedge ring_clk);
      assert_ring_reset();
    end

    // Read STATUS inside a long core reset, once the copy has had time to follow
    if (core && !ring && length_ns >= 10 * (STATUS_LAG + 8)) begin
      logic [31:0] data;
      ring_idle(STATUS_LAG + 4);
      ring_read(NODE_TOP, TOP_STATUS, data);
      if (data[2]) fail("STATUS shows row_up high inside a core reset");
    end
    hold_and_release(core, ring, length_ns);
    if (core) wait_row_up();
    if (ring) begin
      ring_first_frames('0);
    end else begin
      logic [31:0] data;
      ring_read(NODE_TOP, TOP_SCRATCH, data);
      if (data !== scratch_before)
        fail($sformatf("SCRATCH changed from %h to %h across a core reset", scratch_before,
                       data));

      // The SCRATCH read took longer than STATUS_LAG, so STATUS must show row_up by now
      ring_read(NODE_TOP, TOP_STATUS, data);
      if (!data[2]) fail("STATUS shows row_up low after it rose");
    end
  endtask

  // Check that the credits after row_up come one a cycle until the sender holds the depth
  task automatic check_credit_ramp();
    repeat (4 * INGRESS_DEPTH + 16) @(negedge clk);
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (ramp_count[port] != INGRESS_DEPTH)
        fail($sformatf("port %0d received %0d credits after row_up, not INGRESS_DEPTH", port,
                       ramp_count[port]));
      else if (ramp_last[port] - ramp_first[port] != INGRESS_DEPTH - 1)
        fail($sformatf("port %0d took %0d cycles for its first %0d credits", port,
                       ramp_last[port] - ramp_first[port] + 1, INGRESS_DEPTH));
    end
    $display("sma_tb: first credit %0d cycles after row_up rose", ramp_first[0] - row_up_last_rise);
  endtask

  task automatic power_up(input logic minimum);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_pending = 1'b1;
    ring_flushing = 1'b1;
    hold_and_release(1'b1, 1'b1, minimum ? 0 : 100);
    wait_row_up();
    check_credit_ramp();
    wait_ring_ready();
    $display("sma_tb: out of reset at clk cycle %0d", cycle);
  endtask

  // Stimulus player

  task automatic issue_drain(input logic measure);
    if (drain_active) begin
      fail("case drains while a drain is still running");
      finish_run();
    end
    drain_measure = measure;
    start_drain_check(epoch, 1'b0);
    epoch++;
    ring_write(NODE_TOP, TOP_CONTROL, 32'h1);
  endtask

  task automatic wait_drain();
    longint start;
    start = cycle;
    while (drain_active) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT_CYCLES) begin
        fail($sformatf("drain of epoch %0d did not finish, %0d beats seen", drain_epoch,
                       result_beats));
        finish_run();
      end
    end
  endtask

  task automatic wait_result();
    longint start;
    start = cycle;
    while (!res_valid) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT_CYCLES) begin
        fail("no result beat after the drain");
        finish_run();
      end
    end
  endtask

  // Wait until the running drain has sent the given number of result beats
  task automatic wait_beats(input int beats);
    longint start;
    start = cycle;
    while (!(set_open && !set_abandoned && result_beats >= beats)) begin
      @(negedge clk);
      if (!drain_active || cycle - start > TIMEOUT_CYCLES) begin
        fail($sformatf("the drain ended or stalled before %0d result beats", beats));
        finish_run();
      end
    end
  endtask

  // Read the top STATUS in every ring cycle until it shows drain busy, and return the time at
  // which that response came back
  task automatic wait_drain_busy(output realtime seen_time);
    int ids [$];
    logic busy;
    logic polling;
    int sent;
    busy = 1'b0;
    polling = 1'b1;
    sent = 0;
    seen_time = 0;
    fork
      begin
        while (!busy && sent < 400) begin
          int id;
          ring_send(1'b0, NODE_TOP, TOP_STATUS, '0, id);
          ids.push_back(id);
          sent++;
        end
        polling = 1'b0;
      end
      begin
        while (!busy && (polling || ids.size() > 0)) begin
          int id;
          logic [RING_BITS-1:0] frame;
          if (ids.size() == 0) begin
            @(posedge ring_clk);
            continue;
          end
          id = ids.pop_front();
          ring_wait(id, frame);
          if (frame[0]) begin
            busy = 1'b1;
            seen_time = ring_response_time[id];
          end
        end
      end
    join
    while (ids.size() > 0) begin
      logic [RING_BITS-1:0] frame;
      ring_wait(ids.pop_front(), frame);
    end
    if (!busy) fail("STATUS never showed drain busy after the DRAIN write");
    else $display("sma_tb: STATUS shows drain busy at %t, clk cycle %0d", seen_time, cycle);
  endtask

  task automatic ring_probe(input logic [31:0] value);
    logic [31:0] data;
    ring_read(NODE_TOP, TOP_ID, data);
    ring_write(NODE_TOP, TOP_SCRATCH, value);
    ring_read(NODE_TOP, TOP_SCRATCH, data);
    ring_read(NODE_TOP, TOP_STATUS, data);
    if (!data[2]) fail("STATUS shows row_up low in traffic");
  endtask

  // Drain the outputs and account for every overflow row
  task automatic finish_traffic();
    int quiet;
    set_ovf_mode(READY_HIGH, 0);
    set_res_mode(READY_HIGH, 0);
    quiet = 0;
    while (quiet < 300) begin
      @(posedge clk);
      quiet = (ovf_valid || res_valid) ? 0 : quiet + 1;
    end
    if (drain_active) fail("a drain was still open at the end of the case");
    check_overflow_totals();
  endtask

  // Play a case up to stop_op, returning the index of the operation that stopped it
  task automatic play(input int first, input int stop_op, output int stopped);
    int index;
    index = first;
    forever begin
      logic [7:0] op;
      logic [15:0] arg;
      logic [7:0] mask;
      op = stim[index][543:536];
      arg = stim[index][535:520];
      mask = stim[index][519:512];
      if (op == OP_END || int'(op) == stop_op) break;
      case (int'(op))
        OP_ROWS: send_beat(mask, stim[index][511:0]);
        OP_IDLE: repeat (int'(arg)) @(negedge clk);
        OP_DRAIN: issue_drain(arg[0]);
        OP_WAIT_DRAIN: wait_drain();
        OP_WAIT_RESULT: wait_result();
        OP_OVF_MODE: set_ovf_mode(int'(mask), int'(arg));
        OP_RES_MODE: set_res_mode(int'(mask), int'(arg));
        OP_WINDOW_START: begin
          window_open = 1'b1;
          window_first = -1;
          window_rows = 0;
        end
        OP_WINDOW_END: begin
          real rate;
          window_open = 1'b0;
          rate = real'(window_rows) / real'(window_last - window_first + 1);
          $display("sma_tb: %0d rows from cycle %0d to %0d", window_rows, window_first,
                   window_last);
          $display("FIGURE rows_per_cycle %0.4f", rate);
        end
        OP_WAIT_CREDITS: wait_credits();
        OP_WAIT_BUSY: begin
          realtime seen;
          wait_drain_busy(seen);
        end
        OP_WAIT_BEATS: wait_beats(int'(arg));
        OP_RESET: apply_reset(mask[0], mask[1], int'(arg));
        OP_RING_PROBE: ring_probe({16'hC0DE, arg});
        OP_STATUS_CHECK: check_lane_status();
        OP_OVF_WATCH: watch_overflow(arg[0]);
        OP_OVF_ORDER: record_overflow_order(int'(arg));
        default: begin
          fail($sformatf("unknown operation %h at line %0d", op, index));
          finish_run();
        end
      endcase
      index++;
      if (index >= STIM_LINES) break;
    end
    stopped = index;
  endtask

  task automatic run_case(input string name);
    int stopped;
    load_case(name);
    play(0, -1, stopped);
    finish_traffic();
    $display("sma_tb: case %s done, %0d rows sent, %0d drains", name, rows_sent, drains_done);
  endtask

  // Send the loaded case again as a fresh epoch 0, up to its first drain
  task automatic replay_fill();
    clear_scoreboard();
    play_to_drain();
    wait_credits();
    repeat (100) @(negedge clk);
  endtask

  task automatic play_to_drain();
    int stopped;
    play(0, OP_DRAIN, stopped);
  endtask

  task automatic clear_scoreboard();
    epoch = 0;
    sent_epoch.delete();
    overflow_seen.delete();
    key_drained.delete();
    place_drained.delete();
    overflow_rows.delete();
    epoch_voided.delete();
    epoch_void_cycle.delete();
    epoch_drain_written.delete();
    epoch_offer_cycle.delete();
    epoch_last_beat_cycle.delete();
  endtask

  task automatic drain_and_check(input logic expect_empty);
    if (drain_active) begin
      fail("drain requested while one is running");
      return;
    end
    start_drain_check(epoch, expect_empty);
    if (!expect_empty) epoch++;
    ring_write(NODE_TOP, TOP_CONTROL, 32'h1);
    wait_drain();
  endtask

  task automatic expect_no_results(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Directed tests

  // Groups that a lane must hold for an epoch, two for every set with more keys than ways
  function automatic int stored_groups(input int which_epoch, input int lane);
    int count;
    bit counted [longint];
    count = 0;
    if (!epoch_first_line.exists(which_epoch)) return 0;
    for (int line = epoch_first_line[which_epoch]; line <= epoch_last_line[which_epoch];
         line++) begin
      longint place;
      if (line_kind(line) != LINE_GROUP || line_lane(line) != lane) continue;
      place = place_id(which_epoch, lane, line_set(line));
      if (counted.exists(place)) continue;
      counted[place] = 1'b1;
      count += place_keys[place] < 2 ? place_keys[place] : 2;
    end
    return count;
  endfunction

  task automatic read_lane_counts(input logic expect_idle, input int which_epoch);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      logic [31:0] data;
      int expected;
      expected = which_epoch < 0 ? 0 : stored_groups(which_epoch, lane);
      ring_read(lane + 1, LANE_STATUS, data);
      if (int'(data[7:0]) != expected)
        fail($sformatf("lane %0d STATUS shows %0d groups, expected %0d", lane, data[7:0],
                       expected));
      if (expect_idle && !data[8]) fail($sformatf("lane %0d STATUS not idle", lane));
      if (data[31:9] != '0) fail($sformatf("lane %0d STATUS has unused bits set: %h", lane, data));
    end
  endtask

  // Wait until the unit is idle, then compare every lane's STATUS with the model
  task automatic check_lane_status();
    int quiet;
    wait_credits();
    quiet = 0;
    while (quiet < 100) begin
      @(negedge clk);
      quiet = ovf_valid ? 0 : quiet + 1;
    end
    ring_idle(STATUS_LAG + 2);
    read_lane_counts(1'b1, epoch);
  endtask

  // Macros with a stuck bit, from +fault_lane and +fault_macro
  int fault_lanes [$];
  int fault_macros [$];

  // Split a plusarg of comma-separated numbers
  function automatic void parse_numbers(input string text, output int values [$]);
    int start;
    values.delete();
    start = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text[position] == ",") begin
        values.push_back(text.substr(start, position - 1).atoi());
        start = position + 1;
      end
    end
  endfunction

  task automatic read_bist(input logic [7:0] expect_done, input logic faults);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      logic [31:0] data;
      logic [31:0] expected;
      ring_read(lane + 1, LANE_BIST, data);
      expected = {31'd0, expect_done[lane]};
      foreach (fault_lanes[index]) begin
        if (faults && fault_lanes[index] == lane) expected[2 + fault_macros[index]] = 1'b1;
      end
      if (data !== expected)
        fail($sformatf("lane %0d BIST reads %h, expected %h", lane, data, expected));
    end
  endtask

  // Every register of every node, unmapped addresses and read-only writes
  task automatic test_ring();
    logic [31:0] data;
    int ids [$];
    logic [RING_BITS-1:0] frame;
    logic [31:0] patterns [6];

    $display("sma_tb: ring registers at reset");
    ring_read(NODE_TOP, TOP_ID, data);
    ring_read(NODE_TOP, TOP_CONTROL, data);
    ring_read(NODE_TOP, TOP_SCRATCH, data);
    if (data !== '0) fail($sformatf("SCRATCH reads %h after reset", data));
    ring_idle(STATUS_LAG + 2);
    ring_read(NODE_TOP, TOP_STATUS, data);
    if (data !== 32'h4) fail($sformatf("top STATUS reads %h when idle, expected 4", data));
    read_lane_counts(1'b1, -1);
    read_bist('0, 1'b0);

    $display("sma_tb: SCRATCH patterns");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0001,
                 32'h8000_0000};
    foreach (patterns[index]) begin
      ring_write(NODE_TOP, TOP_SCRATCH, patterns[index]);
      ring_read(NODE_TOP, TOP_SCRATCH, data);
    end

    $display("sma_tb: read-only writes and unmapped addresses");
    ring_write(NODE_TOP, TOP_ID, 32'hFFFF_FFFF);
    ring_write(NODE_TOP, TOP_STATUS, 32'hFFFF_FFFF);
    ring_read(NODE_TOP, 8'h04, data);
    ring_write(NODE_TOP, 8'h04, 32'h1234_5678);
    ring_read(NODE_TOP, 8'hFF, data);
    ring_write(NODE_TOP, TOP_CONTROL, 32'h0);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      ring_write(lane + 1, LANE_STATUS, 32'hFFFF_FFFF);
      ring_write(lane + 1, LANE_BIST, 32'hFFFF_FFFF);
      ring_read(lane + 1, 8'h02, data);
      ring_write(lane + 1, 8'h80, 32'h0000_0002);
    end
    ring_read(9, TOP_ID, data);
    ring_write(15, TOP_SCRATCH, 32'hDEAD_BEEF);
    ring_read(NODE_TOP, TOP_ID, data);
    ring_read(NODE_TOP, TOP_SCRATCH, data);
    expect_no_results(200);

    $display("sma_tb: back-to-back frames");
    for (int index = 0; index < 24; index++) begin
      int id;
      int node;
      node = index % 10;
      ring_send(index % 3 == 0, node, index % 4, 32'h100 + index, id);
      ids.push_back(id);
    end
    foreach (ids[index]) ring_wait(ids[index], frame);

    $display("sma_tb: lane STATUS while overflow rows are held, then after");
    clear_scoreboard();
    play_to_drain();
    repeat (200) @(negedge clk);
    ring_idle(STATUS_LAG + 2);
    ring_read(5, LANE_STATUS, data);
    if (data[8]) fail("lane 4 STATUS shows idle while its overflow rows are held");
    set_ovf_mode(READY_HIGH, 0);
    check_lane_status();

    $display("sma_tb: BIST write outside mbist_mode");
    ring_write(NODE_TOP, TOP_CONTROL, 32'h2);
    ring_idle(STATUS_LAG + 40);
    read_bist('0, 1'b0);
    ring_read(NODE_TOP, TOP_STATUS, data);
    if (data !== 32'h4) fail($sformatf("top STATUS reads %h after an ignored BIST start", data));
    read_lane_counts(1'b1, 0);

    $display("sma_tb: STATUS during a held drain, and a drain write while it runs");
    set_res_mode(READY_HOLD_LOW, 3000);
    start_drain_check(epoch, 1'b0);
    epoch++;
    ring_write(NODE_TOP, TOP_CONTROL, 32'h1);
    wait_result();
    ring_idle(STATUS_LAG + 2);
    ring_read(NODE_TOP, TOP_STATUS, data);
    if (data[1:0] !== 2'b01) fail($sformatf("top STATUS reads %h during a drain", data));
    ring_write(NODE_TOP, TOP_CONTROL, 32'h1);
    wait_drain();
    set_res_mode(READY_HIGH, 0);
    expect_no_results(400);
    ring_idle(STATUS_LAG + 2);
    ring_read(NODE_TOP, TOP_STATUS, data);
    if (data !== 32'h4) fail($sformatf("top STATUS reads %h after the drain", data));
    read_lane_counts(1'b1, -1);

    // Three writes: the second and third wait together while the first crosses, so they
    // count as one and at most two drains run
    $display("sma_tb: three DRAIN writes in consecutive ring cycles");
    begin
      int ids [3];
      start_drain_check(epoch, 1'b1);
      spare_empty_drains = 1;
      for (int index = 0; index < 3; index++)
        ring_send(1'b1, NODE_TOP, TOP_CONTROL, 32'h1, ids[index]);
      ring_wait(ids[2], frame);
      if (ring_launch_cycle[ids[2]] != ring_launch_cycle[ids[0]] + 2)
        fail("DRAIN writes not in consecutive ring cycles");
      wait_drain();
      expect_no_results(600);
      wait_drain();
      expect_no_results(600);
      spare_empty_drains = 0;
    end

    $display("sma_tb: first lane STATUS copy after a core reset");
    for (int lane = 0; lane < LANE_COUNT; lane++) status_after_reset(lane);
  endtask

  // Poll one lane's STATUS in every ring cycle across a core reset. The first copy after the
  // reset must already show the row sent as row_up rose, because the core half of the copy
  // waits for the ring half to arm.
  task automatic status_after_reset(input int lane);
    int ids [$];
    logic polling;
    logic cleared;
    logic [31:0] first_copy;
    logic [31:0] key;
    logic [PORT_COUNT*ROW_BITS-1:0] data;
    int polls;

    key = key_unhash({23'h2C_5A00 + 23'(lane), 6'd40, 3'(lane)});
    data = '0;
    data[lane*ROW_BITS +: ROW_BITS] = {key, 16'(lane), 16'h0101};
    polling = 1'b1;
    cleared = 1'b0;
    first_copy = '0;
    polls = 0;
    fork
      begin
        while (polling) begin
          int id;
          ring_send(1'b0, lane + 1, LANE_STATUS, '0, id);
          ids.push_back(id);
        end
      end
      begin
        ring_idle(2);
        @(posedge clk);
        assert_core_reset();
        hold_and_release(1'b1, 1'b0, 0);
        wait_row_up();
        send_beat(PORT_COUNT'(1) << lane, data);
      end
      begin
        while (polling) begin
          logic [RING_BITS-1:0] frame;
          while (ids.size() == 0) @(posedge ring_clk);
          ring_wait(ids.pop_front(), frame);
          polls++;
          if (frame[31:0] == '0) begin
            cleared = 1'b1;
          end else if (cleared) begin
            first_copy = frame[31:0];
            polling = 1'b0;
          end
          if (polls > 200) begin
            fail($sformatf("lane %0d STATUS never showed a copy after the core reset", lane));
            polling = 1'b0;
          end
        end
      end
    join
    while (ids.size() > 0) begin
      logic [RING_BITS-1:0] frame;
      ring_wait(ids.pop_front(), frame);
    end
    if (!cleared) fail($sformatf("lane %0d STATUS never read 0 during the core reset", lane));
    else if (first_copy !== 32'h101)
      fail($sformatf("lane %0d STATUS reads %h as its first copy after the core reset, expected %h",
                     lane, first_copy, 32'h101));
  endtask

  // March C- on all 40 macros, with a fault placed in one model by +sram_fault
  task automatic test_mbist();
    logic [31:0] data;
    string fault_name;
    string lane_list;
    string macro_list;
    logic faulty;
    logic [7:0] done;
    logic busy_seen;
    logic all_done;
    realtime start_time;
    realtime done_time;
    realtime busy_end_time;
    realtime lane_done_time [LANE_COUNT];
    int start_id;
    int ids [$];
    int lanes [$];
    int sent;

    faulty = $value$plusargs("sram_fault=%s", fault_name);
    if (faulty) begin
      if (!$value$plusargs("fault_lane=%s", lane_list)
          || !$value$plusargs("fault_macro=%s", macro_list)) begin
        fail("+sram_fault needs +fault_lane and +fault_macro for the expected result");
        finish_run();
      end
      parse_numbers(lane_list, fault_lanes);
      parse_numbers(macro_list, fault_macros);
      if (fault_lanes.size() != fault_macros.size()) begin
        fail("+fault_lane and +fault_macro name different numbers of macros");
        finish_run();
      end
      foreach (fault_lanes[index])
        $display("sma_tb: fault expected in lane %0d macro %0d", fault_lanes[index],
                 fault_macros[index]);
    end

    replay_fill();
    read_bist('0, 1'b0);

    // Start, then poll every lane's BIST register one frame per ring cycle
    ring_send(1'b1, NODE_TOP, TOP_CONTROL, 32'h2, start_id);
    // Check in the fault run that the top stays busy until every lane is done
    if (faulty) begin
      int polls;
      ring_idle(RING_LATENCY + STATUS_LAG + 4);
      ring_read(NODE_TOP, TOP_STATUS, data);
      if (!data[1]) fail($sformatf("top STATUS reads %h while MBIST runs", data));
      polls = 0;
      while (data[1] && polls < 1000) begin
        int id;
        logic [RING_BITS-1:0] frame;
        ring_send(1'b0, NODE_TOP, TOP_STATUS, '0, id);
        ring_wait(id, frame);
        data = frame[31:0];
        busy_end_time = ring_response_time[id];
        polls++;
      end

      // Busy must last MBIST_BUSY_CYCLES from the start, seen through the status copy and
      // the ring, so allow for those and for one poll
      begin
        real busy_cycles;
        real allowance;
        busy_cycles = (busy_end_time - ring_launch_time[start_id]) / clk_period;
        allowance = (STATUS_LAG + 3 * RING_LATENCY + 8) * 5ns / clk_period;
        $display("sma_tb: top STATUS shows MBIST busy for %0.0f clk cycles", busy_cycles);
        if (busy_cycles < MBIST_BUSY_CYCLES
            || busy_cycles > MBIST_BUSY_CYCLES + allowance)
          fail($sformatf("top STATUS shows MBIST busy for %0.0f cycles, MBIST_BUSY_CYCLES is %0d",
                         busy_cycles, MBIST_BUSY_CYCLES));
      end
      ring_idle(STATUS_LAG + 2);
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        ring_read(lane + 1, LANE_BIST, data);
        if (!data[0]) fail($sformatf("top STATUS shows MBIST idle before lane %0d is done", lane));
      end
    end
    done = '0;
    busy_seen = 1'b0;
    all_done = 1'b0;
    sent = 0;
    fork
      begin
        while (!all_done && sent < 4000) begin
          int id;
          ring_send(1'b0, (sent % LANE_COUNT) + 1, LANE_BIST, '0, id);
          ids.push_back(id);
          lanes.push_back(sent % LANE_COUNT);
          sent++;
        end
      end
      begin
        logic [RING_BITS-1:0] frame;
        ring_wait(start_id, frame);
        start_time = ring_launch_time[start_id];
        while (!all_done) begin
          int id;
          int lane;
          while (ids.size() == 0) @(posedge ring_clk);
          id = ids.pop_front();
          lane = lanes.pop_front();
          ring_wait(id, frame);
          if (frame[1]) busy_seen = 1'b1;
          if (frame[0] && frame[1]) fail($sformatf("lane %0d BIST shows done and busy", lane));
          if (frame[0] && !done[lane]) lane_done_time[lane] = ring_response_time[id];
          done[lane] = frame[0];
          if (done == 8'hFF) begin
            all_done = 1'b1;
            done_time = ring_response_time[id];
          end
        end
      end
    join
    while (ids.size() > 0) begin
      logic [RING_BITS-1:0] frame;
      ring_wait(ids.pop_front(), frame);
    end

    // Count from the edge that launched the start frame to the edge that returned the read
    $display("sma_tb: MBIST done in every lane %0.1f ns after the start frame",
             (done_time - start_time) / 1ns);
    if (!busy_seen && !faulty) fail("no lane ever showed BIST busy");

    // Check that the lanes, started together, finish together, and not before the six
    // March C- elements have each visited all 128 words once
    if (!faulty) begin
      realtime first_done;
      realtime last_done;
      first_done = lane_done_time[0];
      last_done = lane_done_time[0];
      for (int lane = 1; lane < LANE_COUNT; lane++) begin
        if (lane_done_time[lane] < first_done) first_done = lane_done_time[lane];
        if (lane_done_time[lane] > last_done) last_done = lane_done_time[lane];
      end
      if (last_done - first_done > (2 * LANE_COUNT + STATUS_LAG) * 5ns)
        fail($sformatf("lanes finished MBIST %0.1f ns apart", (last_done - first_done) / 1ns));
      if (first_done - start_time < 6 * 128 * clk_period)
        fail($sformatf("a lane finished MBIST %0.1f ns after the start, too soon for March C-",
                       (first_done - start_time) / 1ns));
    end
    if (!faulty)
      $display("FIGURE mbist_cycles %0d", int'($floor((done_time - start_time) / clk_period)));
    read_bist(8'hFF, 1'b1);
    ring_idle(STATUS_LAG + 2);
    ring_read(NODE_TOP, TOP_STATUS, data);
    if (data[1]) fail("top STATUS shows MBIST busy after every lane is done");

    $display("sma_tb: store after MBIST");
    read_lane_counts(1'b1, -1);
    drain_and_check(1'b1);

    $display("sma_tb: traffic after MBIST");
    replay_fill();
    drain_and_check(1'b0);

    read_bist(8'hFF, 1'b1);
    held_rows_mbist();

    $display("sma_tb: BIST results after a core reset");
    apply_reset(1'b1, 1'b0, 0);
    ring_idle(STATUS_LAG + 2);
    read_bist('0, 1'b0);
  endtask

  // A reset at every cycle offset of a DRAIN or SCRATCH write crossing the ring
  task automatic crossing_drain(input logic core, input logic ring, input int offset);
    int id;

    replay_fill();
    start_drain_check(0, 1'b0);
    epoch = 1;
    cut_beats = 0;
    ring_send(1'b1, NODE_TOP, TOP_CONTROL, 32'h1, id);
    while (!ring_launch_cycle.exists(id)) @(negedge ring_clk);

    // Offsets count in the reset's own clock from the launching edge
    if (core && !ring) begin
      repeat (offset) @(posedge clk);
      @(posedge clk);
      assert_core_reset();
    end else begin
      repeat (offset) @(posedge ring_clk);
      if (core) begin
        @(posedge clk);
        assert_core_reset();
      end
      @(posedge ring_clk);
      assert_ring_reset();
    end
    hold_and_release(core, ring, 0);
    if (core) wait_row_up();
    if (ring) wait_ring_ready();

    // After a core reset the store is empty, and a DRAIN write in the first frame must work.
    // A write that reached the ring node while the reset held the crossing is kept and may
    // start one more drain.
    if (core) begin
      spare_empty_drains = ring ? 0 : 1;
      drain_and_check(1'b1);
      if (!ring && ring_dropped.exists(id)) fail("DRAIN write dropped by a core reset");
      expect_no_results(600);
      wait_drain();
      spare_empty_drains = 0;
      expect_no_results(200);

      // Fill and drain again after a drain that the reset cut short
      if (cut_beats > 0) begin
        replay_fill();
        drain_and_check(1'b0);
      end
      return;
    end

    // Let a drain that the core took run to its end, else close the check
    repeat (600) @(negedge clk);
    if (drain_active && result_beats == 0) drain_active = 1'b0;
    wait_drain();
    if (result_beats > 0) $display("sma_tb: offset %0d: the first drain sent %0d beats",
                                   offset, result_beats);

    // A second drain finds the store empty, or full when the first never ran
    epoch = 0;
    drain_and_check(result_beats > 0);
    expect_no_results(200);
  endtask

  task automatic crossing_scratch(input logic core, input logic ring, input int offset);
    int id;
    logic [RING_BITS-1:0] frame;
    logic [31:0] data;
    logic [31:0] value;

    value = 32'h5C00_0000 | offset;
    ring_write(NODE_TOP, TOP_SCRATCH, ~value);
    ring_send(1'b1, NODE_TOP, TOP_SCRATCH, value, id);
    while (!ring_launch_cycle.exists(id)) @(negedge ring_clk);
    if (core && !ring) begin
      repeat (offset) @(posedge clk);
      @(posedge clk);
      assert_core_reset();
    end else begin
      repeat (offset) @(posedge ring_clk);
      if (core) begin
        @(posedge clk);
        assert_core_reset();
      end
      @(posedge ring_clk);
      assert_ring_reset();
    end
    hold_and_release(core, ring, 0);
    if (core) wait_row_up();
    if (ring) wait_ring_ready();
    if (!ring) ring_wait(id, frame);
    ring_read(NODE_TOP, TOP_SCRATCH, data);
    if (data !== (ring ? 32'h0 : value))
      fail($sformatf("SCRATCH reads %h after a reset at offset %0d", data, offset));
  endtask

  // A DRAIN write that reaches the ring node during a long core reset is carried out after
  // it, unless a ring reset drops it first
  task automatic kept_drain(input logic ring_drop);
    int id;
    logic [RING_BITS-1:0] frame;
    replay_fill();
    if (ring_drop) $display("sma_tb: DRAIN write during a core reset, then a ring reset");
    else $display("sma_tb: DRAIN write during a core reset");
    @(posedge clk);
    assert_core_reset();
    ring_idle(10);
    ring_send(1'b1, NODE_TOP, TOP_CONTROL, 32'h1, id);
    ring_wait(id, frame);
    if (ring_drop) begin
      @(posedge ring_clk);
      assert_ring_reset();
      hold_and_release(1'b0, 1'b1, 0);
    end
    ring_idle(10);
    spare_empty_drains = 1;
    hold_and_release(1'b1, 1'b0, 0);
    wait_row_up();
    if (ring_drop) wait_ring_ready();
    expect_no_results(1000);
    wait_drain();
    if (ring_drop && spare_empty_drains == 0)
      fail("a ring reset did not drop the kept DRAIN write");
    if (!ring_drop && spare_empty_drains != 0)
      fail("the DRAIN write kept through a core reset never ran");
    spare_empty_drains = 0;
    drain_and_check(1'b1);
    expect_no_results(300);
  endtask

  task automatic test_crossing(input string which);
    int last_offset;
    last_offset = 15;
    void'($value$plusargs("last_offset=%d", last_offset));
    if (which != "ring") begin
      for (int offset = 0; offset <= last_offset * 5; offset++) begin
        $display("sma_tb: core reset at clk offset %0d of a DRAIN write", offset);
        crossing_drain(1'b1, 1'b0, offset);
      end
      for (int offset = 0; offset <= last_offset * 5; offset += 3)
        crossing_scratch(1'b1, 1'b0, offset);
    end
    if (which != "core") begin
      for (int offset = 0; offset <= last_offset; offset++) begin
        $display("sma_tb: ring reset at ring offset %0d of a DRAIN write", offset);
        crossing_drain(1'b0, 1'b1, offset);
        $display("sma_tb: both resets at ring offset %0d of a DRAIN write", offset);
        crossing_drain(1'b1, 1'b1, offset);
        crossing_scratch(1'b0, 1'b1, offset);
      end
    end
    kept_drain(1'b0);
    kept_drain(1'b1);
  endtask

  // CONTROL writes taken around the start of a core reset

  localparam int RESET_PHASES_PS [4] = '{20, 1700, 3300, 4980};
  localparam int EDGE_PHASES_PS [2] = '{RESET_PHASES_PS[0], RESET_PHASES_PS[3]};
  localparam int LAST_TAKE_EDGE = 8;
  localparam int RESET_LONG_EDGES = 17;
  localparam int RESULT_WAIT_CYCLES = 2000;
  localparam int BIST_POLLS = 540;
  localparam int BIST_QUIET_POLLS = 100;

  // Change a static input inside a minimum core reset
  task automatic set_mbist_mode(input logic value);
    if (mbist_mode == value) return;
    @(posedge clk);
    assert_core_reset();
    @(negedge clk);
    mbist_mode = value;
    hold_and_release(1'b1, 1'b0, 0);
    wait_row_up();
    $display("sma_tb: mbist_mode %0d", value);
  endtask

  // Drop rst_n alone phase_ps after a rising ring_clk edge, edge 0, and send a CONTROL write
  // that ring_in holds at rising edge take_edge. rst_n rises after edge hold_edges. The write
  // is followed by a top STATUS read in each of the next polls ring cycles.
  task automatic control_in_reset(input logic [31:0] command, input int take_edge,
                                  input int phase_ps, input int hold_edges, input int polls,
                                  output int write_id, output int poll_ids [$]);
    longint edge_zero;
    int sent_id;
    int reads [$];
    int delay_ps;
    int period_ps;

    // Queue a write for edge 1 one cycle ahead
    if (take_edge == 1) ring_send(1'b1, NODE_TOP, TOP_CONTROL, command, sent_id);
    else @(negedge ring_clk);
    @(posedge ring_clk);
    edge_zero = ring_cycle;

    // Move the fall off a rising clk edge by 1 ps, where the order of the two is not defined
    period_ps = int'(clk_period / 1ps);
    delay_ps = phase_ps;
    if ((longint'($realtime / 1ps) + phase_ps - period_ps / 2) % period_ps == 0) delay_ps++;

    fork
      begin
        #(delay_ps * 1ps);
        assert_core_reset();
        repeat (hold_edges) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        row_up_rise_cycle = cycle + RESET_RELEASE_CLK;
        wait_row_up();
      end
      begin
        if (take_edge > 1) begin
          repeat (take_edge - 2) @(posedge ring_clk);
          ring_send(1'b1, NODE_TOP, TOP_CONTROL, command, sent_id);
        end
        repeat (polls) begin
          int id;
          ring_send(1'b0, NODE_TOP, TOP_STATUS, '0, id);
          reads.push_back(id);
        end
      end
    join

    write_id = sent_id;
    poll_ids = reads;
    if (ring_launch_cycle[write_id] != edge_zero + take_edge - 1)
      fail($sformatf("CONTROL write for edge %0d launched %0d ring cycles after edge 0", take_edge,
                     ring_launch_cycle[write_id] - edge_zero));
  endtask

  task automatic check_control_response(input int id, input string where);
    logic [RING_BITS-1:0] frame;
    ring_wait(id, frame);
    if (ring_dropped.exists(id))
      fail($sformatf("CONTROL write on %s was dropped", where));
    else if (!frame[RING_RESPONSE] || frame[RING_ERROR])
      fail($sformatf("CONTROL write on %s answered %h", where, frame));
  endtask

  // Count the result sets that a DRAIN write taken in the reset gives
  task automatic reset_drain(input int take_edge, input int phase_ps, input int hold_edges);
    int write_id;
    int poll_ids [$];
    int marks_before;
    int drains_before;
    int opened;
    int ended;
    string where;

    where = $sformatf("edge %0d, rst_n falling %0d ps after edge 0, %0d ring cycles of reset",
                      take_edge, phase_ps, hold_edges);
    marks_before = first_marks;
    drains_before = drains_done;

    // Let the scoreboard take two empty drains, so that a repeated command is counted here
    spare_empty_drains = 2;
    control_in_reset(32'h1, take_edge, phase_ps, hold_edges, 0, write_id, poll_ids);
    check_control_response(write_id, where);
    repeat (RESULT_WAIT_CYCLES) @(negedge clk);
    spare_empty_drains = 0;

    opened = first_marks - marks_before;
    ended = drains_done - drains_before;
    $display("sma_tb: DRAIN write on %s: %0d result sets", where, ended);
    if (drain_active || opened != ended)
      fail($sformatf("DRAIN write on %s: %0d result sets opened, %0d ended after %0d cycles",
                     where, opened, ended, RESULT_WAIT_CYCLES));
    if (take_edge >= 2 && ended != 1)
      fail($sformatf("DRAIN write on %s gave %0d result sets, expected exactly 1", where, ended));
    if (take_edge == 1 && ended > 1)
      fail($sformatf("DRAIN write on %s gave %0d result sets, expected at most 1", where, ended));
  endtask

  // Count the MBIST runs that a BIST write taken in the reset gives, as busy periods of the top
  // STATUS, each of which must last MBIST_BUSY_CYCLES
  task automatic reset_bist(input int take_edge, input int phase_ps, input int hold_edges);
    int write_id;
    int poll_ids [$];
    int lengths [$];
    int run_length;
    int last_busy;
    realtime busy_expected;
    string where;

    where = $sformatf("edge %0d, rst_n falling %0d ps after edge 0, %0d ring cycles of reset",
                      take_edge, phase_ps, hold_edges);
    control_in_reset(32'h2, take_edge, phase_ps, hold_edges, BIST_POLLS, write_id, poll_ids);
    check_control_response(write_id, where);

    // Find the busy periods
    run_length = 0;
    last_busy = -1;
    foreach (poll_ids[index]) begin
      logic [RING_BITS-1:0] frame;
      ring_wait(poll_ids[index], frame);
      if (frame[1]) begin
        run_length++;
        last_busy = index;
      end else if (run_length > 0) begin
        lengths.push_back(run_length);
        run_length = 0;
      end
    end
    if (run_length > 0) lengths.push_back(run_length);
    if (ring_launch_cycle[poll_ids[BIST_POLLS - 1]] - ring_launch_cycle[poll_ids[0]]
        != BIST_POLLS - 1)
      fail("STATUS polls not in consecutive ring cycles");
    $display("sma_tb: BIST write on %s: %0d MBIST runs, busy for %0d ring cycles", where,
             lengths.size(), lengths.size() > 0 ? lengths[0] : 0);

    if (take_edge >= 2 && lengths.size() != 1)
      fail($sformatf("BIST write on %s gave %0d MBIST busy periods, expected exactly 1", where,
                     lengths.size()));
    if (take_edge == 1 && lengths.size() > 1)
      fail($sformatf("BIST write on %s gave %0d MBIST busy periods, expected at most 1", where,
                     lengths.size()));
    if (last_busy > BIST_POLLS - 1 - BIST_QUIET_POLLS)
      fail($sformatf("BIST write on %s: STATUS still showed MBIST busy %0d polls before the end",
                     where, BIST_POLLS - 1 - last_busy));

    // The copy delays both ends of a period by up to STATUS_LAG, and a poll adds one cycle
    busy_expected = MBIST_BUSY_CYCLES * clk_period;
    foreach (lengths[index]) begin
      if (lengths[index] * 5ns < busy_expected - (STATUS_LAG + 1) * 5ns
          || lengths[index] * 5ns > busy_expected + (STATUS_LAG + 1) * 5ns)
        fail($sformatf("BIST write on %s: MBIST busy for %0d ring cycles, not %0d clk cycles",
                       where, lengths[index], MBIST_BUSY_CYCLES));
    end

    // Every lane shows done after a run, and nothing after a dropped write
    ring_idle(STATUS_LAG + 2);
    read_bist(lengths.size() > 0 ? 8'hFF : 8'h00, 1'b0);
  endtask

  task automatic test_reset_control();
    int marks_before;
    set_res_mode(READY_HIGH, 0);
    set_mbist_mode(1'b0);

    // Check the count on a plain drain of the empty store
    marks_before = first_marks;
    drain_and_check(1'b1);
    expect_no_results(RESULT_WAIT_CYCLES);
    if (first_marks - marks_before != 1)
      fail($sformatf("a DRAIN write outside reset gave %0d result sets",
                     first_marks - marks_before));

    $display("sma_tb: DRAIN writes in a core reset of %0d ring cycles", RESET_LONG_EDGES);
    foreach (RESET_PHASES_PS[phase]) begin
      for (int take_edge = 1; take_edge <= LAST_TAKE_EDGE; take_edge++)
        reset_drain(take_edge, RESET_PHASES_PS[phase], RESET_LONG_EDGES);
    end

    // Release right after the write's edge where that is longer than the minimum
    $display("sma_tb: DRAIN writes in a core reset of minimum length");
    foreach (EDGE_PHASES_PS[phase]) begin
      for (int take_edge = 1; take_edge <= LAST_TAKE_EDGE; take_edge++)
        reset_drain(take_edge, EDGE_PHASES_PS[phase],
                    take_edge > RESET_MIN_RING ? take_edge : RESET_MIN_RING);
    end

    set_mbist_mode(1'b1);
    $display("sma_tb: BIST writes in a core reset of %0d ring cycles", RESET_LONG_EDGES);
    foreach (EDGE_PHASES_PS[phase]) begin
      for (int take_edge = 1; take_edge <= LAST_TAKE_EDGE; take_edge++)
        reset_bist(take_edge, EDGE_PHASES_PS[phase], RESET_LONG_EDGES);
    end
  endtask

  // Collision tests

  typedef struct packed {
    logic signed [63:0] count;
    logic signed [63:0] sum_x;
    logic signed [63:0] sum_y;
    logic signed [63:0] sum_xx;
    logic signed [63:0] sum_yy;
    logic signed [63:0] sum_xy;
  } record_t;

  logic [31:0] rate_pool [LANE_COUNT][128];
  int tally_start = 0;
  realtime cut_write_time = 0;
  realtime cut_busy_time = 0;
  logic cut_busy_seen = 1'b0;

  function automatic logic [RESULT_BITS-1:0] group_beat(input logic [31:0] key,
                                                       input record_t record);
    logic [RESULT_BITS-1:0] beat;
    beat = '0;
    beat[278:277] = KIND_GROUP;
    beat[276:245] = key;
    beat[244:225] = record.count[19:0];
    beat[224:189] = record.sum_x[35:0];
    beat[188:153] = record.sum_y[35:0];
    beat[152:102] = record.sum_xx[50:0];
    beat[101:51] = record.sum_yy[50:0];
    beat[50:0] = record.sum_xy[50:0];
    return beat;
  endfunction

  // Give every set of every lane two keys, so no row of the collision test can overflow
  task automatic build_rate_pool();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int entry = 0; entry < 128; entry++) begin
        logic [31:0] bits;
        bits = next_random();
        rate_pool[lane][entry] = key_unhash({bits[22:1], 1'(entry), 6'(entry / 2), 3'(lane)});
      end
    end
  endtask

  // Deal the eight lanes to the ports in a new order
  task automatic shuffle_lanes(output int lanes [PORT_COUNT]);
    for (int port = 0; port < PORT_COUNT; port++) lanes[port] = port;
    for (int port = PORT_COUNT - 1; port > 0; port--) begin
      int other;
      int held;
      other = int'(next_random() % (port + 1));
      held = lanes[port];
      lanes[port] = lanes[other];
      lanes[other] = held;
    end
  endtask

  // Send one row on each port of the mask, to the lane dealt to it
  task automatic send_lane_beat(input logic [PORT_COUNT-1:0] mask, input int lanes [PORT_COUNT]);
    logic [PORT_COUNT*ROW_BITS-1:0] data;
    data = '0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      logic [31:0] key;
      logic [ROW_BITS-1:0] word;
      if (!mask[port]) continue;
      key = rate_pool[lanes[port]][next_random() % 128];
      word = {key, next_random()};
      while (sent_epoch.exists(longint'(word))) word = {key, next_random()};
      data[port*ROW_BITS +: ROW_BITS] = word;
    end
    send_beat(mask, data);
  endtask

  // Send eight rows on eight lanes in a new order. A collision puts the row of port second on
  // the lane of port first.
  task automatic send_rate_beat(input logic collide, input int first, input int second);
    int lanes [PORT_COUNT];
    shuffle_lanes(lanes);
    if (collide) lanes[second] = lanes[first];
    send_lane_beat('1, lanes);
  endtask

  task automatic rate_beats(input int beats);
    repeat (beats) send_rate_beat(1'b0, 0, 0);
  endtask

  // Measure the rate over the next beats and print it as a figure
  task automatic rate_window(input string figure, input int beats);
    real rate;
    window_open = 1'b1;
    window_first = -1;
    window_rows = 0;
    rate_beats(beats);
    window_open = 1'b0;
    rate = real'(window_rows) / real'(window_last - window_first + 1);
    $display("sma_tb: %0d rows from cycle %0d to %0d", window_rows, window_first, window_last);
    $display("FIGURE %s %0.4f", figure, rate);
    if (rate < ROWS_PER_CYCLE_MIN)
      fail($sformatf("%s is %0.4f, below %0.2f", figure, rate, ROWS_PER_CYCLE_MIN));
  endtask

  // Write the drain while rows go on, then read STATUS until it shows drain busy
  task automatic drain_in_traffic();
    int id;
    logic [RING_BITS-1:0] frame;
    cut_busy_seen = 1'b0;
    ring_send(1'b1, NODE_TOP, TOP_CONTROL, 32'h1, id);
    while (!ring_launch_cycle.exists(id)) @(posedge ring_clk);
    cut_write_time = ring_launch_time[id] + 5ns;
    wait_drain_busy(cut_busy_time);
    cut_busy_seen = 1'b1;
    ring_wait(id, frame);
  endtask

  // Check that the drained rows are exactly those sent up to one cycle, the same on every
  // port, after the DRAIN write and before STATUS showed drain busy
  task automatic check_cut(input string name, input realtime write_time,
                           input realtime busy_time);
    record_t expected [longint];
    int drained_rows;
    int cut;
    int wrong;

    drained_rows = 0;
    foreach (tally_drained[key]) drained_rows += int'(tally_drained[key][244:225]);
    cut = tally_start + drained_rows;
    $display("sma_tb: %s drained %0d of the %0d rows sent since the last cut", name,
             drained_rows, tally_words.size() - tally_start);
    if (cut > tally_words.size()) begin
      fail($sformatf("%s drained %0d rows, more than were sent", name, drained_rows));
      cut = tally_words.size();
    end

    // Find where the cut falls between the DRAIN write and the busy read
    if (cut > tally_start && cut < tally_words.size() && tally_times[cut] == tally_times[cut - 1])
      fail($sformatf("%s ends inside the rows sent at %t, so the ports were not cut in one cycle",
                     name, tally_times[cut]));
    else if (cut > tally_start && cut < tally_words.size())
      $display("sma_tb: %s cut between the rows at %t and %t, DRAIN write at %t, busy read at %t",
               name, tally_times[cut - 1], tally_times[cut], write_time, busy_time);
    if (cut < tally_words.size() && tally_times[cut] < write_time)
      fail($sformatf("%s lacks the row sent at %t, before the DRAIN write at %t", name,
                     tally_times[cut], write_time));
    if (cut > tally_start && tally_times[cut - 1] > busy_time)
      fail($sformatf("%s holds the row sent at %t, after STATUS showed drain busy at %t", name,
                     tally_times[cut - 1], busy_time));

    // Sum the rows before the cut and compare every group
    for (int index = tally_start; index < cut; index++) begin
      longint key;
      logic signed [63:0] x;
      logic signed [63:0] y;
      record_t record;
      key = longint'(tally_words[index][63:32]);
      x = 64'(signed'(tally_words[index][31:16]));
      y = 64'(signed'(tally_words[index][15:0]));
      record = expected.exists(key) ? expected[key] : '0;
      record.count += 1;
      record.sum_x += x;
      record.sum_y += y;
      record.sum_xx += x * x;
      record.sum_yy += y * y;
      record.sum_xy += x * y;
      expected[key] = record;
    end
    wrong = 0;
    foreach (expected[key]) begin
      logic [RESULT_BITS-1:0] beat;
      logic [RESULT_BITS-1:0] seen;
      beat = group_beat(32'(key), expected[key]);
      seen = '0;
      if (tally_drained.exists(key)) seen = tally_drained[key];
      if (seen !== beat) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: group of key %h\n  expected %h\n  seen     %h", name, 32'(key),
                         beat, seen));
      end
    end
    foreach (tally_drained[key]) begin
      if (!expected.exists(key)) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: key %h drained, but no row of it was sent before the cut", name,
                         32'(key)));
      end
    end
    if (wrong > 3) fail($sformatf("%s: %0d groups differ from the rows sent", name, wrong));
    $display("sma_tb: %s holds %0d groups", name, expected.num());
    tally_start = cut;
    tally_drained.delete();
  endtask

  // Grant order check

  // The credits show which head each lane took, but heads of equal wait may go either way. One
  // state is kept for every such choice that the credits have not yet ruled out.
  typedef struct packed {
    logic [PORT_COUNT-1:0][31:0] front;
    logic [PORT_COUNT-1:0][63:0] granted;
  } order_state_t;

  order_state_t order_states [$];
  longint order_first_cycle = 0;
  longint order_ties = 0;
  longint order_wins [4];

  task automatic start_grant_order();
    order_state_t state;
    state = '0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      order_sent[port].delete();
      order_lane[port].delete();
    end
    order_states.delete();
    order_states.push_back(state);
    order_first_cycle = cycle;
    order_ties = 0;
    for (int level = 0; level < 4; level++) order_wins[level] = 0;
    order_check = 1'b1;
  endtask

  task automatic stop_grant_order();
    if (order_check) begin
      $display("sma_tb: grant order held for %0d cycles with %0d ties",
               cycle - order_first_cycle, order_ties);
      $display("sma_tb: contested grants won at waits 1, 2 and 3: %0d %0d %0d", order_wins[1],
               order_wins[2], order_wins[3]);
    end
    order_check = 1'b0;
  endtask

  // Follow one clk edge in every state. A row that the sender launches on edge s can enter its
  // head on edge s + 2, and the sender sees that credit on edge s + 3. On edge g the head has
  // waited g - s - 3 cycles, up to 3, and each lane takes the head that has waited longest.
  function automatic void follow_grants(input logic [PORT_COUNT-1:0] credit);
    order_state_t next_states [$];
    logic [PORT_COUNT-1:0] first_expected;

    first_expected = '0;
    foreach (order_states[index]) begin
      order_state_t state;
      order_state_t branches [$];
      logic [PORT_COUNT-1:0] expected;
      logic [PORT_COUNT-1:0] present;
      int waited [PORT_COUNT];
      int lane_of [PORT_COUNT];

      // Find the heads and the rows that entered them on the last edge
      state = order_states[index];
      expected = '0;
      present = '0;
      for (int port = 0; port < PORT_COUNT; port++) begin
        int front;
        longint sent;
        longint enter;
        front = int'(state.front[port]);
        waited[port] = 0;
        lane_of[port] = -1;
        if (front >= order_sent[port].size()) continue;
        sent = order_sent[port][front];
        lane_of[port] = order_lane[port][front];
        enter = longint'(state.granted[port]);
        if (sent + 2 > enter) enter = sent + 2;
        expected[port] = (enter == cycle - 1);
        present[port] = (enter <= cycle - 1);
        waited[port] = (cycle - sent - 3 > 3) ? 3 : int'(cycle - sent - 3);
      end
      if (index == 0) first_expected = expected;
      if (expected != credit) continue;

      // Grant the oldest head of each lane, branching over heads of equal wait
      branches.push_back(state);
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        int oldest;
        int contenders;
        int winners [$];
        order_state_t granted_states [$];
        oldest = -1;
        contenders = 0;
        for (int port = 0; port < PORT_COUNT; port++) begin
          if (!present[port] || lane_of[port] != lane) continue;
          contenders++;
          if (waited[port] > oldest) begin
            oldest = waited[port];
            winners.delete();
          end
          if (waited[port] == oldest) winners.push_back(port);
        end
        if (contenders == 0) continue;
        if (index == 0 && winners.size() > 1) order_ties++;
        if (index == 0 && winners.size() == 1 && contenders > 1) order_wins[oldest]++;
        foreach (branches[branch]) begin
          foreach (winners[winner]) begin
            order_state_t granted_state;
            granted_state = branches[branch];
            granted_state.front[winners[winner]] = granted_state.front[winners[winner]] + 1;
            granted_state.granted[winners[winner]] = 64'(cycle);
            granted_states.push_back(granted_state);
          end
        end
        branches = granted_states;
      end
      foreach (branches[branch]) next_states.push_back(branches[branch]);
    end

    // Keep the states that the credits allow
    if (next_states.size() == 0) begin
      fail($sformatf("row_credit %b, expected %b from the order of the waits", credit,
                     first_expected));
      order_check = 1'b0;
    end else if (next_states.size() > ORDER_STATES_MAX) begin
      fail($sformatf("more than %0d grant orders fit the credits", ORDER_STATES_MAX));
      order_check = 1'b0;
    end
    order_states = next_states;
  endfunction

  always @(posedge clk) begin
    if (order_check) follow_grants(row_credit);
  end

  // Put a row on the given lane by swapping it with the port that was dealt that lane
  function automatic void deal_lane(inout int lanes [PORT_COUNT], input int port, input int lane);
    for (int other = 0; other < PORT_COUNT; other++) begin
      if (lanes[other] == lane) begin
        lanes[other] = lanes[port];
        lanes[port] = lane;
        return;
      end
    end
  endfunction

  // Bring every port the given number of rows behind with colliding cycles. Then, at each
  // wait, let every port in turn skip a row so that its next row meets the head of another port
  // on that head's lane, one wait younger. The turns of one port are seven rows apart, so with
  // the positions used in turn the older head comes from each of them.
  task automatic wait_ladder(input int levels);
    for (int level = 1; level <= levels; level++) begin
      $display("sma_tb: wait ladder, every port %0d rows behind", level);
      send_rate_beat(1'b1, level, level + 4);
      rate_beats(LADDER_SETTLE_BEATS);
      for (int older = 0; older < PORT_COUNT; older++) begin
        for (int turn = 0; turn < INGRESS_DEPTH; turn++) begin
          int younger;
          int lanes [PORT_COUNT];
          int target;
          younger = (older + 1 + turn) % PORT_COUNT;

          // Send the older port twice to one lane
          // Its first row is then the last that the lane took, so round-robin alone would
          // hand the lane to the younger row and only the wait decides.
          shuffle_lanes(lanes);
          target = lanes[older];
          send_lane_beat('1, lanes);

          // Skip one row of the younger port
          shuffle_lanes(lanes);
          deal_lane(lanes, older, target);
          send_lane_beat(~(PORT_COUNT'(1) << younger), lanes);

          // Aim its next row at the lane of the older head
          shuffle_lanes(lanes);
          deal_lane(lanes, younger, target);
          send_lane_beat('1, lanes);
          rate_beats(LADDER_SPACING_BEATS - 3);
        end
      end
    end

    // Leave a gap in which the buffers empty
    repeat (2 * levels + 4) @(negedge clk);
  endtask

  // Eight rows per cycle on distinct lanes, broken by colliding cycles and a drain
  task automatic test_collision();
    realtime write_time;

    build_rate_pool();
    tally_mode = 1'b1;
    tally_recording = 1'b1;
    wait_credits();
    if (late_credit) $display("sma_tb: the sender spends each credit a cycle late");

    // Stop the ladder two rows behind with the late sender, which runs short of credits at three
    start_grant_order();
    wait_ladder(late_credit ? 2 : 3);

    $display("sma_tb: rate after one colliding cycle");
    rate_beats(200);
    send_rate_beat(1'b1, 2, 5);
    rate_beats(RATE_SETTLE_BEATS);
    rate_window("rows_per_cycle_after_collision", RATE_WINDOW_BEATS);

    $display("sma_tb: rate after two colliding cycles");
    send_rate_beat(1'b1, 6, 1);
    send_rate_beat(1'b1, 6, 1);
    rate_beats(RATE_SETTLE_BEATS);
    rate_window("rows_per_cycle_after_two_collisions", RATE_WINDOW_BEATS);

    // Leave ports 0 and 1 behind with a run of collisions, then keep sending through the
    // DRAIN write until the drain has finished. The rows that wait in those two ports were
    // sent before rows of the other ports that have reached their lanes.
    $display("sma_tb: rate after a drain in mid-traffic");
    repeat (30) send_rate_beat(1'b1, 0, 1);
    stop_grant_order();
    start_drain_check(epoch, 1'b0);
    epoch++;
    fork
      drain_in_traffic();
    join_none
    while (drain_active || !cut_busy_seen) send_rate_beat(1'b0, 0, 0);
    rate_beats(RATE_SETTLE_BEATS);
    rate_window("rows_per_cycle_after_drain", RATE_WINDOW_BEATS);
    check_cut("drain in mid-traffic", cut_write_time, cut_busy_time);

    $display("sma_tb: drain of the rows after the cut");
    wait_credits();
    start_drain_check(epoch, 1'b0);
    epoch++;
    write_time = $realtime;
    ring_write(NODE_TOP, TOP_CONTROL, 32'h1);
    wait_drain();
    check_cut("last drain", write_time, $realtime);
    if (tally_start != tally_words.size())
      fail($sformatf("%0d rows of the collision test were never drained",
                     tally_words.size() - tally_start));
    tally_recording = 1'b0;
    tally_mode = 1'b0;
  endtask

  // Rows held across an MBIST start

  // Poll one lane's BIST register until the given bit reads as wanted
  task automatic wait_bist_bit(input int lane, input int bit_index, input logic wanted,
                               input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    ring_read(lane + 1, LANE_BIST, data);
    while (data[bit_index] !== wanted) begin
      polls++;
      if (polls > 400) begin
        fail($sformatf("lane %0d BIST never showed %s", lane, what));
        finish_run();
      end
      ring_read(lane + 1, LANE_BIST, data);
    end
  endtask

  // Two keys fill one set of lane 3, and rows of two more keys follow while the overflow port
  // is held. Once the lane's overflow buffer is full the rest wait in the lane when MBIST
  // starts. MBIST clears the two stored groups, the port is freed while it runs, and every
  // waiting row must reach the emptied store once MBIST has ended, as rows are never dropped.
  task automatic held_rows_mbist();
    localparam int LANE = 3;
    localparam int SET = 21;
    localparam int PORT = 2;
    localparam int ROWS = 26;
    logic [31:0] keys [4];
    record_t expected [longint];
    logic [31:0] data;
    int overflowed;
    int stored;
    int wrong;

    $display("sma_tb: rows held in lane %0d across an MBIST start", LANE);
    for (int index = 0; index < 4; index++)
      keys[index] = key_unhash({23'h3A_6C10 + 23'(index), 6'(SET), 3'(LANE)});
    held_words.delete();
    held_sent.delete();
    held_overflow.delete();

    // Send two keys for the set, then rows of two more keys behind a held overflow port
    set_ovf_mode(READY_HOLD_LOW, TIMEOUT_CYCLES);
    for (int row = 0; row < ROWS; row++) begin
      logic [PORT_COUNT*ROW_BITS-1:0] beat;
      logic [63:0] word;
      word = {row < 2 ? keys[row] : keys[2 + row % 2], 16'(row * 2503 - 30000),
              16'(row * 1777 + 12)};
      held_words.push_back(longint'(word));
      held_sent[longint'(word)] = 1'b1;
      beat = '0;
      beat[PORT*ROW_BITS +: ROW_BITS] = word;
      send_beat(PORT_COUNT'(1) << PORT, beat);
    end
    repeat (200) @(negedge clk);

    // Start MBIST, then free the overflow port while it runs
    ring_write(NODE_TOP, TOP_CONTROL, 32'h2);
    wait_bist_bit(LANE, 1, 1'b1, "busy");
    set_ovf_mode(READY_HIGH, 0);
    begin
      int quiet;
      quiet = 0;
      while (quiet < 100) begin
        @(negedge clk);
        quiet = ovf_valid ? 0 : quiet + 1;
      end
    end
    ring_idle(STATUS_LAG + 2);
    ring_read(LANE + 1, LANE_BIST, data);
    if (!data[1]) fail("MBIST ended before the overflow rows had left, so no row waited for it");
    wait_bist_bit(LANE, 0, 1'b1, "done");
    ring_idle(STATUS_LAG + 2);
    read_bist(8'hFF, 1'b1);

    // Drain, comparing the groups with the rows sent
    tally_mode = 1'b1;
    drain_and_check(1'b0);
    tally_mode = 1'b0;

    // Check that overflow rows are the first rows of the two later keys and the rest stored
    overflowed = 0;
    stored = 0;
    foreach (held_words[index]) begin
      longint word;
      longint key;
      logic signed [63:0] x;
      logic signed [63:0] y;
      record_t record;
      word = held_words[index];
      if (held_overflow.exists(word)) begin
        overflowed++;
        if (index < 2)
          fail($sformatf("row %h overflowed, but its set had a free way when it arrived", word));
        else if (stored > 0)
          fail($sformatf("row %h overflowed after an earlier row of its port was stored", word));
        continue;
      end
      if (index < 2) continue;
      stored++;
      key = word >> 32;
      x = 64'(signed'(word[31:16]));
      y = 64'(signed'(word[15:0]));
      record = expected.exists(key) ? expected[key] : '0;
      record.count += 1;
      record.sum_x += x;
      record.sum_y += y;
      record.sum_xx += x * x;
      record.sum_yy += y * y;
      record.sum_xy += x * y;
      expected[key] = record;
    end
    $display("sma_tb: %0d rows left on the overflow port, %0d were stored after MBIST",
             overflowed, stored);
    if (stored == 0) fail("no row waited in the lane through MBIST");

    // Compare every group, and find no group of the keys that MBIST cleared
    wrong = 0;
    foreach (expected[key]) begin
      logic [RESULT_BITS-1:0] beat;
      logic [RESULT_BITS-1:0] seen;
      beat = group_beat(32'(key), expected[key]);
      seen = tally_drained.exists(key) ? tally_drained[key] : '0;
      if (seen !== beat) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("group of key %h after MBIST\n  expected %h\n  seen     %h", 32'(key),
                         beat, seen));
      end
    end
    foreach (tally_drained[key]) begin
      if (!expected.exists(key)) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("key %h drained after MBIST, but none of its rows waited through it",
                         32'(key)));
      end
    end
    if (wrong > 3) fail($sformatf("%0d groups after MBIST differ from the rows that waited",
                                  wrong));
    tally_drained.delete();
    held_sent.delete();
  endtask

  // Main

  // Split a plusarg of comma-separated names
  function automatic void parse_names(input string text, output string names [$]);
    int start;
    names.delete();
    start = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text[position] == ",") begin
        names.push_back(text.substr(start, position - 1));
        start = position + 1;
      end
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "stim": run_case(case_name);
      "workload": run_case("workload");
      "drain_rate": run_case("drain_rate");
      "ring": begin
        load_case("ring");
        test_ring();
        finish_traffic();

        // Clear the row that the last STATUS test left in lane 7 before the crossing tests
        apply_reset(1'b1, 1'b0, 0);
        load_case("fill");
        test_crossing("both");
        finish_traffic();
      end
      "collision": begin
        test_collision();
        finish_traffic();
      end
      "mbist": begin
        load_case("fill");
        test_mbist();
        finish_traffic();
      end
      "crossing": begin
        string which;
        which = "both";
        void'($value$plusargs("reset=%s", which));
        load_case("fill");
        test_crossing(which);
        finish_traffic();
      end
      "reset_control": begin
        test_reset_control();
        finish_traffic();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    logic minimum_reset;
    string tests [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    parse_names(test_name, tests);
    if (tests[0] == "mbist") mbist_mode = 1'b1;
    late_credit = $test$plusargs("late_credit");
    minimum_reset = $test$plusargs("power_up_min");
    $timeformat(-9, 3, " ns", 0);
    $display("sma_tb: test %s case %s, clk period %0.3f ns", test_name, case_name,
             clk_period / 1ns);

    power_up(minimum_reset);
    set_res_mode(READY_HIGH, 0);
    set_ovf_mode(READY_HIGH, 0);

    // Run the tests of a list in turn
    foreach (tests[index]) begin
      if (tests.size() > 1) $display("sma_tb: test %s", tests[index]);
      run_test(tests[index]);
    end
    finish_run();
  end

endmodule
