// Flat MBIST testbench

`timescale 1ns/1ps

module flat_mbist_tb;

  localparam int LANE_COUNT = 8;
  localparam int SCAN_CHAINS = `SCAN_CHAINS;
  localparam int RING_LATENCY = 11;
  localparam int STATUS_LAG = 9;
  localparam int RESET_RELEASE_RING = 5;
  localparam int MBIST_LIMIT = 2000;
  localparam int QUEUE = 4096;

  localparam int NODE_TOP = 0;
  localparam int TOP_CONTROL = 8'h01;
  localparam int LANE_BIST = 8'h01;
  localparam logic [31:0] BIST_START = 32'h2;

  // Clocks at the periods of the interface
  // ring_clk and scan_clk start at phases that no clk edge shares.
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

  // Design, every row input idle
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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
    .mbist_mode(1'b1),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .row_valid(8'h00),
    .row_data(512'd0),
    .row_credit(row_credit),
    .row_up(row_up),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b1),
    .ovf_valid(ovf_valid),
    .ovf_data(ovf_data),
    .ovf_ready(1'b1),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // Ring master
  // Requests wait in send_frame until a rising edge launches them onto ring_in at the next
  // falling edge. Responses return in order, so one list of sent frames matches them.
  logic [47:0] send_frame [QUEUE];
  int send_head = 0;
  int send_tail = 0;
  logic [47:0] launched;
  realtime launch_time [QUEUE];
  logic [31:0] response_data [QUEUE];
  realtime response_time [QUEUE];
  bit answered [QUEUE];
  int wait_head = 0;
  int errors = 0;

  function automatic logic [47:0] ring_frame(input logic write, input int node, input int address,
                                             input logic [31:0] data);
    ring_frame = {1'b1, write, 2'b00, 4'(node), 8'(address), data};
  endfunction

  function automatic int ring_queue(input logic [47:0] frame);
    send_frame[send_tail] = frame;
    send_tail++;
    return send_tail - 1;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("mbist: FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  always @(posedge ring_clk) begin
    if (send_head < send_tail) begin
      launched <= send_frame[send_head];
      launch_time[send_head] = $realtime;
      send_head++;
    end else begin
      launched <= '0;
    end
  end

  always @(negedge ring_clk) ring_in <= launched;

  // Check each response against its request
  always @(posedge ring_clk) begin
    if (ring_out[47] === 1'b1) begin
      if (wait_head >= send_head) begin
        fail($sformatf("ring frame %h returned with none outstanding", ring_out));
      end else begin
        if (ring_out[46] !== send_frame[wait_head][46] || ring_out[43:32] !== send_frame[wait_head][43:32])
          fail($sformatf("ring response %h to request %h", ring_out, send_frame[wait_head]));
        if (ring_out[45:44] !== 2'b10)
          fail($sformatf("ring response %h has response and error %b", ring_out, ring_out[45:44]));
        response_data[wait_head] = ring_out[31:0];
        response_time[wait_head] = $realtime;
        answered[wait_head] = 1'b1;
        wait_head++;
      end
    end else if (ring_out[47] !== 1'b0 && ring_rst_n) begin
      fail($sformatf("ring_out valid is %b", ring_out[47]));
    end
  end

  task automatic ring_wait(input int id);
    int cycles;
    cycles = 0;
    while (!answered[id]) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > 4 * RING_LATENCY + 8) begin
        fail($sformatf("no ring response to request %h", send_frame[id]));
        $display("mbist: summary FAIL, %0d errors", errors);
        $finish;
      end
    end
  endtask

  // Read every lane's BIST register into bist, one request per ring cycle
  logic [31:0] bist [LANE_COUNT];

  task automatic read_every_lane();
    int ids [LANE_COUNT];
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      ids[lane] = ring_queue(ring_frame(1'b0, lane + 1, LANE_BIST, '0));
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      ring_wait(ids[lane]);
      bist[lane] = response_data[ids[lane]];
    end
  endtask

  // BIST register bits
  function automatic string bist_bits(input logic [31:0] data);
    bist_bits = $sformatf("%h (done %b busy %b tag %b data[3:0] %b)", data, data[0], data[1], data[2],
                          data[6:3]);
  endfunction

  logic [31:0] expected;
  logic [LANE_COUNT-1:0] done;
  int fault_lane;
  int fault_macro;
  int start_id;
  int poll_id;
  int next_lane;
  int cycles;
  realtime start_time;
  realtime done_time;

  initial begin
    fault_lane = -1;
    fault_macro = -1;
    void'($value$plusargs("fault_lane=%d", fault_lane));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    if ((fault_lane < 0) != (fault_macro < 0) || fault_lane >= LANE_COUNT || fault_macro > 4) begin
      $display("mbist: +fault_lane and +fault_macro must be given together, lane 0 to 7, macro 0 to 4");
      $finish;
    end
    if (fault_lane < 0)
      $display("mbist: no fault, every fail bit must stay clear");
    else
      $display("mbist: fault expected in lane %0d macro %0d (BIST bit %0d)", fault_lane,
               fault_macro, fault_macro + 2);

    // Reset both domains, then wait for the first status copies
    repeat (10) @(posedge ring_clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (RESET_RELEASE_RING + STATUS_LAG + 4) @(posedge ring_clk);
    $display("mbist: resets released, row_up %b", row_up);

    // Check that every BIST register starts clear
    read_every_lane();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (bist[lane] !== '0) fail($sformatf("lane %0d BIST reads %s before the start", lane,
                                            bist_bits(bist[lane])));
    end

    // Start, then poll the lanes in turn until each shows done
    start_id = ring_queue(ring_frame(1'b1, NODE_TOP, TOP_CONTROL, BIST_START));
    done = '0;
    next_lane = 0;
    @(negedge ring_clk);
    while (!answered[start_id]) begin
      void'(ring_queue(ring_frame(1'b0, next_lane + 1, LANE_BIST, '0)));
      next_lane = (next_lane + 1) % LANE_COUNT;
      @(negedge ring_clk);
    end
    start_time = launch_time[start_id];
    $display("mbist: start frame launched at %0.3f ns", start_time);
    poll_id = start_id + 1;
    while (done != '1) begin
      while (poll_id < wait_head) begin
        logic [31:0] data;
        int lane;
        lane = int'(send_frame[poll_id][43:40]) - 1;
        data = response_data[poll_id];
        if ($isunknown(data)) fail($sformatf("lane %0d BIST reads %h", lane, data));
        if (data[0] === 1'b1 && !done[lane])
          $display("mbist: lane %0d done after %0d clk cycles", lane,
                   int'($floor((response_time[poll_id] - start_time) / 0.937)));
        done[lane] = data[0] === 1'b1;
        if (done == '1) done_time = response_time[poll_id];
        poll_id++;
      end
      if (done != '1) begin
        if ($realtime - start_time > 1.5 * MBIST_LIMIT * 0.937) begin
          fail($sformatf("lanes %b not done %0d clk cycles after the start", ~done,
                         int'(1.5 * MBIST_LIMIT)));
          done_time = $realtime;
          break;
        end
        void'(ring_queue(ring_frame(1'b0, next_lane + 1, LANE_BIST, '0)));
        next_lane = (next_lane + 1) % LANE_COUNT;
        @(negedge ring_clk);
      end
    end
    cycles = int'($floor((done_time - start_time) / 0.937));
    $display("mbist: every lane done %0d clk cycles after the start frame, limit %0d", cycles,
             MBIST_LIMIT);
    if (cycles > MBIST_LIMIT) fail($sformatf("MBIST took %0d clk cycles", cycles));

    // Read the results once the last polls are back
    while (wait_head < send_tail) @(posedge ring_clk);
    read_every_lane();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      expected = 32'h1;
      if (lane == fault_lane) expected[fault_macro + 2] = 1'b1;
      $display("mbist: lane %0d BIST %s", lane, bist_bits(bist[lane]));
      if (bist[lane] !== expected)
        fail($sformatf("lane %0d BIST reads %s, expected %s", lane, bist_bits(bist[lane]),
                       bist_bits(expected)));
    end

    if (errors == 0)
      $display("mbist: summary pass, %0d cycles", cycles);
    else
      $display("mbist: summary FAIL, %0d cycles, %0d errors", cycles, errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    fail("watchdog at 20 us");
    $display("mbist: summary FAIL, %0d errors", errors);
    $finish;
  end

endmodule
