// Scatter arbiter and crossbar

module sma_scatter
  import sma_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,
  input  logic [PORT_COUNT-1:0][LANE_COUNT-1:0]     head_request,
  input  logic [PORT_COUNT-1:0][WAIT_LEVELS-1:0]    head_wait,
  input  logic [PORT_COUNT-1:0][LANE_ROW_BITS-1:0]  head_row,
  output logic [PORT_COUNT-1:0]                     port_grant,
  input  logic [LANE_COUNT-1:0]                     credit_return,
  output logic [LANE_COUNT-1:0]                     lane_valid,
  output logic [LANE_COUNT-1:0][LANE_ROW_BITS-1:0]  lane_row,
  output logic                                      credits_home
);

  localparam int CREDIT_BITS = $clog2(LANE_FIFO_DEPTH + 1);

  logic [PORT_COUNT-1:0][LANE_COUNT-1:0] grant_by_port;
  logic [LANE_COUNT-1:0]                 credit_full;

  for (genvar l = 0; l < LANE_COUNT; l++) begin : gen_lane
    logic [CREDIT_BITS-1:0]                  credit_q;
    logic [PORT_COUNT-1:0]                   target;
    logic [WAIT_LEVELS-1:0]                  waiting;
    logic [PORT_COUNT-1:0]                   oldest;
    logic                                    lane_open;
    logic [PORT_COUNT-1:0]                   request;
    logic [PORT_COUNT-1:0]                   grant;
    logic [PORT_COUNT-1:0][LANE_ROW_BITS-1:0] masked_row;
    logic [PORT_COUNT-1:0][LANE_ROW_BITS-1:0] merged_row;
    logic                                    granted;
    logic                                    valid_q;

    // Collect the heads that target this lane
    for (genvar p = 0; p < PORT_COUNT; p++) begin : gen_target
      assign target[p] = head_request[p][l];
      assign grant_by_port[p][l] = grant[p];
    end

    // Keep only the heads that have waited longest
    for (genvar k = 0; k < WAIT_LEVELS; k++) begin : gen_level
      logic [PORT_COUNT-1:0] at_level;

      for (genvar p = 0; p < PORT_COUNT; p++) begin : gen_port
        assign at_level[p] = target[p] && head_wait[p][k];
      end

      assign waiting[k] = |at_level;
    end

    for (genvar p = 0; p < PORT_COUNT; p++) begin : gen_oldest
      assign oldest[p] = target[p] && (&(head_wait[p] | ~waiting));
    end

    assign lane_open = (credit_q != '0);
    assign request = oldest & {PORT_COUNT{lane_open}};

    sma_round_robin #(
      .COUNT(PORT_COUNT)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .advance(1'b1),
      .grant(grant)
    );

    // The arbiter grants one request whenever there is any, so the lane is granted exactly when
    // it has a request. Reading that from the requests keeps the arbiter out of the clock gate's
    // enable and the credit count.
    assign granted = |request;

    // Select the granted row
    for (genvar p = 0; p < PORT_COUNT; p++) begin : gen_select
      assign masked_row[p] = {LANE_ROW_BITS{grant[p]}} & head_row[p];
      if (p == 0) begin : gen_first
        assign merged_row[p] = masked_row[p];
      end else begin : gen_next
        assign merged_row[p] = merged_row[p-1] | masked_row[p];
      end
    end

    // Register the crossbar output
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= granted;
      end
    end

    sma_hold #(
      .WIDTH(LANE_ROW_BITS)
    ) u_row (
      .clk(clk),
      .test_mode(test_mode),
      .enable(granted),
      .data_in(merged_row[PORT_COUNT-1]),
      .data_out(lane_row[l])
    );

    assign lane_valid[l] = valid_q;

    // Count lane FIFO credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= CREDIT_BITS'(LANE_FIFO_DEPTH);
      end else begin
        credit_q <= credit_q - CREDIT_BITS'(granted) + CREDIT_BITS'(credit_return[l]);
      end
    end

    assign credit_full[l] = (credit_q == CREDIT_BITS'(LANE_FIFO_DEPTH));
  end

  // Tell each port whether its head moved
  for (genvar p = 0; p < PORT_COUNT; p++) begin : gen_port
    assign port_grant[p] = |grant_by_port[p];
  end

  assign credits_home = &credit_full;

endmodule
