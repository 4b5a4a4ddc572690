// Reset synchronisers and root

module sma_reset_root (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  // Roots for the stations and the east end
  output logic rst_root_n,
  output logic cross_root_n,
  output logic ring_rst_root_n,
  output logic ring_cross_root_n,

  // Copies for the west end, released with the stations
  output logic rst_west_n,
  output logic cross_west_n,
  output logic ring_rst_west_n,
  output logic ring_cross_west_n,
  output logic core_in_ring_n,
  output logic row_up
);

  logic core_sync_n;
  logic ring_in_core_sync_n;
  logic ring_sync_n;
  logic core_in_ring_sync_n;
  logic rst_root_q;
  logic cross_root_q;
  logic ring_rst_root_q;
  logic ring_cross_root_q;
  logic rst_west_q;
  logic cross_west_q;
  logic ring_rst_west_q;
  logic ring_cross_west_q;
  logic row_up_q;

  // Synchronise each reset into both domains
  sma_reset_sync u_core_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_sync_n)
  );

  sma_reset_sync u_ring_in_core_sync (
    .clk(clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_in_core_sync_n)
  );

  sma_reset_sync u_ring_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_sync_n)
  );

  sma_reset_sync u_core_in_ring_sync (
    .clk(ring_clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_in_ring_sync_n)
  );

  // Register the roots. The west copies match the station registers and are kept apart from them.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_root_q <= core_sync_n;
    cross_root_q <= core_sync_n && ring_in_core_sync_n;
    rst_west_q <= rst_root_q;
    cross_west_q <= cross_root_q;
  end

  (* keep *)
  always_ff @(posedge ring_clk) begin
    ring_rst_root_q <= ring_sync_n;
    ring_cross_root_q <= ring_sync_n && core_in_ring_sync_n;
    ring_rst_west_q <= ring_rst_root_q;
    ring_cross_west_q <= ring_cross_root_q;
  end

  // Raise row_up once the core logic is out of reset
  always_ff @(posedge clk) begin
    if (!rst_west_q) begin
      row_up_q <= 1'b0;
    end else begin
      row_up_q <= 1'b1;
    end
  end

  assign rst_root_n = rst_root_q;
  assign cross_root_n = cross_root_q;
  assign ring_rst_root_n = ring_rst_root_q;
  assign ring_cross_root_n = ring_cross_root_q;
  assign rst_west_n = rst_west_q;
  assign cross_west_n = cross_west_q;
  assign ring_rst_west_n = ring_rst_west_q;
  assign ring_cross_west_n = ring_cross_west_q;
  assign core_in_ring_n = core_in_ring_sync_n;
  assign row_up = row_up_q;

endmodule
