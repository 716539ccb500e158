// ============================================================================
// pfe_resync.sv : resync scanner with its queue and plausibility checkers
// ============================================================================

module pfe_resync
  import pfe_pkg::*;
#(
  parameter int CHECKERS = 4
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fifo_flush,

  input  logic         in_valid,
  output logic         in_ready,
  input  beat_t        in_beat,

  output logic         out_valid,
  input  logic         out_ready,
  output marked_beat_t out_beat,
  output logic         holding,
  output logic         queued_valid,
  output logic         queued_first,
  output logic [7:0]   queued_conn,

  input  logic         want_valid,
  input  logic [7:0]   want_conn,
  input  logic         want_iscsi,
  input  logic         want_header_digest,
  input  logic         want_data_digest,
  input  logic         drop_valid,
  input  logic [7:0]   drop_conn,
  input  logic [15:0]  bound_beats,
  input  logic [23:0]  bound_cycles,

  output logic         owner_valid,
  output logic [7:0]   owner_conn,
  output logic [4:0]   queue_count,
  output logic         event_confirmed,
  output logic         event_released
);

  // Positions count the owner's bytes from the moment it took the scanner,
  // and a chunk is the 32 bytes from a multiple of 32. A segment after a
  // loss starts a new chunk.
  localparam int POSITION  = 24;
  localparam int CHUNK     = POSITION - 5;
  localparam int LOOKAHEAD = 19;
  localparam int WINDOW    = 32 + LOOKAHEAD;
  localparam int QUEUE     = 16;
  localparam int INDEX     = $clog2(CHECKERS);

  typedef struct packed {
    logic        ok;
    logic [21:0] ahead;
    logic        region;
    logic [5:0]  ahs;
  } lane_result_t;

  // --------------------------------------------------------------------------
  // Header field checks
  // --------------------------------------------------------------------------

  // ahead is the distance from the chunk end to the next header, negative
  // when that header lies in the same chunk
  function automatic lane_result_t check_header(input logic [7:0][7:0] field, input logic [3:0][7:0] length,
                                                input logic [4:0] lane, input logic iscsi,
                                                input logic header_digest, input logic data_digest);
    lane_result_t outcome;
    logic [31:0]  pdu_length;
    logic [31:0]  data_length;
    logic [21:0]  data_end;
    logic [7:0]   minimum_offset;
    logic [23:0]  segment_length;
    logic [7:0]   fixed_length;
    logic         nvme_ok;
    logic         iscsi_ok;

    // NVMe/TCP, little endian
    pdu_length     = {field[7], field[6], field[5], field[4]};
    data_length    = {length[3], length[2], length[1], length[0]};
    data_end       = {14'd0, field[3]} + data_length[21:0] + {19'd0, data_digest, 2'd0};
    minimum_offset = header_digest ? 8'd28 : 8'd24;
    case (field[0])
      8'h01: nvme_ok = (field[2] == 8'd128) && (field[1] == 8'd0) && (field[3] == 8'd0)
                       && (pdu_length == 32'd128);
      8'h03: nvme_ok = (field[2] == 8'd24) && (field[1] == 8'd0) && (field[3] == 8'd0)
                       && (pdu_length >= 32'd24) && (pdu_length <= 32'd152);
      8'h05,
      8'h09: nvme_ok = (field[2] == 8'd24) && (field[1][0] == header_digest) && !field[1][1]
                       && (field[3] == 8'd0) && (pdu_length == (header_digest ? 32'd28 : 32'd24));
      8'h07: nvme_ok = (field[2] == 8'd24) && (field[1][0] == header_digest) && (field[1][1] == data_digest)
                       && (field[3] >= minimum_offset) && (data_length != 32'd0)
                       && (data_length[31:22] == '0) && (pdu_length <= 32'h0010_0000)
                       && (pdu_length[21:0] == data_end);
      default: nvme_ok = 1'b0;
    endcase

    // iSCSI, big endian. The segment is padded to 4 bytes, and the rounding
    // joins the small addend.
    segment_length = {field[5], field[6], field[7]};
    fixed_length   = 8'd16 + {3'd0, lane} + {field[4][5:0], 2'd0} + {5'd0, header_digest, 2'd0}
                     + {5'd0, data_digest && (segment_length != '0), 2'd0}
                     + {5'd0, segment_length[1:0] != 2'd0, 2'd0};
    iscsi_ok       = (field[0][7:6] == 2'b00) && (segment_length[23:20] == '0) && (field[4] <= 8'd32)
                     && (field[0][5:0] inside {6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26,
                                               6'h31, 6'h32, 6'h3F});

    // One adder serves both protocols
    outcome.ahead = (iscsi ? {2'd0, segment_length[19:2], 2'd0} : pdu_length[21:0])
                    + (iscsi ? {14'd0, fixed_length} : {17'h1_FFFF, lane});
    if (iscsi) begin
      outcome.ok     = iscsi_ok;
      outcome.region = header_digest;
      outcome.ahs    = field[4][5:0];
    end else begin
      outcome.ok     = nvme_ok;
      outcome.region = header_digest && ((field[0] == 8'h05) || (field[0] == 8'h07) || (field[0] == 8'h09));
      outcome.ahs    = '0;
    end
    return outcome;
  endfunction

  // --------------------------------------------------------------------------
  // Beat path
  // --------------------------------------------------------------------------

  logic                advance;
  logic                accept;
  logic                accept_owner;
  logic                segment_gap;
  logic [POSITION-1:0] owner_position;
  logic [POSITION-1:0] beat_base;
  logic                release_now;
  logic                mark_hit;
  logic [4:0]          mark_lane;

  logic                entry_valid;
  beat_t               entry_beat;
  logic                entry_owner;
  logic [POSITION-1:0] entry_base;
  logic                delay_valid;
  beat_t               delay_beat;
  logic                delay_owner;
  logic [POSITION-1:0] delay_base;
  logic                output_valid;
  marked_beat_t        output_beat;
  logic                skid_valid;
  marked_beat_t        skid_beat;
  marked_beat_t        delay_marked;

  // Two stages give the candidates time to mark a beat that follows the
  // header they judge. The skid register keeps out_ready away from in_ready.
  assign advance  = !skid_valid;
  assign in_ready = advance;
  assign accept   = in_valid && advance;

  assign accept_owner = accept && owner_valid && (in_beat.conn == owner_conn);
  assign segment_gap  = in_beat.first && in_beat.gap;
  assign beat_base    = (segment_gap && (owner_position[4:0] != '0))
                        ? {owner_position[POSITION-1:5] + CHUNK'(1), 5'd0} : owner_position;

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= 1'b0;
      entry_owner <= 1'b0;
      delay_valid <= 1'b0;
      delay_owner <= 1'b0;
    end else if (advance) begin
      entry_valid <= in_valid;
      entry_owner <= accept_owner && !release_now;
      delay_valid <= entry_valid;
      delay_owner <= entry_owner && !release_now;
    end else if (release_now) begin
      entry_owner <= 1'b0;
      delay_owner <= 1'b0;
    end
  end

  // FIFO reset mark on the youngest beat held. The FIFO read side holds no
  // beat in the flush cycle, since the reset handshake cleared it.
  logic mark_entry;
  logic mark_delay;
  logic mark_skid;
  logic mark_output;

  assign mark_entry  = fifo_flush && entry_valid;
  assign mark_delay  = fifo_flush && delay_valid && !entry_valid;
  assign mark_skid   = fifo_flush && skid_valid && !delay_valid && !entry_valid;
  assign mark_output = fifo_flush && output_valid && !skid_valid && !delay_valid && !entry_valid;
  assign holding     = entry_valid || delay_valid || skid_valid || output_valid;

  always_ff @(posedge clock) begin
    if (advance) begin
      entry_beat <= in_beat;
      entry_base <= beat_base;
      delay_beat <= entry_beat;
      delay_beat.flush_mark <= entry_beat.flush_mark || mark_entry;
      delay_base <= entry_base;
    end else begin
      entry_beat.flush_mark <= entry_beat.flush_mark || mark_entry;
      delay_beat.flush_mark <= delay_beat.flush_mark || mark_delay;
    end
  end

  always_comb begin
    delay_marked             = '0;
    delay_marked.beat        = delay_beat;
    delay_marked.beat.flush_mark = delay_beat.flush_mark || mark_delay;
    delay_marked.resume      = mark_hit;
    delay_marked.resume_lane = mark_hit ? mark_lane : 5'd0;
  end

  // Output register and skid
  always_ff @(posedge clock) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (advance) begin
      if (!output_valid || out_ready) begin
        output_valid <= delay_valid;
      end else if (delay_valid) begin
        skid_valid <= 1'b1;
      end
    end else if (out_ready) begin
      skid_valid <= 1'b0;
    end
  end

  // The skid register loads only when the output register is full and the
  // aligner holds, so all of it but the FIFO reset mark is clocked through
  // a gate with that condition as its enable.
  // The beat's FIFO reset mark sits just above the resume lane and resume
  // bit, at bit 6 of the packed marked beat.
  localparam int MARK_BIT  = 6;
  localparam int SKID_BITS = $bits(marked_beat_t);

  logic                           skid_load;
  logic                           skid_clock;
  logic [SKID_BITS-1:MARK_BIT+1]  skid_upper;
  logic [MARK_BIT-1:0]            skid_lower;
  logic                           skid_mark;

  assign skid_load = advance && output_valid && !out_ready;

  pfe_clock_gate u_skid_clock_gate (
    .clock       (clock),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_upper <= delay_marked[SKID_BITS-1:MARK_BIT+1];
    skid_lower <= delay_marked[MARK_BIT-1:0];
  end

  always_ff @(posedge clock) begin
    if (skid_load) begin
      skid_mark <= delay_marked.beat.flush_mark;
    end
    if (mark_skid && !out_ready) begin
      skid_mark <= 1'b1;
    end
  end

  assign skid_beat = {skid_upper, skid_mark, skid_lower};

  always_ff @(posedge clock) begin
    if (advance) begin
      if (!output_valid || out_ready) begin
        output_beat <= delay_marked;
      end
    end else if (out_ready) begin
      output_beat <= skid_beat;
      output_beat.beat.flush_mark <= skid_beat.beat.flush_mark || mark_skid;
    end
    if (mark_output && !out_ready) begin
      output_beat.beat.flush_mark <= 1'b1;
    end
  end

  always_comb begin
    out_beat                 = output_beat;
    out_beat.beat.flush_mark = output_beat.beat.flush_mark || mark_output;
  end

  assign out_valid = output_valid;

  // Beat next in line behind the output register
  assign queued_valid = skid_valid || delay_valid;
  assign queued_first = skid_valid ? skid_beat.beat.first : delay_beat.first;
  assign queued_conn  = skid_valid ? skid_beat.beat.conn : delay_beat.conn;

  // --------------------------------------------------------------------------
  // Ownership and queue
  // --------------------------------------------------------------------------

  logic                  owner_iscsi;
  logic                  owner_header_digest;
  logic                  owner_data_digest;
  logic [QUEUE-1:0][7:0] queue_conn;
  logic [QUEUE-1:0][2:0] queue_setup;
  logic [QUEUE-1:0]      queue_match_want;
  logic [QUEUE-1:0]      queue_match_drop;
  logic [QUEUE-1:0]      queue_shift;
  logic                  queue_drop_hit;
  logic                  want_new;
  logic                  resumed_valid;
  logic [7:0]            resumed_conn;
  logic                  take_head;
  logic                  take_want;
  logic                  take;
  logic                  push;
  logic [4:0]            push_index;
  logic                  drop_owner;
  logic                  bound_hit;
  logic [15:0]           beat_count;
  logic [23:0]           cycle_count;

  // Queue matches and the shift that closes a gap
  always_comb begin
    logic shift_from;
    for (int index = 0; index < QUEUE; index++) begin
      queue_match_want[index] = (5'(index) < queue_count) && (queue_conn[index] == want_conn);
      queue_match_drop[index] = (5'(index) < queue_count) && (queue_conn[index] == drop_conn)
                                && drop_valid;
    end
    shift_from = take_head;
    for (int index = 0; index < QUEUE; index++) begin
      shift_from         = shift_from || queue_match_drop[index];
      queue_shift[index] = shift_from;
    end
  end

  assign queue_drop_hit = |queue_match_drop;
  assign drop_owner     = drop_valid && owner_valid && (drop_conn == owner_conn);
  assign want_new       = want_valid && !(owner_valid && (want_conn == owner_conn))
                          && !(resumed_valid && (want_conn == resumed_conn))
                          && !(|queue_match_want) && !(drop_valid && (drop_conn == want_conn));

  // The framer asks when it opens a segment, so the request of the segment
  // that holds the resume point can arrive after the confirmation. Requests
  // of the confirmed connection are ignored until its marked beat has been
  // handed on, by which time every earlier segment has been opened.
  always_ff @(posedge clock) begin
    if (reset) begin
      resumed_valid <= 1'b0;
    end else if (mark_hit) begin
      resumed_valid <= 1'b1;
    end else if (out_valid && out_ready && out_beat.resume && (out_beat.beat.conn == resumed_conn)) begin
      resumed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (mark_hit) begin
      resumed_conn <= owner_conn;
    end
  end

  // A drop in the same cycle holds the head back one cycle
  assign take_head  = !owner_valid && (queue_count != '0) && !drop_valid;
  assign take_want  = !owner_valid && (queue_count == '0) && want_new;
  assign take       = take_head || take_want;
  assign push_index = queue_count - 5'(take_head || queue_drop_hit);
  assign push       = want_new && !take_want && (push_index != 5'(QUEUE));

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= push_index + 5'(push);
    end
  end

  // Queue entries
  always_ff @(posedge clock) begin
    for (int index = 0; index < QUEUE; index++) begin
      if (push && (push_index == 5'(index))) begin
        queue_conn[index]  <= want_conn;
        queue_setup[index] <= {want_iscsi, want_header_digest, want_data_digest};
      end else if (queue_shift[index] && (index < QUEUE - 1)) begin
        queue_conn[index]  <= queue_conn[(index + 1) % QUEUE];
        queue_setup[index] <= queue_setup[(index + 1) % QUEUE];
      end
    end
  end

  // Owner
  always_ff @(posedge clock) begin
    if (reset) begin
      owner_valid <= 1'b0;
    end else if (take) begin
      owner_valid <= 1'b1;
    end else if (release_now) begin
      owner_valid <= 1'b0;
    end
  end

  // The connection reads as 0 until a first owner, for the status register
  always_ff @(posedge clock) begin
    if (reset) begin
      owner_conn <= '0;
    end else if (take_head) begin
      owner_conn <= queue_conn[0];
      {owner_iscsi, owner_header_digest, owner_data_digest} <= queue_setup[0];
    end else if (take_want) begin
      owner_conn <= want_conn;
      {owner_iscsi, owner_header_digest, owner_data_digest} <=
        {want_iscsi, want_header_digest, want_data_digest};
    end
  end

  // Release
  assign bound_hit   = owner_valid && ((beat_count >= bound_beats) || (cycle_count >= bound_cycles));
  assign release_now = owner_valid && (mark_hit || drop_owner || bound_hit);

  always_ff @(posedge clock) begin
    if (reset) begin
      event_confirmed <= 1'b0;
      event_released  <= 1'b0;
    end else begin
      event_confirmed <= mark_hit;
      event_released  <= release_now && !mark_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The scanner's own gate covers its counters. The wide registers below
  // load through gates of their own instead of hold multiplexers.
  logic flush;
  logic judge;
  logic complete;
  logic window_valid;
  logic scan_clock;
  logic partial_clock;
  logic pending_clock;
  logic window_clock;
  logic result_clock;

  pfe_clock_gate u_scan_clock_gate (
    .clock       (clock),
    .enable      (owner_valid | take),
    .test_enable (scan_en),
    .gated_clock (scan_clock)
  );

  pfe_clock_gate u_partial_clock_gate (
    .clock       (clock),
    .enable      (accept_owner),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  pfe_clock_gate u_pending_clock_gate (
    .clock       (clock),
    .enable      (accept_owner & complete),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  pfe_clock_gate u_window_clock_gate (
    .clock       (clock),
    .enable      (judge),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  pfe_clock_gate u_result_clock_gate (
    .clock       (clock),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  // Owner position and bounds
  always_ff @(posedge scan_clock) begin
    if (take) begin
      owner_position <= '0;
      beat_count     <= '0;
      cycle_count    <= '0;
    end else begin
      if (accept_owner) begin
        owner_position <= beat_base + POSITION'(in_beat.count);
        beat_count     <= beat_count + 16'd1;
      end
      cycle_count <= cycle_count + 24'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Chunk assembly
  // --------------------------------------------------------------------------

  // The owner's bytes are packed into chunks. The last complete chunk waits
  // as pending until the next 19 bytes have come, which complete the
  // fields of a header in its last lane.
  logic                  gap_now;
  logic [4:0]            fill_start;
  logic [6:0]            fill;
  logic [CHUNK-1:0]      fill_chunk;
  logic [511:0]          doubled;
  logic [255:0]          rotated;
  logic [255:0]          merged;
  logic [255:0]          partial;
  logic                  pending_valid;
  logic [255:0]          pending;
  logic [CHUNK-1:0]      pending_chunk;

  assign gap_now    = accept_owner && segment_gap;
  assign fill_start = accept_owner ? beat_base[4:0] : owner_position[4:0];
  assign fill       = {2'd0, fill_start} + (accept_owner ? {1'b0, in_beat.count} : 7'd0);
  assign fill_chunk = accept_owner ? beat_base[POSITION-1:5] : owner_position[POSITION-1:5];
  assign doubled    = {in_beat.data, in_beat.data};
  assign rotated    = doubled[8*(6'd32 - {1'b0, fill_start}) +: 256];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged[8*lane +: 8] = (5'(lane) < fill_start) ? partial[8*lane +: 8] : rotated[8*lane +: 8];
    end
  end

  assign judge    = owner_valid && pending_valid && !gap_now && (fill >= 7'(LOOKAHEAD));
  assign complete = fill >= 7'd32;
  assign flush    = release_now || gap_now;

  always_ff @(posedge clock) begin
    if (reset || release_now || !owner_valid) begin
      pending_valid <= 1'b0;
    end else if (accept_owner && complete) begin
      pending_valid <= 1'b1;
    end else if (judge || gap_now) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge partial_clock) begin
    partial <= complete ? rotated : merged;
  end

  always_ff @(posedge pending_clock) begin
    pending       <= merged;
    pending_chunk <= fill_chunk;
  end

  // --------------------------------------------------------------------------
  // Window and checkers
  // --------------------------------------------------------------------------

  // Two copies of the window, each feeding 16 checkers, halve the fan-out
  // of every byte
  logic [1:0][WINDOW-1:0][7:0] window;
  logic [CHUNK-1:0]            window_chunk;
  lane_result_t [31:0]         checker_result;

  always_ff @(posedge clock) begin
    if (reset || flush || !owner_valid) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= judge;
    end
  end

  always_ff @(posedge window_clock) begin
    for (int copy = 0; copy < 2; copy++) begin
      window[copy] <= {merged[8*LOOKAHEAD-1:0], pending};
    end
    window_chunk <= pending_chunk;
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_checker
    assign checker_result[lane] = check_header(window[lane / 16][lane +: 8], window[lane / 16][lane + 16 +: 4],
                                               5'(lane), owner_iscsi, owner_header_digest,
                                               owner_data_digest);
  end

  // --------------------------------------------------------------------------
  // Lane results
  // --------------------------------------------------------------------------

  logic                result_valid;
  lane_result_t [31:0] result;
  logic [CHUNK-1:0]    result_chunk;
  logic [CHUNK-1:0]    next_chunk;
  logic [255:0]        result_data;
  logic [31:0]         lane_ok;
  logic [31:0][21:0]   lane_ahead;
  logic [31:0]         lane_near;
  logic [31:0]         lane_region;
  logic [31:0][5:0]    lane_ahs;

  always_ff @(posedge clock) begin
    if (reset || flush || !owner_valid) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= window_valid;
    end
  end

  always_ff @(posedge result_clock) begin
    result       <= checker_result;
    result_chunk <= window_chunk;
    result_data  <= window[0][31:0];
  end

  // Candidates count their next header from the chunk after the last one
  // they saw
  always_ff @(posedge scan_clock) begin
    if (result_valid) begin
      next_chunk <= result_chunk + CHUNK'(1);
    end
  end

  // Lane fields for the candidates
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_ok[lane]     = result[lane].ok;
      lane_ahead[lane]  = result[lane].ahead;
      lane_near[lane]   = result[lane].ahead[21:5] == '0;
      lane_region[lane] = result[lane].region;
      lane_ahs[lane]    = result[lane].ahs;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate selection
  // --------------------------------------------------------------------------

  // Each lane's rank among the plausible lanes is a thermometer code,
  // saturated at CHECKERS and counted with a log-depth prefix. A header
  // whose PDU ends inside the chunk is left to its successor.
  logic [31:0]               plausible;
  logic [31:0][CHECKERS:0]   rank_code;
  logic [CHECKERS:0]         total_code;
  logic [31:0][CHECKERS-1:0] rank_is;

  function automatic logic [CHECKERS:1] count_join(input logic [CHECKERS:1] low,
                                                   input logic [CHECKERS:1] high);
    logic [CHECKERS:1] joined;
    for (int amount = 1; amount <= CHECKERS; amount++) begin
      joined[amount] = low[amount] | high[amount];
      for (int part = 1; part < amount; part++) begin
        joined[amount] |= low[part] & high[amount - part];
      end
    end
    return joined;
  endfunction

  function automatic logic [31:0][CHECKERS:1] count_prefix(input logic [31:0] bits);
    logic [31:0][CHECKERS:1] current;
    logic [31:0][CHECKERS:1] following;
    for (int lane = 0; lane < 32; lane++) begin
      current[lane]    = '0;
      current[lane][1] = bits[lane];
    end
    for (int level = 0; level < 5; level++) begin
      for (int lane = 0; lane < 32; lane++) begin
        following[lane] = (lane >= (1 << level))
                          ? count_join(current[lane - (1 << level)], current[lane]) : current[lane];
      end
      current = following;
    end
    return current;
  endfunction

  always_comb begin
    logic [31:0][CHECKERS:1] inclusive;
    for (int lane = 0; lane < 32; lane++) begin
      plausible[lane] = result[lane].ok && !result[lane].ahead[21];
    end
    inclusive = count_prefix(plausible);
    for (int lane = 0; lane < 32; lane++) begin
      rank_code[lane] = (lane == 0) ? {{CHECKERS{1'b0}}, 1'b1} : {inclusive[lane-1], 1'b1};
      for (int rank = 0; rank < CHECKERS; rank++) begin
        rank_is[lane][rank] = plausible[lane] && rank_code[lane][rank] && !rank_code[lane][rank+1];
      end
    end
    total_code = {inclusive[31], 1'b1};
  end

  logic                      commit_valid;
  logic [INDEX-1:0]          commit_index;
  logic [CHECKERS-1:0]       candidate_active;
  logic [CHECKERS-1:0]       candidate_confirmed;
  logic [CHECKERS-1:0][21:0] candidate_ahead;
  logic [CHECKERS-1:0][21:0] candidate_follow;
  logic [CHECKERS-1:0]       candidate_failing;
  logic [CHECKERS-1:0][2:0]  candidate_accepted;
  logic [CHECKERS-1:0]       candidate_start;
  logic [CHECKERS-1:0][31:0] candidate_select;
  logic [CHECKERS-1:0]       candidate_kill;
  logic [CHECKERS-1:0][31:0] candidate_claim;
  logic [CHECKERS-1:0]       candidate_reserve;
  logic [CHECKERS-1:0][4:0]  candidate_split_next;
  logic [CHECKERS-1:0][31:0] candidate_remainder;
  logic [CHECKERS-1:0]       lender_free;
  logic [31:0]               claimed;
  logic                      allow_start;
  logic [15:0]               beats_left;
  logic [POSITION:0]         reach_span;
  logic [21:0]               reach;

  assign allow_start = result_valid && !commit_valid;

  // Bytes that can still arrive after the result chunk before the owner is
  // released by RESYNC_BEATS. A header further ahead is never confirmed in
  // this ownership, so its candidate is not started. Without this a false
  // header with a long length would hold a checker to the release.
  assign beats_left = (beat_count >= bound_beats) ? 16'd0 : bound_beats - beat_count;
  assign reach_span = {1'b0, owner_position} + {4'd0, beats_left, 5'd0}
                      - {1'b0, result_chunk + CHUNK'(1), 5'd0};
  assign reach      = reach_span[POSITION] ? 22'd0
                      : (reach_span[POSITION-1:22] != '0) ? '1 : reach_span[21:0];

  // A lane that a running candidate reaches in this chunk starts no other
  always_comb begin
    claimed = '0;
    for (int candidate = 0; candidate < CHECKERS; candidate++) begin
      claimed |= candidate_claim[candidate];
    end
  end

  // Each candidate lends its matrix to the one below it in a ring, and
  // starts no chain while that one may need it
  always_comb begin
    for (int candidate = 0; candidate < CHECKERS; candidate++) begin
      lender_free[candidate] = !candidate_active[candidate]
                               && candidate_reserve[(candidate + CHECKERS - 1) % CHECKERS];
    end
  end

  // Free candidates take the plausible lanes in order of rank
  always_comb begin
    int slot;
    slot = 0;
    for (int candidate = 0; candidate < CHECKERS; candidate++) begin
      candidate_start[candidate]  = 1'b0;
      candidate_select[candidate] = '0;
      if (!candidate_active[candidate] && !lender_free[candidate]) begin
        candidate_start[candidate] = allow_start && total_code[slot + 1];
        for (int lane = 0; lane < 32; lane++) begin
          candidate_select[candidate][lane] = rank_is[lane][slot];
        end
        slot = slot + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  for (genvar candidate = 0; candidate < CHECKERS; candidate++) begin : g_candidate
    pfe_resync_candidate u_candidate (
      .clock         (clock),
      .reset         (reset),
      .scan_en       (scan_en),
      .iscsi         (owner_iscsi),
      .header_digest (owner_header_digest),
      .chunk_valid   (result_valid),
      .chunk_data    (result_data),
      .lane_ok       (lane_ok),
      .lane_ahead    (lane_ahead),
      .lane_near     (lane_near),
      .lane_region   (lane_region),
      .lane_ahs      (lane_ahs),
      .start         (candidate_start[candidate]),
      .start_select  (candidate_select[candidate]),
      .claimed       (claimed),
      .reach         (reach),
      .kill          (candidate_kill[candidate]),
      .partner_free      (lender_free[(candidate + 1) % CHECKERS]),
      .partner_remainder (candidate_remainder[(candidate + 1) % CHECKERS]),
      .lend              (lender_free[candidate] && result_valid),
      .lend_lane         (candidate_split_next[(candidate + CHECKERS - 1) % CHECKERS]),
      .active        (candidate_active[candidate]),
      .claim         (candidate_claim[candidate]),
      .confirmed     (candidate_confirmed[candidate]),
      .ahead         (candidate_ahead[candidate]),
      .follow        (candidate_follow[candidate]),
      .failing       (candidate_failing[candidate]),
      .accepted      (candidate_accepted[candidate]),
      .reserve       (candidate_reserve[candidate]),
      .split_next    (candidate_split_next[candidate]),
      .remainder     (candidate_remainder[candidate])
    );
  end

  // --------------------------------------------------------------------------
  // Confirmation and mark
  // --------------------------------------------------------------------------

  // The first confirmed candidate is kept and the others are freed. Two
  // candidates that expect the same next header follow one chain from then
  // on, so the one with fewer accepted headers is freed.
  logic [INDEX-1:0]    confirm_index;
  logic                confirm_any;
  logic [CHECKERS-1:0] duplicate;
  logic                mark_valid;
  logic [POSITION-1:0] mark_position;
  logic [POSITION-1:0] mark_offset;

  // Lowest confirmed candidate
  always_comb begin
    confirm_any   = 1'b0;
    confirm_index = '0;
    for (int candidate = CHECKERS - 1; candidate >= 0; candidate--) begin
      if (candidate_confirmed[candidate]) begin
        confirm_any   = 1'b1;
        confirm_index = INDEX'(candidate);
      end
    end
  end

  // Duplicate chains
  always_comb begin
    duplicate = '0;
    for (int first = 0; first < CHECKERS; first++) begin
      for (int second = first + 1; second < CHECKERS; second++) begin
        if (candidate_active[first] && candidate_active[second]
            && (candidate_ahead[first] == candidate_ahead[second])) begin
          if (candidate_accepted[first] >= candidate_accepted[second]) begin
            duplicate[second] = 1'b1;
          end else begin
            duplicate[first] = 1'b1;
          end
        end
      end
    end
  end

  // Frees
  always_comb begin
    for (int candidate = 0; candidate < CHECKERS; candidate++) begin
      if (commit_valid) begin
        candidate_kill[candidate] = flush || (INDEX'(candidate) != commit_index);
      end else if (confirm_any) begin
        candidate_kill[candidate] = flush || (INDEX'(candidate) != confirm_index);
      end else begin
        candidate_kill[candidate] = flush || duplicate[candidate];
      end
    end
  end

  // Kept candidate
  always_ff @(posedge clock) begin
    if (reset || flush) begin
      commit_valid <= 1'b0;
    end else if (commit_valid) begin
      commit_valid <= candidate_active[commit_index];
    end else begin
      commit_valid <= confirm_any;
    end
  end

  always_ff @(posedge clock) begin
    if (!commit_valid) begin
      commit_index <= confirm_index;
    end
  end

  // The beat that holds the resume point is marked as it moves to the
  // output register. The delay stage runs a beat ahead of the results, so
  // the start that the committed candidate predicts from the chunk it judges
  // now is tested as well as the registered one. Otherwise PDUs of up to
  // about a beat keep every prediction in a beat that has already left.
  logic                follow_valid;
  logic [POSITION-1:0] follow_base;
  logic [POSITION-1:0] follow_offset;
  logic                mark_ahead;
  logic                mark_follow;

  assign mark_valid    = commit_valid && candidate_active[commit_index];
  assign mark_position = {next_chunk, 5'd0} + POSITION'(candidate_ahead[commit_index]);
  assign mark_offset   = mark_position - delay_base;
  assign mark_ahead     = (mark_offset[POSITION-1:6] == '0) && (mark_offset[5:0] < delay_beat.count);

  assign follow_valid  = mark_valid && result_valid && !candidate_failing[commit_index];
  assign follow_base   = {result_chunk + CHUNK'(1), 5'd0} - delay_base;
  assign follow_offset = follow_base + POSITION'(candidate_follow[commit_index]);
  assign mark_follow   = follow_valid && (follow_offset[POSITION-1:6] == '0)
                         && (follow_offset[5:0] < delay_beat.count);

  assign mark_lane     = mark_ahead ? mark_offset[4:0] : follow_offset[4:0];
  assign mark_hit      = advance && delay_valid && delay_owner && mark_valid && !drop_owner
                         && (mark_ahead || mark_follow);

endmodule
