// Inverter cell model

// Stands in for the kit cell in the lane-level simulation only. Never synthesize it.
module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule
