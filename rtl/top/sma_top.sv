// Caisson-SMA unit top

module sma_top
  import sma_pkg::*;
(
  input  logic                              clk,
  input  logic                              ring_clk,
  input  logic                              scan_clk,
  input  logic                              rst_n,
  input  logic                              ring_rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic                              mbist_mode,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out,
  input  logic [PORT_COUNT-1:0]             row_valid,
  input  logic [PORT_COUNT*ROW_BITS-1:0]    row_data,
  output logic [PORT_COUNT-1:0]             row_credit,
  output logic                              row_up,
  output logic                              res_valid,
  output logic [RESULT_BITS-1:0]            res_data,
  input  logic                              res_ready,
  output logic                              ovf_valid,
  output logic [ROW_BITS-1:0]               ovf_data,
  input  logic                              ovf_ready,
  input  logic [RING_BITS-1:0]              ring_in,
  output logic [RING_BITS-1:0]              ring_out
);

  localparam int STATION_COUNT = LANE_COUNT / 2;

  // Clocks
  logic muxed_clk;
  logic muxed_ring_clk;

  // Resets
  logic rst_root_n;
  logic cross_root_n;
  logic ring_rst_root_n;
  logic ring_cross_root_n;
  logic rst_west_n;
  logic cross_west_n;
  logic ring_rst_west_n;
  logic ring_cross_west_n;
  logic core_in_ring_n;
  logic rst_east_q;

  // West end
  logic [PORT_COUNT-1:0][LANE_COUNT-1:0]    head_request;
  logic [PORT_COUNT-1:0][WAIT_LEVELS-1:0]   head_wait;
  logic [PORT_COUNT-1:0][LANE_ROW_BITS-1:0] head_row;
  logic [PORT_COUNT-1:0]                    port_old_rows;
  logic [PORT_COUNT-1:0]                    port_grant;
  logic [LANE_COUNT-1:0]                    scatter_valid;
  logic [LANE_COUNT-1:0][LANE_ROW_BITS-1:0] scatter_row;
  logic                                     credits_home;
  logic                                     accept_epoch;
  logic                                     drain_hold;
  logic                                     drain_busy;
  logic                                     drain_go;
  logic [LANE_COUNT-1:0]                    drain_mask;
  logic                                     control_request;
  logic [1:0]                               control_data;
  logic                                     control_acknowledge;
  logic                                     command_valid;
  logic [1:0]                               command_data;
  logic                                     bist_start;
  logic                                     bist_busy;

  // Lane side of the stations
  logic [STATION_COUNT-1:0]                   pair_rst_n;
  logic [STATION_COUNT-1:0]                   pair_cross_rst_n;
  logic [STATION_COUNT-1:0]                   pair_ring_rst_n;
  logic [STATION_COUNT-1:0]                   pair_ring_cross_rst_n;
  logic [STATION_COUNT-1:0]                   pair_drain_start;
  logic [STATION_COUNT-1:0]                   pair_bist_start;
  logic [LANE_COUNT-1:0]                      lane_in_valid;
  logic [LANE_COUNT-1:0][LANE_ROW_BITS-1:0]   lane_in_row;
  logic [LANE_COUNT-1:0]                      lane_in_credit;
  logic [LANE_COUNT-1:0]                      lane_idle;
  logic [LANE_COUNT-1:0][7:0]                 lane_group_count;
  logic [LANE_COUNT-1:0]                      lane_res_valid;
  logic [LANE_COUNT-1:0][LANE_GROUP_BITS-1:0] lane_res_group;
  logic [LANE_COUNT-1:0]                      lane_res_last;
  logic [LANE_COUNT-1:0]                      lane_res_ready;
  logic [LANE_COUNT-1:0]                      lane_ovf_valid;
  logic [LANE_COUNT-1:0][LANE_ROW_BITS-1:0]   lane_ovf_row;
  logic [LANE_COUNT-1:0]                      lane_ovf_ready;
  logic [LANE_COUNT:0][RING_BITS-1:0]         ring_chain;

  // Spine side of the stations
  logic [LANE_COUNT-1:0]                  credit_return;
  logic [LANE_COUNT-1:0]                  idle_return;
  logic [LANE_COUNT-1:0]                  nonempty_return;
  logic [STATION_COUNT:0]                 go_chain;
  logic [STATION_COUNT:0][LANE_COUNT-1:0] go_mask_chain;
  logic [STATION_COUNT:0]                 done_chain;
  logic [STATION_COUNT:0]                 sweep_chain;
  logic [STATION_COUNT:0]                 sweep_back_chain;
  logic [STATION_COUNT:0]                 gather_valid;
  logic [STATION_COUNT:0][GATHER_BITS-1:0] gather_data;
  logic [STATION_COUNT:0]                 gather_ready;
  logic [STATION_COUNT:0]                 overflow_valid;
  logic [STATION_COUNT:0][OVERFLOW_BITS-1:0] overflow_data;
  logic [STATION_COUNT:0]                 overflow_ready;

  // Select the scan clock in test mode
  sma_clock_mux u_core_clock_mux (
    .functional_clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(muxed_clk)
  );

  sma_clock_mux u_ring_clock_mux (
    .functional_clk(ring_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(muxed_ring_clk)
  );

  // Synchronise and distribute the resets
  sma_reset_root u_reset_root (
    .clk(muxed_clk),
    .ring_clk(muxed_ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .rst_root_n(rst_root_n),
    .cross_root_n(cross_root_n),
    .ring_rst_root_n(ring_rst_root_n),
    .ring_cross_root_n(ring_cross_root_n),
    .rst_west_n(rst_west_n),
    .cross_west_n(cross_west_n),
    .ring_rst_west_n(ring_rst_west_n),
    .ring_cross_west_n(ring_cross_west_n),
    .core_in_ring_n(core_in_ring_n),
    .row_up(row_up)
  );

  // Keep the east copy apart from the station registers that hold the same value
  (* keep *)
  always_ff @(posedge muxed_clk) begin
    rst_east_q <= rst_root_n;
  end

  // Take rows in at the ports
  for (genvar p = 0; p < PORT_COUNT; p++) begin : gen_port
    sma_ingress u_ingress (
      .clk(muxed_clk),
      .rst_n(rst_west_n),
      .test_mode(test_mode),
      .credit_enable(row_up),
      .accept_epoch(accept_epoch),
      .drain_hold(drain_hold),
      .row_valid(row_valid[p]),
      .row_data(row_data[ROW_BITS*p +: ROW_BITS]),
      .grant(port_grant[p]),
      .head_request(head_request[p]),
      .head_wait(head_wait[p]),
      .head_row(head_row[p]),
      .old_rows(port_old_rows[p]),
      .row_credit(row_credit[p])
    );
  end

  // Arbitrate for the lanes
  sma_scatter u_scatter (
    .clk(muxed_clk),
    .rst_n(rst_west_n),
    .test_mode(test_mode),
    .head_request(head_request),
    .head_wait(head_wait),
    .head_row(head_row),
    .port_grant(port_grant),
    .credit_return(credit_return),
    .lane_valid(scatter_valid),
    .lane_row(scatter_row),
    .credits_home(credits_home)
  );

  // Run the drain
  sma_drain_control u_drain_control (
    .clk(muxed_clk),
    .rst_n(rst_west_n),
    .drain_request(command_valid && command_data[0]),
    .credits_home(credits_home),
    .old_rows(|port_old_rows),
    .lane_idle(idle_return),
    .lane_nonempty(nonempty_return),
    .drain_done(done_chain[0]),
    .sweep_back(sweep_back_chain[0]),
    .accept_epoch(accept_epoch),
    .hold(drain_hold),
    .sweep(sweep_chain[0]),
    .go(drain_go),
    .go_mask(drain_mask),
    .busy(drain_busy)
  );

  // Start MBIST
  sma_bist_control u_bist_control (
    .clk(muxed_clk),
    .rst_n(rst_west_n),
    .bist_request(command_valid && command_data[1]),
    .bist_start(bist_start),
    .bist_busy(bist_busy)
  );

  // Receive CONTROL writes from the ring
  sma_handshake_receive #(
    .WIDTH(2)
  ) u_control_receive (
    .clk(muxed_clk),
    .clear_n(cross_west_n),
    .request(control_request),
    .request_data(control_data),
    .acknowledge(control_acknowledge),
    .command_valid(command_valid),
    .command_data(command_data)
  );

  // Serve ring node 0
  sma_ring_node u_ring_node (
    .ring_clk(muxed_ring_clk),
    .ring_rst_n(ring_rst_west_n),
    .ring_cross_rst_n(ring_cross_west_n),
    .core_rst_sync_n(core_in_ring_n),
    .mbist_mode(mbist_mode),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .lane_ring_in(ring_chain[0]),
    .lane_ring_out(ring_chain[LANE_COUNT]),
    .control_request(control_request),
    .control_data(control_data),
    .control_acknowledge(control_acknowledge),
    .drain_busy(drain_busy),
    .bist_busy(bist_busy),
    .row_up(row_up)
  );

  // Start both chains empty at the west
  assign go_chain[0] = drain_go;
  assign go_mask_chain[0] = drain_mask;
  assign gather_valid[0] = 1'b0;
  assign gather_data[0] = '0;
  assign overflow_valid[0] = 1'b0;
  assign overflow_data[0] = '0;

  // Place one station beside each lane pair
  for (genvar k = 0; k < STATION_COUNT; k++) begin : gen_station
    sma_station #(
      .STATION(k)
    ) u_station (
      .clk(muxed_clk),
      .ring_clk(muxed_ring_clk),
      .test_mode(test_mode),
      .rst_root_n(rst_root_n),
      .cross_root_n(cross_root_n),
      .ring_rst_root_n(ring_rst_root_n),
      .ring_cross_root_n(ring_cross_root_n),
      .lane_rst_n(pair_rst_n[k]),
      .lane_cross_rst_n(pair_cross_rst_n[k]),
      .lane_ring_rst_n(pair_ring_rst_n[k]),
      .lane_ring_cross_rst_n(pair_ring_cross_rst_n[k]),
      .scatter_valid(scatter_valid[2*k +: 2]),
      .scatter_row(scatter_row[2*k +: 2]),
      .drain_start(drain_go),
      .bist_start(bist_start),
      .lane_in_valid(lane_in_valid[2*k +: 2]),
      .lane_in_row(lane_in_row[2*k +: 2]),
      .lane_drain_start(pair_drain_start[k]),
      .lane_bist_start(pair_bist_start[k]),
      .lane_in_credit(lane_in_credit[2*k +: 2]),
      .lane_idle(lane_idle[2*k +: 2]),
      .lane_group_count(lane_group_count[2*k +: 2]),
      .credit_return(credit_return[2*k +: 2]),
      .idle_return(idle_return[2*k +: 2]),
      .nonempty_return(nonempty_return[2*k +: 2]),
      .go_in(go_chain[k]),
      .go_mask_in(go_mask_chain[k]),
      .go_out(go_chain[k+1]),
      .go_mask_out(go_mask_chain[k+1]),
      .done_in(done_chain[k+1]),
      .done_out(done_chain[k]),
      .sweep_in(sweep_chain[k]),
      .sweep_out(sweep_chain[k+1]),
      .sweep_back_in(sweep_back_chain[k+1]),
      .sweep_back_out(sweep_back_chain[k]),
      .gather_in_valid(gather_valid[k]),
      .gather_in_data(gather_data[k]),
      .gather_in_ready(gather_ready[k]),
      .lane_res_valid(lane_res_valid[2*k +: 2]),
      .lane_res_group(lane_res_group[2*k +: 2]),
      .lane_res_last(lane_res_last[2*k +: 2]),
      .lane_res_ready(lane_res_ready[2*k +: 2]),
      .gather_out_valid(gather_valid[k+1]),
      .gather_out_data(gather_data[k+1]),
      .gather_out_ready(gather_ready[k+1]),
      .overflow_in_valid(overflow_valid[k]),
      .overflow_in_data(overflow_data[k]),
      .overflow_in_ready(overflow_ready[k]),
      .lane_ovf_valid(lane_ovf_valid[2*k +: 2]),
      .lane_ovf_row(lane_ovf_row[2*k +: 2]),
      .lane_ovf_ready(lane_ovf_ready[2*k +: 2]),
      .overflow_out_valid(overflow_valid[k+1]),
      .overflow_out_data(overflow_data[k+1]),
      .overflow_out_ready(overflow_ready[k+1])
    );
  end

  // Place the lanes
  for (genvar l = 0; l < LANE_COUNT; l++) begin : gen_lane
    sma_lane u_lane (
      .clk(muxed_clk),
      .ring_clk(muxed_ring_clk),
      .rst_n(pair_rst_n[l/2]),
      .ring_rst_n(pair_ring_rst_n[l/2]),
      .cross_rst_n(pair_cross_rst_n[l/2]),
      .ring_cross_rst_n(pair_ring_cross_rst_n[l/2]),
      .node_id(4'(l + 1)),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .mbist_mode(mbist_mode),
      .scan_in(scan_in[LANE_SCAN_CHAINS*l +: LANE_SCAN_CHAINS]),
      .scan_out(scan_out[LANE_SCAN_CHAINS*l +: LANE_SCAN_CHAINS]),
      .in_valid(lane_in_valid[l]),
      .in_row(lane_in_row[l]),
      .in_credit(lane_in_credit[l]),
      .idle(lane_idle[l]),
      .ovf_valid(lane_ovf_valid[l]),
      .ovf_row(lane_ovf_row[l]),
      .ovf_ready(lane_ovf_ready[l]),
      .drain_start(pair_drain_start[l/2]),
      .group_count(lane_group_count[l]),
      .res_valid(lane_res_valid[l]),
      .res_group(lane_res_group[l]),
      .res_last(lane_res_last[l]),
      .res_ready(lane_res_ready[l]),
      .bist_start(pair_bist_start[l/2]),
      .ring_in(ring_chain[l]),
      .ring_out(ring_chain[l+1])
    );
  end

  // Drive the top's own chains low until the flow stitches them
  assign scan_out[SCAN_CHAINS-1:LANE_COUNT*LANE_SCAN_CHAINS] = '0;

  // Finish at the east end
  sma_result_stage u_result_stage (
    .clk(muxed_clk),
    .rst_n(rst_east_q),
    .test_mode(test_mode),
    .go(go_chain[STATION_COUNT]),
    .go_mask(go_mask_chain[STATION_COUNT]),
    .gather_valid(gather_valid[STATION_COUNT]),
    .gather_data(gather_data[STATION_COUNT]),
    .gather_ready(gather_ready[STATION_COUNT]),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .done(done_chain[STATION_COUNT])
  );

  sma_overflow_stage u_overflow_stage (
    .clk(muxed_clk),
    .rst_n(rst_east_q),
    .test_mode(test_mode),
    .chain_valid(overflow_valid[STATION_COUNT]),
    .chain_data(overflow_data[STATION_COUNT]),
    .chain_ready(overflow_ready[STATION_COUNT]),
    .ovf_valid(ovf_valid),
    .ovf_data(ovf_data),
    .ovf_ready(ovf_ready),
    .sweep_in(sweep_chain[STATION_COUNT]),
    .sweep_back(sweep_back_chain[STATION_COUNT])
  );

endmodule
