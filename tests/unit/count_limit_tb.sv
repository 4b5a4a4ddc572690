// Lane count-limit testbench

`timescale 1ns / 1ps

module count_limit_tb;
  import sma_pkg::*;

  localparam int LIMIT = (1 << COUNT_BITS) - 1;
  localparam int DEPTH = LANE_FIFO_DEPTH;

  // Groups, A, B and F sharing set 9
  localparam int GROUPS = 6;
  localparam int A = 0;
  localparam int B = 1;
  localparam int C = 2;
  localparam int D = 3;
  localparam int E = 4;
  localparam int F = 5;

  localparam logic [TAG_BITS-1:0] GROUP_TAG [GROUPS] = '{
    23'h5A5A5A, 23'h25A5A5, 23'h7FFFFF, 23'h000001, 23'h3C3C3C, 23'h0F0F0F
  };
  localparam logic [SET_BITS-1:0] GROUP_SET [GROUPS] = '{6'd9, 6'd9, 6'd63, 6'd0, 6'd32, 6'd9};
  localparam string GROUP_NAME [GROUPS] = '{"A", "B", "C", "D", "E", "F"};

  // Issue distance from the last accepted row to the first refused one, 0 for none
  localparam int GROUP_DISTANCE [GROUPS] = '{2, 2, 1, 3, 0, 0};

  // Beat fields
  localparam int SUM_XY_LSB = 0;
  localparam int SUM_YY_LSB = SUM_XY_LSB + SQUARE_BITS;
  localparam int SUM_XX_LSB = SUM_YY_LSB + SQUARE_BITS;
  localparam int SUM_Y_LSB = SUM_XX_LSB + SQUARE_BITS;
  localparam int SUM_X_LSB = SUM_Y_LSB + SUM_BITS;
  localparam int COUNT_LSB = SUM_X_LSB + SUM_BITS;
  localparam int SET_LSB = RECORD_BITS;
  localparam int TAG_LSB = SET_LSB + SET_BITS;

  // Clocks, with no ring edge on a core edge
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #0.2;
    forever #2.5 ring_clk = !ring_clk;
  end

  // Lane ports
  logic rst_n;
  logic ring_rst_n;
  logic cross_rst_n;
  logic ring_cross_rst_n;
  logic in_valid;
  logic [LANE_ROW_BITS-1:0] in_row;
  logic in_credit;
  logic idle;
  logic ovf_valid;
  logic [LANE_ROW_BITS-1:0] ovf_row;
  logic ovf_ready;
  logic drain_start;
  logic [7:0] group_count;
  logic res_valid;
  logic [LANE_GROUP_BITS-1:0] res_group;
  logic res_last;
  logic res_ready;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic [RING_BITS-1:0] ring_out;

  sma_lane #(
    .LANE_FIFO_DEPTH(DEPTH)
  ) dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .cross_rst_n(cross_rst_n),
    .ring_cross_rst_n(ring_cross_rst_n),
    .node_id(4'd1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .mbist_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_row(in_row),
    .in_credit(in_credit),
    .idle(idle),
    .ovf_valid(ovf_valid),
    .ovf_row(ovf_row),
    .ovf_ready(ovf_ready),
    .drain_start(drain_start),
    .group_count(group_count),
    .res_valid(res_valid),
    .res_group(res_group),
    .res_last(res_last),
    .res_ready(res_ready),
    .bist_start(1'b0),
    .ring_in('0),
    .ring_out(ring_out)
  );

  // Run state
  longint cycle;
  longint watchdog_cycles;
  int credits;
  int sent;
  int issued;
  int passed;
  int failed;
  int ovf_ready_percent;
  int res_ready_percent;
  longint ovf_hold_until;
  longint res_hold_until;
  longint last_send_cycle;
  bit draining;

  // Model of every group
  longint model_count [GROUPS];
  longint model_sum_x [GROUPS];
  longint model_sum_y [GROUPS];
  longint model_sum_xx [GROUPS];
  longint model_sum_yy [GROUPS];
  longint model_sum_xy [GROUPS];
  int group_rows [GROUPS];
  int refused [GROUPS];
  int last_accepted [GROUPS];
  int first_refused [GROUPS];

  // Issue cycle of the rows around each limit, keyed by row number
  longint issue_cycle [int];

  // Rows expected on the overflow port, oldest first
  logic [LANE_ROW_BITS-1:0] expected_overflow [$];
  int expected_overflow_number [$];
  int overflow_received;
  int overflow_errors;

  // Drained beats
  logic [LANE_GROUP_BITS-1:0] beats [$];
  bit beat_last [$];
  int early_beats;

  // Port errors
  int credit_errors;
  int hold_errors;
  int idle_errors;
  bit ovf_offered;
  bit res_offered;
  logic [LANE_ROW_BITS-1:0] ovf_offered_row;
  logic [LANE_GROUP_BITS:0] res_offered_beat;

  // Record one check
  function automatic void check(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s: %s", name, detail);
    end
  endfunction

  // Print the summary and leave with the run status
  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "count limit test failed");
    end
    $finish;
  endtask

  // Advance to the next falling edge, sample every output, then set this cycle's inputs
  task automatic tick();
    bit overflow_take;
    bit result_take;

    @(negedge clk);
    cycle++;

    if (cycle > watchdog_cycles) begin
      check("watchdog", 1'b0, $sformatf("run still going at cycle %0d", cycle));
      finish_run();
    end

    // Collect credits, one per FIFO pop
    if (in_credit) begin
      credits++;
      if (issue_cycle.exists(issued)) begin
        issue_cycle[issued] = cycle;
      end
      issued++;
      if (credits > DEPTH) begin
        credit_errors++;
        if (credit_errors <= 5) begin
          $display("ERROR cycle %0d: the sender holds %0d credits, more than %0d", cycle,
                   credits, DEPTH);
        end
      end
    end

    // Check that an offered beat that was not taken is held
    if (ovf_offered && !(ovf_valid && ovf_row == ovf_offered_row)) begin
      hold_errors++;
      if (hold_errors <= 5) begin
        $display("ERROR cycle %0d: overflow row %h withdrawn before it was taken", cycle,
                 ovf_offered_row);
      end
    end
    if (res_offered && !(res_valid && {res_group, res_last} == res_offered_beat)) begin
      hold_errors++;
      if (hold_errors <= 5) begin
        $display("ERROR cycle %0d: result beat withdrawn before it was taken", cycle);
      end
    end

    // Check that a row sent two cycles ago holds idle low
    if (cycle == last_send_cycle + 2 && idle) begin
      idle_errors++;
      if (idle_errors <= 5) begin
        $display("ERROR cycle %0d: idle high two cycles after a row", cycle);
      end
    end

    // Choose this cycle's ready levels
    ovf_ready = cycle >= ovf_hold_until && $urandom_range(99) < ovf_ready_percent;
    res_ready = cycle >= res_hold_until && $urandom_range(99) < res_ready_percent;
    overflow_take = ovf_valid && ovf_ready;
    result_take = res_valid && res_ready;
    ovf_offered = ovf_valid && !ovf_ready;
    res_offered = res_valid && !res_ready;
    ovf_offered_row = ovf_row;
    res_offered_beat = {res_group, res_last};

    // Compare each overflow row with the next refused row
    if (overflow_take) begin
      overflow_received++;
      if (expected_overflow.size() == 0) begin
        overflow_errors++;
        if (overflow_errors <= 5) begin
          $display("ERROR cycle %0d: unexpected overflow row %h", cycle, ovf_row);
        end
      end else begin
        if (ovf_row != expected_overflow[0]) begin
          overflow_errors++;
          if (overflow_errors <= 5) begin
            $display("ERROR cycle %0d: overflow row %h, expected row %0d as %h", cycle,
                     ovf_row, expected_overflow_number[0], expected_overflow[0]);
          end
        end
        void'(expected_overflow.pop_front());
        void'(expected_overflow_number.pop_front());
      end
    end

    // Keep each drained beat
    if (result_take) begin
      if (!draining) begin
        early_beats++;
      end
      beats.push_back(res_group);
      beat_last.push_back(res_last);
    end

    // Idle inputs, the row bits carrying noise
    in_valid = 1'b0;
    in_row = LANE_ROW_BITS'({$urandom, $urandom});
    drain_start = 1'b0;
  endtask

  // Row values. C takes the extreme pair for every accepted row, so that its sums reach the
  // field widths and have a closed form.
  function automatic logic [VALUE_BITS-1:0] value_x(int group, int number);
    if (group == C && number < LIMIT) begin
      return 16'h8000;
    end
    return VALUE_BITS'(number * 40503 + group * 4099);
  endfunction

  function automatic logic [VALUE_BITS-1:0] value_y(int group, int number);
    if (group == C && number < LIMIT) begin
      return 16'h7FFF;
    end
    return VALUE_BITS'(number * 30011 + 16'h5A5A) ^ VALUE_BITS'(group);
  endfunction

  // Send the next row of a group once a credit is held, and update the model
  task automatic send(int group);
    logic [LANE_ROW_BITS-1:0] row;
    logic signed [VALUE_BITS-1:0] x;
    logic signed [VALUE_BITS-1:0] y;

    tick();
    while (credits == 0) begin
      tick();
    end

    x = value_x(group, group_rows[group]);
    y = value_y(group, group_rows[group]);
    row = {GROUP_TAG[group], GROUP_SET[group], x, y};
    in_valid = 1'b1;
    in_row = row;
    credits--;
    last_send_cycle = cycle;

    // F is only sent while A and B hold set 9, so every F row finds its set full
    if (group != F && model_count[group] < LIMIT) begin
      model_count[group]++;
      model_sum_x[group] += longint'(x);
      model_sum_y[group] += longint'(y);
      model_sum_xx[group] += longint'(x) * longint'(x);
      model_sum_yy[group] += longint'(y) * longint'(y);
      model_sum_xy[group] += longint'(x) * longint'(y);
      if (model_count[group] == LIMIT) begin
        last_accepted[group] = sent;
        issue_cycle[sent] = -1;
      end
    end else begin
      expected_overflow.push_back(row);
      expected_overflow_number.push_back(sent);
      if (refused[group] == 0) begin
        first_refused[group] = sent;
        issue_cycle[sent] = -1;
      end
      refused[group]++;
    end

    group_rows[group]++;
    sent++;
    if (sent % (1 << 18) == 0) begin
      $display("progress: %0d rows sent by cycle %0d, %0d overflow rows back", sent, cycle,
               overflow_received);
    end
  endtask

  // Wait until the lane is empty and every credit and overflow row is back
  task automatic settle(string epoch, int timeout);
    int quiet;

    quiet = 0;
    for (int i = 0; i < timeout && quiet < 8; i++) begin
      tick();
      if (idle && credits == DEPTH && expected_overflow.size() == 0 && !ovf_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    check($sformatf("%s: lane settles", epoch), quiet >= 8,
          $sformatf("after %0d cycles idle %b, %0d of %0d credits, %0d overflow rows owed",
                    timeout, idle, credits, DEPTH, expected_overflow.size()));
  endtask

  // Sign-extend a record field
  function automatic longint field(logic [LANE_GROUP_BITS-1:0] beat, int lsb, int width);
    logic [63:0] bits;

    bits = 64'(beat >> lsb) & ((64'd1 << width) - 1);
    if (bits[width-1]) begin
      bits = bits | ~((64'd1 << width) - 1);
    end
    return longint'(bits);
  endfunction

  // Start a new epoch in the model
  function automatic void clear_model();
    for (int g = 0; g < GROUPS; g++) begin
      model_count[g] = 0;
      model_sum_x[g] = 0;
      model_sum_y[g] = 0;
      model_sum_xx[g] = 0;
      model_sum_yy[g] = 0;
      model_sum_xy[g] = 0;
    end
  endfunction

  // Drain the lane and compare every beat with the model. In the first epoch the groups that
  // reached the limit are also held to the limit itself, and C to its closed form.
  task automatic drain_and_check(string epoch, bit limit_epoch);
    bit [GROUPS-1:0] stored;
    bit [GROUPS-1:0] seen;
    int stored_count;
    int beat_group [$];
    int order_errors;
    int last_errors;
    longint measured [6];
    longint expected [6];
    string detail;

    stored = '0;
    for (int g = 0; g < GROUPS; g++) begin
      stored[g] = model_count[g] != 0;
    end
    stored_count = $countones(stored);
    check($sformatf("%s: group count before drain", epoch), group_count == 8'(stored_count),
          $sformatf("group_count %0d, expected %0d", group_count, stored_count));

    // Pulse drain_start with res_ready low for 100 cycles, then at 70 percent
    $display("%s: draining %0d groups", epoch, stored_count);
    beats.delete();
    beat_last.delete();
    res_ready_percent = 70;
    tick();
    res_hold_until = cycle + 100;
    drain_start = 1'b1;
    draining = 1'b1;
    for (int i = 0; i < 3000 && !(beats.size() >= stored_count && group_count == 0); i++) begin
      tick();
    end
    repeat (50) tick();
    draining = 1'b0;
    res_ready_percent = 100;
    $display("%s: drain done at cycle %0d, %0d beats", epoch, cycle, beats.size());

    // Identify each beat by its tag and set
    order_errors = 0;
    last_errors = 0;
    seen = '0;
    foreach (beats[i]) begin
      int group;
      group = -1;
      for (int g = 0; g < GROUPS; g++) begin
        if (beats[i][TAG_LSB +: TAG_BITS] == GROUP_TAG[g]
            && beats[i][SET_LSB +: SET_BITS] == GROUP_SET[g]) begin
          group = g;
        end
      end
      if (group < 0 || seen[group]) begin
        order_errors++;
      end else begin
        seen[group] = 1'b1;
      end
      beat_group.push_back(group);
      if (i > 0 && beats[i][SET_LSB +: SET_BITS] < beats[i-1][SET_LSB +: SET_BITS]) begin
        order_errors++;
      end
      if (beat_last[i] != (i == beats.size() - 1)) begin
        last_errors++;
      end
    end

    // Way order inside set 9 is not visible at the ports, so only the set order is checked
    check($sformatf("%s: drain beats", epoch), beats.size() == stored_count
          && seen == stored && order_errors == 0,
          $sformatf("%0d beats, groups %b seen, %b expected, %0d order errors", beats.size(),
                    seen, stored, order_errors));
    if (stored_count > 0) begin
      check($sformatf("%s: res_last", epoch), last_errors == 0,
            $sformatf("%0d beats with res_last wrong", last_errors));
    end
    check($sformatf("%s: group count after drain", epoch), group_count == 8'd0,
          $sformatf("group_count %0d", group_count));

    foreach (beats[i]) begin
      int group;
      group = beat_group[i];
      if (group < 0) begin
        continue;
      end

      measured[0] = field(beats[i], COUNT_LSB, COUNT_BITS) & ((64'd1 << COUNT_BITS) - 1);
      measured[1] = field(beats[i], SUM_X_LSB, SUM_BITS);
      measured[2] = field(beats[i], SUM_Y_LSB, SUM_BITS);
      measured[3] = field(beats[i], SUM_XX_LSB, SQUARE_BITS);
      measured[4] = field(beats[i], SUM_YY_LSB, SQUARE_BITS);
      measured[5] = field(beats[i], SUM_XY_LSB, SQUARE_BITS);

      expected[0] = model_count[group];
      expected[1] = model_sum_x[group];
      expected[2] = model_sum_y[group];
      expected[3] = model_sum_xx[group];
      expected[4] = model_sum_yy[group];
      expected[5] = model_sum_xy[group];

      // Hold C to the closed form of its extreme rows
      if (limit_epoch && group == C) begin
        expected[0] = longint'(LIMIT);
        expected[1] = -32768 * longint'(LIMIT);
        expected[2] = 32767 * longint'(LIMIT);
        expected[3] = 1073741824 * longint'(LIMIT);
        expected[4] = 1073676289 * longint'(LIMIT);
        expected[5] = -1073709056 * longint'(LIMIT);
      end

      if (limit_epoch && GROUP_DISTANCE[group] != 0) begin
        check($sformatf("%s: group %s count at the limit", epoch, GROUP_NAME[group]),
              measured[0] == longint'(LIMIT),
              $sformatf("count %0d, expected %0d", measured[0], LIMIT));
      end

      detail = "";
      for (int f = 0; f < 6; f++) begin
        if (measured[f] != expected[f]) begin
          detail = {detail, $sformatf(" field %0d is %0d, expected %0d;", f, measured[f],
                                      expected[f])};
        end
      end
      check($sformatf("%s: group %s record", epoch, GROUP_NAME[group]), detail == "", detail);
    end
  endtask

  // Main sequence
  initial begin
    int fill_pattern [16] = '{A, A, B, C, A, D, B, B, C, D, C, A, D, B, C, D};
    int mixed_groups [6] = '{A, B, C, D, E, F};

    watchdog_cycles = 8_000_000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    ovf_ready_percent = 100;
    res_ready_percent = 100;
    last_send_cycle = -10;
    for (int g = 0; g < GROUPS; g++) begin
      last_accepted[g] = -1;
      first_refused[g] = -1;
    end

    // Hold every reset for 8 ring cycles
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cross_rst_n = 1'b0;
    ring_cross_rst_n = 1'b0;
    in_valid = 1'b0;
    in_row = '0;
    drain_start = 1'b0;
    ovf_ready = 1'b1;
    res_ready = 1'b1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    cross_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_cross_rst_n = 1'b1;
    credits = DEPTH;
    repeat (10) tick();
    $display("reset done, %0d credits, limit %0d rows per group", DEPTH, LIMIT);

    // Fill A, B, C and D to two rows below the limit
    $display("fill: A, B, C and D to %0d rows each", LIMIT - 2);
    for (int round = 0; round < (LIMIT - 2) / 4; round++) begin
      foreach (fill_pattern[i]) begin
        send(fill_pattern[i]);
      end
    end
    for (int g = A; g <= D; g++) begin
      repeat ((LIMIT - 2) % 4) send(g);
    end
    $display("fill done at cycle %0d, %0d rows sent", cycle, sent);

    // Cross the limit at distance 1
    $display("limit: C back to back");
    repeat (8) send(C);

    // Cross it at distance 2 with the other way of the set between
    $display("limit: A and B interleaved in one set");
    repeat (6) begin
      send(A);
      send(B);
    end

    // Cross it at distance 3, a refused C and an accepted E between
    $display("limit: D with C and E between");
    repeat (4) begin
      send(D);
      send(C);
      send(E);
    end
    send(D);

    // Stall the lane on a full overflow buffer, then release it
    $display("beyond: 60 mixed rows with ovf_ready low for 300 cycles");
    ovf_hold_until = cycle + 300;
    for (int i = 0; i < 60; i++) begin
      send(mixed_groups[$urandom_range(GROUPS - 1)]);
    end

    // Mix rows beyond the limit with new E rows, set-full F rows and random back-pressure
    $display("beyond: 400 mixed rows with ovf_ready at 50 percent");
    ovf_ready_percent = 50;
    for (int i = 0; i < 400; i++) begin
      send(mixed_groups[$urandom_range(GROUPS - 1)]);
      if ($urandom_range(7) == 0) begin
        tick();
      end
    end
    ovf_ready_percent = 100;
    settle("epoch 1", 2000);
    $display("epoch 1: %0d rows sent by cycle %0d, refused A %0d, B %0d, C %0d, D %0d, F %0d",
             sent, cycle, refused[A], refused[B], refused[C], refused[D], refused[F]);

    // Issue distance at each limit, taken from the credit pulses
    for (int g = 0; g < GROUPS; g++) begin
      longint distance;
      if (GROUP_DISTANCE[g] == 0) begin
        continue;
      end
      distance = -1;
      if (last_accepted[g] >= 0 && first_refused[g] >= 0
          && issue_cycle[last_accepted[g]] >= 0 && issue_cycle[first_refused[g]] >= 0) begin
        distance = issue_cycle[first_refused[g]] - issue_cycle[last_accepted[g]];
      end
      check($sformatf("group %s issue distance %0d", GROUP_NAME[g], GROUP_DISTANCE[g]),
            distance == GROUP_DISTANCE[g],
            $sformatf("rows %0d and %0d issued %0d cycles apart", last_accepted[g],
                      first_refused[g], distance));
    end

    drain_and_check("epoch 1", 1'b1);

    // Restart C and A from zero after the drain
    $display("epoch 2: rows of C and A after the drain");
    clear_model();
    repeat (3) send(C);
    repeat (2) send(A);
    repeat (12) tick();
    send(C);
    settle("epoch 2", 500);
    drain_and_check("epoch 2", 1'b0);

    // Drain an empty lane
    $display("epoch 3: empty drain");
    clear_model();
    drain_and_check("epoch 3", 1'b0);

    // Port checks over the whole run
    check("idle", idle_errors == 0 && idle,
          $sformatf("%0d cycles with idle high two cycles after a row, idle %b at the end",
                    idle_errors, idle));
    check("credits", credit_errors == 0 && credits == DEPTH,
          $sformatf("%0d excess returns, %0d of %0d credits held at the end", credit_errors,
                    credits, DEPTH));
    check("no beat outside a drain", early_beats == 0,
          $sformatf("%0d beats taken outside a drain", early_beats));

    // Refused rows, and only they, on the overflow port in order
    check("overflow rows", overflow_errors == 0 && hold_errors == 0
          && expected_overflow.size() == 0 && overflow_received > 0,
          $sformatf("%0d wrong or extra rows, %0d withdrawn beats, %0d rows missing of %0d",
                    overflow_errors, hold_errors, expected_overflow.size(),
                    overflow_received + expected_overflow.size()));

    $display("%0d rows sent, %0d overflow rows back, %0d cycles", sent, overflow_received,
             cycle);
    finish_run();
  end

endmodule
