// ============================================================================
// coarse_branch_left_out.sv : gated queue missing its second load branch
// ============================================================================

module coarse_branch_left_out (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        flush_valid,
  input  logic [63:0] flush_line,
  input  logic        line_valid,
  input  logic [63:0] line,
  input  logic        pop,
  output logic [63:0] head
);

  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [63:0]             queue [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] new_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  assign new_pointer = write_pointer + POINTER_BITS'(flush_valid);
  assign head        = queue[read_pointer];

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(flush_valid) + POINTER_BITS'(line_valid);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        flush_select;
    logic        line_select;
    logic        coarse;
    logic        gated_clock;

    assign flush_select = flush_valid && write_pointer == POINTER_BITS'(entry);
    assign line_select  = line_valid && new_pointer == POINTER_BITS'(entry);

    // The load through new_pointer is missing here, so an entry that takes a
    // line behind a flush in the same cycle keeps its clock stopped
    assign coarse = (flush_valid || line_valid) && write_pointer == POINTER_BITS'(entry);

    pfe_clock_gate u_gate (
      .clock       (clock),
      .enable      (coarse),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (flush_select) begin
        queue[entry] <= flush_line;
      end else if (line_select) begin
        queue[entry] <= line;
      end
    end

    queue_coarse : assert property (@(posedge clock) disable iff (reset !== 1'b0)
      !(flush_select || line_select) || coarse)
      else $error("queue entry loaded with its clock stopped");
  end

endmodule
