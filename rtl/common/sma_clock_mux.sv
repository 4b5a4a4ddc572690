// Scan clock mux

module sma_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Kit cells keep a fixed pin name for the constraints
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(functional_clk),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
