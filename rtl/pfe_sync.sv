// ============================================================================
// pfe_sync.sv : two-flop synchronizer
// ============================================================================

module pfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settled;

  // The first stage takes the foreign signal alone and feeds only the
  // second, so the reset acts on the second stage.
  always_ff @(posedge clock) begin
    capture <= data_in;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      settled <= '0;
    end else begin
      settled <= capture;
    end
  end

  assign data_out = settled;

endmodule
