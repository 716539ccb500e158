// ============================================================================
// INVx1_ASAP7_75t_R.v : inverter model for simulation
// ============================================================================

module INVx1_ASAP7_75t_R (
  A,
  Y
);

  input  A;
  output Y;

  assign Y = ~A;

endmodule
