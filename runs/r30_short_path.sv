// ============================================================================
// r30_short_path.sv : trial second path for a beat's last 12 lanes
// ============================================================================

module pfe_place_short
  import pfe_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [95:0]  in_data,
  input  logic [4:0]   in_lo,
  input  logic [39:0]  in_addr,
  input  logic         in_ring,
  input  logic [7:0]   in_conn,
  input  logic [9:0]   in_tag,
  input  logic         in_end_valid,
  input  logic [7:0]   in_end_status,
  input  logic         queue_full,

  output logic [369:0] partial_out,
  output logic [369:0] new_beat_out,
  output logic         flush_old,
  output logic         push_new
);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
    logic [34:0]  line_address;
    logic         ring;
    logic [7:0]   conn;
    logic [9:0]   tag;
    logic [1:0]   end_valid;
    logic [4:0]   end_lane0;
    logic [4:0]   end_lane1;
    logic [7:0]   end_status0;
    logic [7:0]   end_status1;
  } link_beat_t;

  // --------------------------------------------------------------------------
  // Run decode
  // --------------------------------------------------------------------------

  // The part always ends at lane 31 and starts at lane 20 or later
  logic [4:0]   start_lane;
  logic [5:0]   length;
  logic [5:0]   tail;
  logic [5:0]   last;
  logic [4:0]   shift;
  logic         completes;
  logic         spans;
  logic [39:0]  next_address;
  logic [31:0]  first_mask;
  logic [31:0]  second_mask;
  logic [255:0] placed;
  logic [255:0] rotated;

  assign start_lane   = in_addr[4:0];
  assign length       = 6'd32 - {1'b0, in_lo};
  assign tail         = {1'b0, start_lane} + length;
  assign last         = tail - 6'd1;
  assign shift        = start_lane - in_lo;
  assign completes    = tail[5];
  assign spans        = last[5];
  assign next_address = in_addr + {34'd0, length};

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      first_mask[lane]  = 6'(lane) >= {1'b0, start_lane} && 6'(lane) < tail;
      second_mask[lane] = spans && 5'(lane) < tail[4:0];
    end
  end

  // Rotate to host alignment; lanes 0 to 19 of the beat are zero
  always_comb begin
    placed  = {in_data, 160'd0};
    rotated = placed;
    for (int step = 0; step < 5; step++) begin
      if (shift[step]) begin
        rotated = (rotated << (8 << step)) | (rotated >> (256 - (8 << step)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Second partial line
  // --------------------------------------------------------------------------

  logic         partial_valid;
  logic         partial_aged;
  logic [4:0]   partial_lane;
  logic         continues;
  link_beat_t   partial;
  link_beat_t   first_line;

  assign continues = partial_valid
                  && in_addr == {partial.line_address, partial_lane}
                  && in_ring == partial.ring
                  && in_conn == partial.conn
                  && in_tag == partial.tag;

  always_comb begin
    first_line              = partial;
    first_line.line_address = in_addr[39:5];
    first_line.ring         = in_ring;
    first_line.conn         = in_conn;
    first_line.tag          = in_tag;
    first_line.strb         = (continues ? partial.strb : 32'd0) | first_mask;
    for (int lane = 0; lane < 32; lane++) begin
      if (first_mask[lane]) begin
        first_line.data[8*lane +: 8] = rotated[8*lane +: 8];
      end
    end
    first_line.end_valid   = {continues && partial.end_valid[0], in_end_valid && !spans};
    first_line.end_lane0   = last[4:0];
    first_line.end_status0 = in_end_status;
  end

  assign flush_old = partial_valid && (in_valid ? !continues : partial_aged && !queue_full);
  assign push_new  = in_valid && (completes || (continues && partial_aged));

  always_ff @(posedge clock) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_aged  <= 1'b0;
    end else if (in_valid) begin
      partial_valid <= spans || !(completes || (continues && partial_aged));
      partial_aged  <= continues && !completes;
    end else begin
      partial_valid <= partial_valid && !flush_old;
      partial_aged  <= partial_valid;
    end
  end

  // Second partial line bank
  logic partial_clock;

  pfe_clock_gate u_partial_clock_gate (
    .clock       (clock),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (first_mask[lane] || second_mask[lane]) begin
        partial.data[8*lane +: 8] <= rotated[8*lane +: 8];
      end
    end
    partial.line_address <= next_address[39:5];
    partial_lane         <= next_address[4:0];
    partial.ring         <= in_ring;
    partial.conn         <= in_conn;
    partial.tag          <= in_tag;
    partial.strb         <= spans ? second_mask : first_line.strb;
    partial.end_valid    <= spans ? {1'b0, in_end_valid} : first_line.end_valid;
    partial.end_lane0    <= last[4:0];
    partial.end_status0  <= in_end_status;
    partial.end_lane1    <= first_line.end_lane1;
    partial.end_status1  <= first_line.end_status1;
  end

  assign partial_out  = partial;
  assign new_beat_out = first_line;

endmodule
