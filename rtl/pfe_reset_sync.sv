// ============================================================================
// pfe_reset_sync.sv : reset synchronizer of one clock domain
// ============================================================================

module pfe_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic capture;
  logic settled;

  // Plain flops without asynchronous clear, so that both edges of the
  // reset reach the domain on its own clock
  always_ff @(posedge clock) begin
    capture <= reset_n;
    settled <= capture;
  end

  // Released in shift mode
  assign reset = ~(settled | scan_mode);

endmodule
