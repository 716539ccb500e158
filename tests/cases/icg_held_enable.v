// ============================================================================
// icg_held_enable.v : one clock gate with its test enable held
// ============================================================================

module icg_held_enable (
  input  clk,
  input  enable,
  input  scan_en,
  input  d,
  output q
);

  wire gated_clk;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(gated_clk),
    .D(d),
    .QN(q)
  );

endmodule
