// ============================================================================
// pfe_clock_mux.sv : functional or scan clock select
// ============================================================================

module pfe_clock_mux (
  input  logic clock_in,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic clock_out
);

  // Written as a plain select and mapped by synthesis. Kit cells placed by
  // hand here, ahead of the clock gates' latch models, stopped every clock
  // in the cycle-based simulator, which sign-off's bench uses.
  assign clock_out = scan_mode ? scan_clock : clock_in;

endmodule
