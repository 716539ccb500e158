// ============================================================================
// ICGx1_ASAP7_75t_R.v : integrated clock gate model for simulation
// ============================================================================

module ICGx1_ASAP7_75t_R (
  CLK,
  ENA,
  SE,
  GCLK
);

  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg open_phase;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_phase <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_phase;

endmodule
