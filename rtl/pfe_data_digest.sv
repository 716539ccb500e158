// ============================================================================
// pfe_data_digest.sv : CRC32C of runs, 32 bytes a cycle
// ============================================================================

module pfe_data_digest
  import pfe_crc_pkg::*;
(
  input  logic         clock,
  input  logic         scan_en,

  input  logic         prep_load,
  input  logic [255:0] prep_aligned,
  input  logic [5:0]   prep_count,
  input  logic         prep_active,
  input  logic         prep_init,
  input  logic         prep_first,
  input  logic [31:0]  prep_remainder,
  input  logic         prep_two,
  input  logic [4:0]   prep_split,
  input  logic [255:0] prep_data,

  input  logic         loop_fire,

  output logic [31:0]  remainder,
  output logic         residue_match
);

  // Remainder left by a message followed by its own CRC, least significant byte first
  localparam logic [31:0] RESIDUE = 32'hB798_B438;

  // --------------------------------------------------------------------------
  // Constant matrices
  // --------------------------------------------------------------------------

  // Row k holds the input bits of a right-aligned 32-byte vector that feed remainder bit k
  function automatic logic [32*256-1:0] crc_rows();
    logic [32*256-1:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      column = crc32c_byte(32'd0, 8'(1 << bit_index));
      for (int lane = 31; lane >= 0; lane--) begin
        for (int k = 0; k < 32; k++) begin
          rows[k*256 + lane*8 + bit_index] = column[k];
        end
        column = crc32c_byte(column, 8'd0);
      end
    end
    return rows;
  endfunction

  // Entry n is the initial value carried through n bytes
  function automatic logic [33*32-1:0] initial_terms();
    logic [33*32-1:0] terms;
    for (int count = 0; count <= 32; count++) begin
      terms[count*32 +: 32] = crc32c_lanes(32'hFFFF_FFFF, 256'd0, 6'(count));
    end
    return terms;
  endfunction

  localparam logic [32*256-1:0] ROWS  = crc_rows();
  localparam logic [33*32-1:0]  TERMS = initial_terms();

  function automatic logic [31:0] crc_matrix(input logic [255:0] vector);
    logic [31:0] result;
    for (int k = 0; k < 32; k++) begin
      result[k] = ^(vector & ROWS[k*256 +: 256]);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Preparation: mask, initial value, a segment's first remainder
  // --------------------------------------------------------------------------

  // The run arrives right-aligned: its last byte is at lane 31
  logic         active;
  logic         carry_in;
  logic [31:0]  start_lane;
  logic [255:0] masked;
  logic [31:0]  data_term;
  logic [31:0]  place_select;
  logic [2:0]   shift_select;

  assign active   = prep_active && (prep_count != 6'd0);
  assign carry_in = prep_first && !prep_init;

  always_comb begin
    start_lane   = '0;
    place_select = '0;
    shift_select = '0;
    if (active) begin
      start_lane[5'(6'd32 - prep_count)] = 1'b1;
      if (prep_count < 6'd4) begin
        shift_select[2'(prep_count - 6'd1)] = 1'b1;
      end
    end
    if (prep_init) begin
      shift_select = '0;
    end else begin
      place_select = start_lane;
    end
  end

  function automatic logic [255:0] place(input logic [31:0] select, input logic [31:0] value);
    logic [255:0] result;
    for (int lane = 0; lane < 32; lane++) begin
      result[8*lane +: 8] = select[lane] ? value[7:0] : 8'd0;
      for (int k = 1; k < 4; k++) begin
        if (lane >= k) begin
          result[8*lane +: 8] = result[8*lane +: 8] | (select[lane-k] ? value[8*k +: 8] : 8'd0);
        end
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] pass(input logic [2:0] select, input logic [31:0] value);
    return ({32{select[0]}} & (value >> 8)) | ({32{select[1]}} & (value >> 16)) | ({32{select[2]}} & (value >> 24));
  endfunction

  // A segment's first remainder enters here, so the loop needs no select at its input
  always_comb begin
    logic [255:0] vector;
    for (int lane = 0; lane < 32; lane++) begin
      masked[8*lane +: 8] = (lane >= 32 - int'(prep_count)) ? prep_aligned[8*lane +: 8] : 8'd0;
    end
    vector    = masked ^ (carry_in ? place(place_select, prep_remainder) : 256'd0);
    data_term = crc_matrix(vector);
    if (prep_init) begin
      data_term = data_term ^ TERMS[32*prep_count +: 32];
    end
    if (carry_in) begin
      data_term = data_term ^ pass(shift_select, prep_remainder);
    end
  end

  // A header that starts at lane prep_split and runs to lane 31 of a run
  // that first ends a PDU starts its own remainder here
  logic [255:0] second_masked;
  logic [31:0]  second_term;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      second_masked[8*lane +: 8] = (5'(lane) >= prep_split) ? prep_data[8*lane +: 8] : 8'd0;
    end
    second_term = crc_matrix(second_masked) ^ TERMS[32*(6'd32 - {1'b0, prep_split}) +: 32];
  end

  // --------------------------------------------------------------------------
  // Loop stage
  // --------------------------------------------------------------------------

  logic [31:0] loop_data_term;
  logic [31:0] loop_place;
  logic [2:0]  loop_shift;
  logic        loop_active;
  logic        loop_first;
  logic [31:0] loop_side;
  logic        loop_two;
  logic [31:0] loop_second;
  logic [31:0] current;
  logic [31:0] checked;

  always_ff @(posedge clock) begin
    if (prep_load) begin
      loop_data_term <= data_term;
      loop_place     <= place_select;
      loop_shift     <= shift_select;
      loop_active    <= active;
      loop_first     <= prep_first;
      loop_side      <= prep_remainder;
      loop_two       <= prep_two;
      loop_second    <= second_term;
    end
  end

  logic [31:0] next;

  always_comb begin
    if (loop_first) begin
      next = loop_active ? loop_data_term : loop_side;
    end else if (loop_active) begin
      next = loop_data_term ^ crc_matrix(place(loop_place, current)) ^ pass(loop_shift, current);
    end else begin
      next = current;
    end
  end

  // The digest check of a run is made on its first PDU, whose remainder is
  // kept apart when a second PDU starts in the run
  always_ff @(posedge clock) begin
    if (loop_fire) begin
      current <= loop_two ? loop_second : next;
      checked <= next;
    end
  end

  assign remainder     = current;
  assign residue_match = (checked == RESIDUE);

endmodule
