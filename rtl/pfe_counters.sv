// ============================================================================
// pfe_counters.sv : saturating event counters
// ============================================================================

module pfe_counters (
  input  logic              clock,
  input  logic              reset,
  input  logic [15:0][1:0]  add,
  input  logic [15:0]       clear,
  output logic [15:0][31:0] value
);

  // Events arrive from across the core, so they are registered first. The
  // clears go through the same delay to keep their order with the events.
  logic [15:0][1:0] add_q;
  logic [15:0]      clear_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      add_q   <= '0;
      clear_q <= '0;
    end else begin
      add_q   <= add;
      clear_q <= clear;
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_counter
    logic [32:0] sum;

    assign sum = {1'b0, value[index]} + {31'd0, add_q[index]};

    always_ff @(posedge clock) begin
      if (reset || clear_q[index]) begin
        value[index] <= '0;
      end else if (sum[32]) begin
        value[index] <= '1;
      end else begin
        value[index] <= sum[31:0];
      end
    end
  end

endmodule
