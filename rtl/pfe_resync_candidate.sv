// ============================================================================
// pfe_resync_candidate.sv : one candidate header digest checker
// ============================================================================

module pfe_resync_candidate
  import pfe_crc_pkg::*;
(
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              iscsi,
  input  logic              header_digest,

  input  logic              chunk_valid,
  input  logic [255:0]      chunk_data,
  input  logic [31:0]       lane_ok,
  input  logic [31:0][21:0] lane_ahead,
  input  logic [31:0]       lane_near,
  input  logic [31:0]       lane_region,
  input  logic [31:0][5:0]  lane_ahs,

  input  logic              start,
  input  logic [31:0]       start_select,
  input  logic [31:0]       claimed,
  input  logic [21:0]       reach,
  input  logic              kill,

  input  logic              partner_free,
  input  logic [31:0]       partner_remainder,
  input  logic              lend,
  input  logic [4:0]        lend_lane,

  output logic              active,
  output logic [31:0]       claim,
  output logic              confirmed,
  output logic [21:0]       ahead,
  output logic [21:0]       follow,
  output logic              failing,
  output logic [2:0]        accepted,
  output logic              reserve,
  output logic [4:0]        split_next,
  output logic [31:0]       remainder
);

  // --------------------------------------------------------------------------
  // CRC constants
  // --------------------------------------------------------------------------

  function automatic logic [31:0] zero_advance(input logic [31:0] value, input int count);
    logic [31:0] result;
    result = value;
    for (int step = 0; step < count; step++) begin
      result = crc32c_byte(result, 8'd0);
    end
    return result;
  endfunction

  // Remainder 0xFFFF_FFFF after n zero bytes, n = 0 to 35
  function automatic logic [35:0][31:0] initial_table();
    logic [35:0][31:0] result;
    result[0] = 32'hFFFF_FFFF;
    for (int count = 1; count < 36; count++) begin
      result[count] = crc32c_byte(result[count-1], 8'd0);
    end
    return result;
  endfunction

  // Row o holds the inputs that reach remainder bit o over one chunk: the
  // old remainder in bits 31:0 and the chunk above it
  function automatic logic [31:0][287:0] chunk_rows();
    logic [31:0][287:0] result;
    logic [31:0]        column;
    for (int row = 0; row < 32; row++) begin
      result[row] = '0;
    end
    for (int index = 0; index < 32; index++) begin
      column = zero_advance(32'd1 << index, 32);
      for (int row = 0; row < 32; row++) begin
        result[row][index] = column[row];
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        column = zero_advance(crc32c_byte(32'd0, 8'(1 << bit_index)), 31 - lane);
        for (int row = 0; row < 32; row++) begin
          result[row][32 + 8*lane + bit_index] = column[row];
        end
      end
    end
    return result;
  endfunction

  localparam logic [35:0][31:0]  INITIAL_AFTER = initial_table();
  localparam logic [31:0][287:0] CHUNK_ROWS    = chunk_rows();

  // A region that starts at a lane adds the initial remainder carried to the
  // chunk end. A correct region that ends at a lane leaves the CRC32C
  // residue there, which is that initial remainder after 4 more zero bytes.
  function automatic logic [31:0] start_term(input logic [4:0] lane);
    return INITIAL_AFTER[6'd32 - {1'b0, lane}];
  endfunction

  function automatic logic [31:0] end_term(input logic [4:0] lane);
    return INITIAL_AFTER[6'd35 - {1'b0, lane}];
  endfunction

  function automatic logic [31:0] lanes_from(input logic [4:0] lane);
    return 32'hFFFF_FFFF << lane;
  endfunction

  function automatic logic [31:0] lanes_through(input logic [4:0] lane);
    return 32'hFFFF_FFFF >> (5'd31 - lane);
  endfunction

  // Bytes of a header region past the chunk end, for a header at the lane
  function automatic logic [7:0] region_past(input logic [4:0] lane, input logic [5:0] ahs,
                                             input logic iscsi_mode);
    if (iscsi_mode) begin
      return 8'd20 + {3'd0, lane} + {ahs, 2'd0};
    end else begin
      return (lane > 5'd4) ? {3'd0, lane} - 8'd4 : 8'd0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic step;
  logic check_pending;
  logic step_clock;
  logic control_clock;

  assign step = active & chunk_valid;

  pfe_clock_gate u_step_clock_gate (
    .clock       (clock),
    .enable      (start | step | lend),
    .test_enable (scan_en),
    .gated_clock (step_clock)
  );

  pfe_clock_gate u_control_clock_gate (
    .clock       (clock),
    .enable      (reset | start | active | check_pending),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  // --------------------------------------------------------------------------
  // Header lookup
  // --------------------------------------------------------------------------

  // ahead counts the bytes from the start of the next chunk to the next
  // header, and near is set when that header lies in the next chunk
  logic        near;
  logic [7:0]  region_left;
  logic        checked;
  logic [2:0]  verified;
  logic [31:0] crc;

  logic        hit;
  logic [4:0]  lane;
  logic [31:0] select;
  logic        first_ok;
  logic [21:0] first_ahead;
  logic        first_near;
  logic        first_region;
  logic [5:0]  first_ahs;
  logic        chain;
  logic [2:0]  second_index;
  logic [4:0]  second_lane;
  logic        second_ok;
  logic [21:0] second_ahead;
  logic        second_region;
  logic [21:0] final_ahead;
  logic        field_fail;

  assign hit    = step & near;
  assign lane   = ahead[4:0];
  assign claim  = hit ? 32'd1 << lane : 32'd0;
  assign select = start ? start_select : claim;

  // Fields of the selected lane
  always_comb begin
    first_ok   = 1'b0;
    first_near = 1'b0;
    for (int index = 0; index < 32; index++) begin
      first_ok   |= select[index] & lane_ok[index];
      first_near |= select[index] & lane_near[index];
    end
    first_ahead = '0;
    for (int index = 0; index < 32; index++) begin
      first_ahead |= {22{select[index]}} & lane_ahead[index];
    end
  end

  // The fields that shape the CRC mask at a hit are read by the hit lane
  // alone, which keeps the start selection off that path
  assign first_region = lane_region[lane];
  assign first_ahs    = lane_ahs[lane];

  // A PDU shorter than the rest of the chunk puts the next header in lanes
  // 24 to 31 of the same chunk
  assign chain         = hit & lane_ahead[lane][21];
  assign second_index  = lane_ahead[lane][2:0];
  assign second_lane   = {2'b11, second_index};
  assign second_ok     = lane_ok[24 + 32'(second_index)];
  assign second_ahead  = lane_ahead[24 + 32'(second_index)];
  assign second_region = lane_region[24 + 32'(second_index)];
  assign final_ahead   = chain ? second_ahead : first_ahead;

  assign field_fail = hit & (!first_ok || (chain && ((lane_ahead[lane][4:3] != 2'b11) || !second_ok
                                                     || second_ahead[21])));

  // Digest region of the first header, at a start. A false header with a
  // far next header would otherwise hold its candidate until that point,
  // since only the headers that follow it had their digests checked.
  logic        start_on;
  logic        start_ends;
  logic [4:0]  start_lane;
  logic [5:0]  start_ahs;

  always_comb begin
    start_lane = '0;
    start_ahs  = '0;
    for (int index = 0; index < 32; index++) begin
      start_lane |= {5{start_select[index]}} & 5'(index);
      start_ahs  |= {6{start_select[index]}} & lane_ahs[index];
    end
  end

  assign start_on   = start & (|(start_select & lane_region));
  assign start_ends = start_on & ~iscsi & (start_lane <= 5'd4);

  // --------------------------------------------------------------------------
  // Regions of this chunk
  // --------------------------------------------------------------------------

  // A region carried from earlier chunks, the region of the header at the
  // hit lane or at the start lane, and the region of a second header
  logic        carried_on;
  logic        carried_ends;
  logic [4:0]  carried_last;
  logic        first_on;
  logic        first_ends;
  logic [4:0]  first_last;
  logic        second_on;
  logic [31:0] lane_mask;
  logic [31:0] constant;

  assign carried_on   = (region_left != '0) & checked & ~start;
  assign carried_ends = carried_on & (region_left <= 8'd32);
  assign carried_last = region_left[4:0] - 5'd1;
  assign first_ends   = hit & first_region & ~iscsi & (lane <= 5'd4);
  assign first_last   = lane + 5'd27;

  // A region that opens in the chunk where the checked region closes, and
  // stays open past its end, goes to the free partner's matrix, so that
  // this remainder holds the closed region alone and is judged. The partner
  // returns the new region's remainder for the next chunk.
  logic first_split;
  logic second_split;
  logic split;
  logic borrowed;
  logic header_near;

  assign first_split  = hit & ~chain & first_region & ~first_ends & carried_ends;
  assign second_split = chain & second_region & (carried_ends | first_ends);
  assign split        = partner_free & (first_split | second_split);
  assign first_on     = hit & first_region & ~(split & first_split);
  assign second_on    = chain & second_region & ~(split & second_split);

  // Mask and constant terms
  always_comb begin
    lane_mask = '0;
    constant  = '0;
    if (carried_on) begin
      lane_mask = carried_ends ? lanes_through(carried_last) : '1;
    end
    if (carried_ends) begin
      constant ^= end_term(carried_last);
    end
    if (first_on) begin
      lane_mask |= lanes_from(lane) & (first_ends ? lanes_through(first_last) : '1);
      constant  ^= start_term(lane);
    end
    if (first_ends) begin
      constant ^= end_term(first_last);
    end
    if (second_on) begin
      lane_mask |= lanes_from(second_lane);
      constant  ^= start_term(second_lane);
    end
    if (start_on) begin
      lane_mask |= lanes_from(start_lane) & (start_ends ? lanes_through(start_lane + 5'd27) : '1);
      constant  ^= start_term(start_lane);
    end
    if (start_ends) begin
      constant ^= end_term(start_lane + 5'd27);
    end
    if (lend) begin
      lane_mask = lanes_from(lend_lane);
      constant  = start_term(lend_lane);
    end
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic [21:0] ahead_next;
  logic        near_next;
  logic [7:0]  region_left_next;
  logic        checked_next;
  logic [2:0]  accepted_next;
  logic        check_point;

  always_comb begin
    if (start) begin
      ahead_next       = first_ahead;
      near_next        = first_near;
      region_left_next = start_on ? region_past(start_lane, start_ahs, iscsi) : 8'd0;
      checked_next     = start_on;
      accepted_next    = 3'd1;
    end else if (hit) begin
      ahead_next       = final_ahead;
      near_next        = final_ahead[21:5] == '0;
      region_left_next = chain ? (second_region ? {5'd2, second_index} + 8'd4 : 8'd0)
                               : (first_region ? region_past(lane, first_ahs, iscsi) : 8'd0);
      checked_next     = 1'b1;
      accepted_next    = (accepted >= 3'd6) ? 3'd7 : accepted + (chain ? 3'd2 : 3'd1);
    end else begin
      ahead_next       = ahead - 22'd32;
      near_next        = ahead[21:5] == 17'd1;
      region_left_next = (region_left > 8'd32) ? region_left - 8'd32 : 8'd0;
      checked_next     = checked;
      accepted_next    = accepted;
    end
  end

  // No checked region open at the chunk end: every closed region must have
  // left zero in the remainder
  assign check_point = (region_left_next == '0) | ~checked_next | split;

  // Remainder over the masked chunk
  logic [255:0] masked_data;
  logic [31:0]  crc_in;
  logic [31:0]  crc_next;

  assign crc_in = (start || lend) ? 32'd0 : (borrowed ? partner_remainder : crc);

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      masked_data[8*index +: 8] = chunk_data[8*index +: 8] & {8{lane_mask[index]}};
    end
    for (int row = 0; row < 32; row++) begin
      crc_next[row] = ^({masked_data, crc_in} & CHUNK_ROWS[row]) ^ constant[row];
    end
  end

  always_ff @(posedge step_clock) begin
    ahead       <= ahead_next;
    near        <= near_next;
    region_left <= region_left_next;
    checked     <= checked_next;
    accepted    <= accepted_next;
    crc         <= crc_next;
    borrowed    <= split;
    header_near <= header_digest & near_next;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // The digest check of a chunk is judged in the cycle after it, on the
  // registered remainder
  logic crc_fail;
  logic start_ok;

  assign crc_fail = check_pending & (crc != '0);
  assign start_ok = first_ok & ~(|(start_select & claimed)) & (first_ahead < reach);

  always_ff @(posedge control_clock) begin
    if (reset || kill || crc_fail) begin
      active        <= 1'b0;
      check_pending <= 1'b0;
    end else if (start) begin
      active        <= start_ok;
      check_pending <= start_ok & check_point;
      verified      <= '0;
    end else begin
      // The header whose region went to the partner is not judged yet
      if (check_pending) begin
        verified <= accepted - {2'd0, borrowed};
      end
      if (field_fail) begin
        active <= 1'b0;
      end
      check_pending <= step & check_point;
    end
  end

  assign confirmed = active & (verified >= 3'd3);

  // Prediction after this chunk, for the mark of a committed candidate
  assign follow  = ahead_next;
  assign failing = crc_fail | field_fail;

  // The partner stays free while the next chunk can split, and until the
  // remainder that it returned has been taken. It works out the remainder
  // of a region at the split lane in every chunk of this candidate, so that
  // the split decision stays off its matrix inputs.
  assign remainder  = crc;
  assign reserve    = active & (header_near | borrowed);
  assign split_next = chain ? second_lane : lane;

endmodule
