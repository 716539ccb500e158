// ============================================================================
// pfe_clock_mux.sv : functional or scan clock select
// ============================================================================

module pfe_clock_mux (
  input  logic clock_in,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic clock_out
);

  logic functional_select;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clock_in),
    .A2 (functional_select),
    .B1 (scan_clock),
    .B2 (scan_mode),
    .Y  (clock_out)
  );

endmodule
