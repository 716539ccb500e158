// ============================================================================
// xprop_reset_stuck.sv : reset synchronizer that never asserts its reset
// ============================================================================

module pfe_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  assign reset = 1'b0;

endmodule
