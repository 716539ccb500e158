// ============================================================================
// AO22x2_ASAP7_75t_R.v : AND-OR gate model for simulation
// ============================================================================

module AO22x2_ASAP7_75t_R (
  A1,
  A2,
  B1,
  B2,
  Y
);

  input  A1;
  input  A2;
  input  B1;
  input  B2;
  output Y;

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
