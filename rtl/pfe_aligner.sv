// ============================================================================
// pfe_aligner.sv : per-connection framing, runs and ring placement
// ============================================================================

module pfe_aligner
  import pfe_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         flush,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  marked_beat_t in_beat,
  input  logic         in_holding,
  input  logic         queued_valid,
  input  logic         queued_first,
  input  logic [7:0]   queued_conn,

  output logic         out_valid,
  input  logic         out_ready,
  output run_t         out_run,

  output logic         want_valid,
  output logic [7:0]   want_conn,
  output logic         want_iscsi,
  output logic         want_header_digest,
  output logic         want_data_digest,

  // Context unit
  output logic         read_request,
  output logic [7:0]   read_conn,
  input  logic         read_grant,
  input  logic         next_valid,
  input  logic [255:0] next_context,
  output logic         next_take,
  output logic         active_valid,
  output logic [7:0]   active_conn,
  input  logic         hold_segments,
  input  logic         writeback_ready,
  output logic         writeback_valid,
  output logic [7:0]   writeback_conn,
  output logic [255:0] writeback_context,
  output logic         complete_valid,
  output logic [23:0]  complete_producer,
  output logic [31:0]  complete_remainder,
  output logic         complete_dropped,
  output logic         complete_out_of_step,
  input  logic         setup_valid,
  input  logic [7:0]   setup_conn,

  // Header unit
  output logic         header_iscsi,
  output logic         header_digest,
  output logic         data_digest,
  output logic         capture,
  output logic [255:0] capture_data,
  output logic [5:0]   capture_lo,
  output logic [5:0]   capture_count,
  output logic [7:0]   capture_offset,
  output logic         restart,
  output logic [4:0]   restart_lo,
  output logic [5:0]   restart_count,
  input  logic [8:0]   restart_length,
  output logic         fields_load,
  output logic [98:0]  fields_loaded,
  input  logic [98:0]  fields,
  input  logic [98:0]  fields_now,
  input  logic [8:0]   header_length,
  input  logic         decode_ends,
  input  logic         decode_header_digest,
  input  logic [7:0]   decode_pad,
  input  logic [19:0]  decode_data,
  input  logic [1:0]   decode_tail_pad,
  input  logic         decode_data_digest,
  input  logic [9:0]   decode_tag,
  input  logic         decode_lookup,
  input  logic         decode_invalid,
  output logic         decode_fire,
  input  logic         checked_pass,
  input  logic         tag_soon,
  input  logic         tag_done,
  input  logic         tag_direct,
  input  logic         tag_invalid,
  input  logic         tag_overrun,
  input  logic [39:0]  tag_base,

  // Digest unit
  output logic         prep_load,
  output logic [255:0] prep_aligned,
  output logic [5:0]   prep_count,
  output logic         prep_active,
  output logic         prep_init,
  output logic         prep_first,
  output logic [31:0]  prep_remainder,
  output logic         prep_two,
  output logic [4:0]   prep_split,
  output logic [255:0] prep_data,
  output logic         loop_fire,
  input  logic [31:0]  remainder,
  input  logic         residue_match,

  output logic         event_segment,
  output logic         event_ring_drop,
  output logic [1:0]   event_lost_step,
  output logic         event_format_error,
  output logic         event_disabled_drop
);

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  // Regions of a PDU in stream order
  localparam logic [2:0] HEAD = 3'd0;   // header, AHS or ICResp rest, header digest
  localparam logic [2:0] PAD  = 3'd3;   // NVMe/TCP padding up to PDO
  localparam logic [2:0] DATA = 3'd4;
  localparam logic [2:0] TAIL = 3'd5;   // iSCSI padding after the data
  localparam logic [2:0] DDIG = 3'd6;
  localparam logic [2:0] DONE = 3'd7;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_RUN,
    STEP_TRUNCATE,
    STEP_DROP,
    STEP_END
  } step_e;

  // Framing state after the header decode
  typedef struct packed {
    logic [7:0]  pad;
    logic [19:0] data;
    logic [1:0]  tail;
    logic        data_digest;
    logic        whole;       // the data region holds the padding and digest too
    logic        direct;
    logic        overrun;
    logic        invalid;
    logic [9:0]  tag;
    logic [39:0] base;
  } body_t;

  // Ring state and remainder that travel with a segment's first record
  typedef struct packed {
    logic [23:0] producer;
    logic [23:0] used;        // producer less consumer
    logic [24:0] size;
    logic [23:0] mask;
    logic [27:0] ring_base;
    logic [31:0] remainder;
    logic        dropped;
  } side_t;

  typedef struct packed {
    logic         show;
    logic         first;
    logic         last;
    logic [7:0]   conn;
    logic [255:0] data;
    logic [255:0] aligned;     // run's last byte at lane 31
    logic [5:0]   lo;
    logic [5:0]   hi;
    logic         ring;
    logic         member;
    logic         pdu_start;
    logic         pdu_end;
    logic         cut;         // a run ends after this record
    logic         undecided;   // last header bytes, whose checks come a cycle later
    logic         two;         // the next PDU's header starts at lane split
    logic [5:0]   split;
    logic         failed;      // the connection went out of step before these bytes
    logic         guessed;     // data taken as direct before its tag word arrived
    logic         header_check;
    logic         data_check;
    logic         crc_active;
    logic         crc_init;
    logic [5:0]   crc_start;
    logic [5:0]   crc_count;
    logic [7:0]   status;
    logic [9:0]   tag;
    logic [39:0]  base;
    logic [19:0]  placed;
    side_t        side;
  } record_t;

  typedef struct packed {
    logic         show;
    logic         last;
    logic [7:0]   conn;
    logic [255:0] data;
    logic [5:0]   lo;
    logic [5:0]   hi;
    logic         ring;
    logic         member;
    logic         pdu_start;
    logic         pdu_end;
    logic [5:0]   end_hi;
    logic         two;
    logic         header_check;
    logic         data_check;
    logic         failed;
    logic [7:0]   status;
    logic [9:0]   tag;
    logic [39:0]  address;
  } placing_t;

  typedef struct packed {
    logic         show;
    logic         kept;
    logic         last;
    logic [7:0]   conn;
    logic [255:0] data;
    logic [5:0]   lo;
    logic [5:0]   hi;
    logic         ring;
    logic [9:0]   tag;
    logic [39:0]  address;
    logic         pdu_end;
    logic [5:0]   end_hi;
    logic         header_check;
    logic         data_check;
    logic         failed;
    logic [7:0]   status;
    logic [23:0]  producer;
  } ending_t;

  // --------------------------------------------------------------------------
  // Context layout
  // --------------------------------------------------------------------------

  // Framing bits: 161 out of step, 164:162 region, 184:165 position, and 99 bits of
  // header fields or decoded lengths in 255:185, 31:9, 63:60 and 88. In the header the
  // position is {length known, bytes left, bytes taken}, elsewhere the bytes left.
  function automatic logic [255:0] pack(input logic [255:0] image, input logic out_of_step,
                                        input logic [2:0] region, input logic [19:0] position,
                                        input logic [98:0] detail);
    logic [255:0] result;
    result          = image;
    result[161]     = out_of_step;
    result[164:162] = region;
    result[184:165] = position;
    result[255:185] = detail[70:0];
    result[31:9]    = detail[93:71];
    result[63:60]   = detail[97:94];
    result[88]      = detail[98];
    return result;
  endfunction

  function automatic logic [255:0] aligned_to(input logic [255:0] data, input logic [4:0] hi);
    logic [511:0] doubled;
    doubled = {data, data};
    return doubled[8*hi +: 256];
  endfunction

  function automatic logic [2:0] region_after(input logic [2:0] region, input logic [6:0] present);
    logic [2:0] result;
    result = DONE;
    for (int index = 6; index >= 3; index--) begin
      if (present[index] && 3'(index) > region) begin
        result = 3'(index);
      end
    end
    return result;
  endfunction

  function automatic logic [19:0] region_length(input logic [2:0] region, input logic [7:0] pad,
                                                input logic [19:0] data, input logic [1:0] tail);
    case (region)
      PAD:     return 20'(pad);
      DATA:    return data;
      TAIL:    return 20'(tail);
      DDIG:    return 20'd4;
      default: return 20'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Input skid register
  // --------------------------------------------------------------------------

  logic         skid_valid;
  marked_beat_t skid;
  logic         source_valid;
  marked_beat_t source;
  logic         take;
  logic         requested;

  // A FIFO reset with no beat held in the scanner marks the beat in the skid
  // register, or else cuts the open segment at once (flush_now).
  logic mark_skid;
  logic flush_now;
  logic mark_taken;

  assign mark_skid    = flush && !in_holding && skid_valid;
  assign flush_now    = flush && !in_holding && !skid_valid;

  assign in_ready     = !skid_valid;
  assign source_valid = skid_valid || in_valid;

  always_comb begin
    source                 = skid_valid ? skid : in_beat;
    source.beat.flush_mark = source.beat.flush_mark || mark_skid;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !take;
    end else begin
      skid_valid <= in_valid && !take;
    end
  end

  // Skid bank. The FIFO reset mark, at bit 6 of the packed beat, loads on its
  // own terms and keeps the ungated clock.
  localparam int MARK_BIT  = 6;
  localparam int SKID_BITS = $bits(marked_beat_t);

  logic                          skid_select;
  logic                          skid_clock;
  logic [SKID_BITS-1:MARK_BIT+1] skid_upper;
  logic [MARK_BIT-1:0]           skid_lower;
  logic                          skid_mark;

  assign skid_select = !skid_valid && in_valid && !take;

  pfe_clock_gate u_skid_clock_gate (
    .clock       (clock),
    .enable      (skid_select),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_upper <= in_beat[SKID_BITS-1:MARK_BIT+1];
    skid_lower <= in_beat[MARK_BIT-1:0];
  end

  always_ff @(posedge clock) begin
    if (skid_select) begin
      skid_mark <= in_beat.beat.flush_mark;
    end
    if (mark_skid && !take) begin
      skid_mark <= 1'b1;
    end
  end

  assign skid = marked_beat_t'({skid_upper, skid_mark, skid_lower});

  // The context read goes out as soon as a segment's first beat is seen, as
  // far back as the beat behind the scanner's output register. That beat asks
  // only for another connection. A segment of the open one chains or waits
  // for its write-back, and its request would hold the SRAMs from the fabric.
  always_comb begin
    read_request = 1'b0;
    read_conn    = source.beat.conn;
    if (skid_valid && skid.beat.first) begin
      read_request = !requested;
    end else if (in_valid && in_beat.beat.first) begin
      read_request = !requested;
      read_conn    = in_beat.beat.conn;
    end else if (queued_valid && queued_first && !(busy && queued_conn == conn)) begin
      read_request = !requested;
      read_conn    = queued_conn;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      requested <= 1'b0;
    end else if (read_grant) begin
      requested <= 1'b1;
    end else if (next_take) begin
      requested <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Aligner stage registers
  // --------------------------------------------------------------------------

  step_e        step;
  logic         busy;
  logic [7:0]   conn;
  logic [255:0] beat_data;
  logic [5:0]   beat_count;
  logic         beat_last;
  logic         beat_resume;
  logic [4:0]   beat_lane;
  logic [5:0]   lo;
  logic [5:0]   available;
  logic         first_pending;
  logic         iscsi;
  logic         digest_header;
  logic         digest_data;
  logic [255:0] image;
  logic         out_of_step;
  logic [2:0]   region;
  logic [19:0]  remaining;
  logic [7:0]   head_offset;
  logic         length_known;
  body_t        body;
  logic         tag_pending;
  logic         severed;
  logic [7:0]   truncate_status;
  logic [255:0] loss_pending;

  step_e        step_next;
  logic         busy_next;
  logic [7:0]   conn_next;
  logic [255:0] beat_data_next;
  logic [5:0]   beat_count_next;
  logic         beat_last_next;
  logic         beat_resume_next;
  logic [4:0]   beat_lane_next;
  logic [5:0]   lo_next;
  logic [5:0]   available_next;
  logic         first_pending_next;
  logic         iscsi_next;
  logic         digest_header_next;
  logic         digest_data_next;
  logic [255:0] image_next;
  logic         out_of_step_next;
  logic [2:0]   region_next;
  logic [19:0]  remaining_next;
  logic [7:0]   head_offset_next;
  logic         length_known_next;
  body_t        body_next;
  body_t        body_looked;
  logic         tag_pending_next;
  logic [7:0]   truncate_status_next;

  logic         emit;
  logic         killed;
  logic         quick_end;
  logic         retire_out_of_step;
  logic [2:0]   retire_region;
  logic [19:0]  retire_remaining;
  logic [7:0]   retire_offset;
  logic         retire_known;
  body_t        retire_body;
  record_t      record;
  logic         stage1_ready;
  logic         stage1_leave;
  logic         header_result;
  logic         header_failed;
  logic         open;
  logic         chained;
  logic         continued;
  logic         lost;
  logic         format_error;
  logic         disabled;
  logic         want;

  side_t        image_side;
  logic [98:0]  loaded_detail;
  logic         beat_done;
  logic [2:0]   following;
  logic         tag_bits_kept;

  // Ring space of the loaded context; ring_log2 outside 12 to 24 acts as 12
  always_comb begin
    logic [4:0]  log2;
    logic [23:0] producer;
    logic [23:0] used;
    producer = image[119:96];
    log2     = (image[8:4] >= 5'd12 && image[8:4] <= 5'd24) ? image[8:4] : 5'd12;
    used     = producer - image[87:64];
    image_side.producer  = producer;
    image_side.used      = used;
    image_side.size      = 25'd1 << log2;
    image_side.mask      = 24'(image_side.size - 25'd1);
    image_side.ring_base = image[59:32];
    image_side.remainder = image[159:128];
    image_side.dropped   = image[160];
  end
  assign loaded_detail = {next_context[88], next_context[63:60], next_context[31:9], next_context[255:185]};

  assign beat_done     = (available == 6'd0);
  assign following     = region_after(region, {body.data_digest && !body.whole, body.tail != 2'd0,
                                                 body.data != 20'd0, body.pad != 8'd0, 3'b000});
  assign tag_bits_kept = (region == PAD) || (region == DATA) || (region == TAIL) || (region == DDIG);

  // Header bytes are captured whenever the lane could start or continue a header. A cycle
  // that emits no run captures the same bytes again, which changes nothing.
  assign capture = (step == STEP_RUN) && !beat_done && (region == HEAD);

  assign header_iscsi   = iscsi;
  assign header_digest  = digest_header;
  assign data_digest    = digest_data;
  assign capture_data   = beat_data;
  assign capture_lo     = lo;
  assign capture_count  = beat_count;
  assign capture_offset = head_offset;
  assign active_valid   = busy;
  assign active_conn    = conn;

  // First bytes of a header that starts at the current lane. An iSCSI header whose
  // TotalAHSLength fails its check is judged at the end of its BHS.
  logic [7:0] start_type;
  logic       start_digest;
  logic [7:0] start_ahs;
  logic [8:0] start_length;

  always_comb begin
    logic [511:0] doubled;
    doubled     = {beat_data, beat_data};
    start_type   = doubled[8*lo[4:0] +: 8];
    start_digest = doubled[8*lo[4:0] + 8];
    start_ahs    = doubled[8*lo[4:0] + 32 +: 8];
    if (iscsi && start_ahs > 8'd32) begin
      start_length = 9'd48 + (digest_header ? 9'd4 : 9'd0);
    end else if (iscsi) begin
      start_length = 9'd48 + {1'b0, start_ahs[5:0], 2'b00} + (digest_header ? 9'd4 : 9'd0);
    end else if (start_type == 8'h01) begin
      start_length = 9'd128;
    end else if ((start_type == 8'h05 || start_type == 8'h07 || start_type == 8'h09) && start_digest) begin
      start_length = 9'd28;
    end else begin
      start_length = 9'd24;
    end
  end

  // Length of a header that began in an earlier beat before its length byte, which is then
  // among the first bytes of this beat
  logic [8:0] continue_length;

  always_comb begin
    logic [7:0] opcode;
    logic [7:0] ahs;
    logic       flag;
    opcode = fields[98:91];
    flag   = beat_data[8*(1 - head_offset[0])];
    ahs    = beat_data[8*(3'd4 - head_offset[2:0]) +: 8];
    if (iscsi && ahs > 8'd32) begin
      continue_length = 9'd48 + (digest_header ? 9'd4 : 9'd0);
    end else if (iscsi) begin
      continue_length = 9'd48 + {1'b0, ahs[5:0], 2'b00} + (digest_header ? 9'd4 : 9'd0);
    end else if (opcode == 8'h01) begin
      continue_length = 9'd128;
    end else if ((opcode == 8'h05 || opcode == 8'h07 || opcode == 8'h09) && flag) begin
      continue_length = 9'd28;
    end else begin
      continue_length = 9'd24;
    end
  end

  // A header whose type, or whole data length, is already held ends its PDU without data
  logic header_only;

  assign header_only = iscsi ? (head_offset >= 8'd8 && fields[23:4] == 20'd0)
                             : (fields[98:91] == 8'h01 || fields[98:91] == 8'h05 || fields[98:91] == 8'h09);

  // Joined record: a ring region that ends its PDU inside a full beat of a continuing segment
  // takes the next header's first bytes with it, when they give that header's length and
  // cannot hold all of it. The region's length comes from registers, or it is the rest of an
  // NVMe/TCP header of 24 or 28 bytes whose first byte came with the previous beat.
  logic       join_static;
  logic       join_learned;
  logic [6:0] join_upper;
  logic [6:0] join_lower;
  logic       join_candidate;
  logic [5:0] join_length;

  assign join_static  = (step == STEP_RUN) && !beat_done && !tag_pending && !first_pending
                        && (beat_count == 6'd32) && !beat_last && !severed && !(source_valid && source.beat.first)
                        && ((region == HEAD) ? (head_offset != 8'd0 && header_only)
                                             : (following == DONE && !(region == DATA && body.direct)));
  assign join_learned = (region == HEAD) && !length_known;
  assign join_upper   = {1'b0, available} - (iscsi ? 7'd5 : 7'd2);
  assign join_lower   = iscsi ? 7'd0 : ({1'b0, available} - 7'd23);

  // An NVMe/TCP header of 28 or 128 bytes cannot end in the beat either when
  // it starts at lane 5 to 8, so its first 24 to 27 bytes join too. Its type
  // and digest flag are then among the bytes at lanes 5 to 9.
  logic [8:5] long_start;
  logic [5:0] join_split;
  logic       join_long;

  always_comb begin
    for (int lane = 5; lane <= 8; lane++) begin
      logic [7:0] kind;
      kind             = beat_data[8*lane +: 8];
      long_start[lane] = (kind == 8'h01) || ((kind == 8'h05 || kind == 8'h07 || kind == 8'h09) && beat_data[8*lane + 8]);
    end
  end

  assign join_split = lo + remaining[5:0];
  assign join_long  = !iscsi && (((join_split == 6'd5) && long_start[5]) || ((join_split == 6'd6) && long_start[6])
                                 || ((join_split == 6'd7) && long_start[7]) || ((join_split == 6'd8) && long_start[8]));

  always_comb begin
    if (join_learned) begin
      join_candidate = join_static && (lo == 6'd0) && !iscsi && (fields[98:91] != 8'h01);
    end else begin
      join_candidate = join_static && (remaining[19:6] == 14'd0) && !join_upper[6]
                       && ({1'b0, remaining[5:0]} <= join_upper)
                       && (join_lower[6] || ({1'b0, remaining[5:0]} >= join_lower) || join_long);
    end
  end

  assign join_length = join_learned ? 6'(continue_length) - 6'd1 : remaining[5:0];

  // A header of the open segment's connection found bad this cycle
  assign killed = busy && ((field_kill && stage1.conn == conn) || (digest_kill && stage3.conn == conn));

  // A header of the connection that opens a segment this cycle found bad in it
  logic opened_killed;

  assign opened_killed = (field_kill && stage1.conn == source.beat.conn) || (digest_kill && stage3.conn == source.beat.conn);

  always_comb begin
    logic        can_continue;
    logic        can_open;
    logic        chain;
    logic        stepping;
    logic        region_done;
    logic        finishing;
    logic        cut;
    logic        learning;
    logic        joining;
    logic [5:0]  first_hi;
    logic [19:0] length_now;
    logic [2:0]  first_region;
    logic        loss;
    logic        started;
    logic        state_out;
    logic [2:0]  state_region;
    logic [19:0] state_position;

    step_next            = step;
    busy_next            = busy;
    conn_next            = conn;
    beat_data_next       = beat_data;
    beat_count_next      = beat_count;
    beat_last_next       = beat_last;
    beat_resume_next     = beat_resume;
    beat_lane_next       = beat_lane;
    lo_next              = lo;
    available_next       = available;
    first_pending_next   = first_pending;
    iscsi_next           = iscsi;
    digest_header_next   = digest_header;
    digest_data_next     = digest_data;
    image_next           = image;
    out_of_step_next     = out_of_step;
    region_next          = region;
    remaining_next       = remaining;
    head_offset_next     = head_offset;
    length_known_next    = length_known;
    body_next            = body;
    tag_pending_next     = tag_pending;
    truncate_status_next = truncate_status;

    emit            = 1'b0;
    record          = '0;
    record.conn     = conn;
    record.data     = beat_data;
    record.first    = first_pending;
    record.side     = image_side;
    record.status[STATUS_ISCSI] = iscsi;
    decode_fire     = 1'b0;
    writeback_valid = 1'b0;
    quick_end       = 1'b0;
    can_continue    = 1'b0;
    can_open        = 1'b0;
    chain           = 1'b0;
    take            = 1'b0;
    open            = 1'b0;
    chained         = 1'b0;
    continued       = 1'b0;
    next_take       = 1'b0;
    fields_load     = 1'b0;
    lost            = 1'b0;
    format_error    = 1'b0;
    disabled        = 1'b0;
    want            = 1'b0;
    region_done     = 1'b0;
    finishing       = 1'b0;
    cut             = 1'b0;
    learning        = 1'b0;
    joining         = 1'b0;
    first_hi        = '0;
    length_now      = remaining;
    restart         = 1'b0;
    first_region    = HEAD;
    loss            = 1'b0;
    started         = 1'b0;
    state_out       = 1'b0;
    state_region    = HEAD;
    state_position  = '0;

    // A header found bad this cycle puts its connection out of step from the next byte.
    // The check results are register outputs and only select between the in-step and
    // out-of-step results below. A record emitted in that cycle carries the failure on,
    // since the conversion of the run stages has already passed it.
    stepping      = out_of_step;
    record.failed = killed;
    if (killed) begin
      stepping         = 1'b1;
      out_of_step_next = 1'b1;
    end

    // Tag lookup result
    if (tag_done) begin
      body_next.direct  = tag_direct;
      body_next.invalid = tag_invalid;
      body_next.overrun = tag_overrun;
      body_next.base    = tag_base;
      tag_pending_next  = 1'b0;
    end
    body_looked = body_next;

    case (step)
      STEP_IDLE: begin
        can_open = 1'b1;
      end

      STEP_DROP: begin
        if (beat_last || severed || (source_valid && source.beat.first)) begin
          busy_next = 1'b0;
          step_next = STEP_IDLE;
          can_open  = 1'b1;
        end else begin
          can_continue = 1'b1;
        end
      end

      STEP_TRUNCATE: begin
        if (stage1_ready) begin
          emit           = 1'b1;
          record.show    = !killed;
          record.ring    = 1'b1;
          record.member  = 1'b1;
          record.pdu_end = 1'b1;
          record.cut     = 1'b1;
          record.status  = truncate_status;
          first_pending_next = 1'b0;
          step_next      = STEP_RUN;
        end
      end

      STEP_RUN: begin
        if (beat_done) begin
          if (beat_last || severed || (source_valid && source.beat.first)) begin
            step_next = STEP_END;
          end else begin
            can_continue = 1'b1;
          end
        end else if (stepping && beat_resume && beat_lane == lo[4:0]) begin
          // Resume point at the current lane: back in step, no bytes this cycle
          out_of_step_next  = 1'b0;
          region_next       = HEAD;
          head_offset_next  = '0;
          length_known_next = 1'b0;
        end else if (!(!stepping && region == DATA && tag_pending && !tag_done && !tag_soon) && stage1_ready) begin
          emit        = 1'b1;
          record.show = 1'b1;
          record.lo   = lo;
          first_pending_next = 1'b0;
          if (stepping) begin
            cut = beat_resume && (6'(beat_lane) > lo) && (6'(beat_lane) < beat_count);
            finishing        = !cut;
            record.hi        = cut ? 6'(beat_lane) : beat_count;
            record.crc_count = cut ? 6'(beat_lane) - lo : available;
            available_next   = cut ? beat_count - 6'(beat_lane) : 6'd0;
            first_hi         = record.hi;
            record.ring      = 1'b1;
            record.cut       = 1'b1;
            if (cut) begin
              out_of_step_next  = 1'b0;
              region_next       = HEAD;
              head_offset_next  = '0;
              length_known_next = 1'b0;
            end
          end else begin
            // A header starting here takes its length from its first bytes. A header that
            // began in an earlier beat before its length byte first runs up to that byte.
            if (region == HEAD && head_offset == 8'd0) begin
              length_now = 20'(start_length);
            end else if (region == HEAD && !length_known && lo == 6'd0) begin
              length_now = {11'd0, continue_length - {1'b0, head_offset}};
            end else if (region == HEAD && !length_known) begin
              learning   = 1'b1;
              length_now = {12'd0, (iscsi ? 8'd5 : 8'd2) - head_offset};
            end
            region_done = (length_now[19:6] == 14'd0) && (length_now[5:0] <= available) && !learning;
            finishing   = (length_now[19:6] != 14'd0) || (length_now[5:0] >= available);

            joining = join_candidate;
            first_hi         = finishing ? beat_count : lo + length_now[5:0];
            record.hi        = (finishing || joining) ? beat_count : first_hi;
            record.two       = joining;
            record.split     = first_hi;
            record.crc_count = finishing ? available : length_now[5:0];
            available_next   = (finishing || joining) ? 6'd0 : available - length_now[5:0];
            record.ring         = !(region == DATA && (body_next.direct || (tag_pending && !tag_done)));
            record.guessed      = (region == DATA) && tag_pending && !tag_done;
            record.member       = 1'b1;
            record.pdu_start    = (region == HEAD) && (head_offset == 8'd0);
            record.data_check   = region_done && ((region == DDIG) || (region == DATA && body.whole && body.data_digest));
            record.pdu_end      = region_done && (region != HEAD) && (following == DONE);
            record.crc_active   = (region != PAD);
            record.crc_init     = ((region == HEAD) && (head_offset == 8'd0))
                                  || ((region == DATA) && (remaining == body.data));
            record.tag          = body.tag;
            record.base         = body_next.base;
            record.placed       = body.data - remaining;
            if (tag_bits_kept) begin
              record.status[STATUS_DIRECT]         = body_next.direct;
              record.status[STATUS_TAG_INVALID]    = body_next.invalid;
              record.status[STATUS_BUFFER_OVERRUN] = body_next.overrun;
            end
            if (region == HEAD) begin
              if (!region_done) begin
                // Bytes left from the captured fields, once they give the length
                head_offset_next  = head_offset + 8'(record.crc_count);
                length_known_next = (head_offset_next >= (iscsi ? 8'd5 : 8'd2));
                remaining_next    = {11'd0, (length_known_next ? header_length : (iscsi ? 9'd48 : 9'd24))
                                                - {1'b0, head_offset_next}};
              end else begin
                // Header complete: its lengths now, its checks in the next cycle
                decode_fire           = 1'b1;
                record.undecided      = 1'b1;
                record.header_check   = decode_header_digest;
                record.pdu_end        = decode_ends;
                body_next.pad         = decode_pad;
                body_next.data        = decode_data;
                body_next.tail        = decode_tail_pad;
                body_next.data_digest = decode_data_digest;
                body_next.whole       = 1'b0;
                // Data that never goes direct runs with its padding and digest as one region
                if (!decode_lookup && !decode_invalid && decode_pad == 8'd0 && decode_data != 20'd0) begin
                  body_next.data  = decode_data + 20'(decode_tail_pad) + (decode_data_digest ? 20'd4 : 20'd0);
                  body_next.tail  = 2'd0;
                  body_next.whole = 1'b1;
                end
                body_next.direct      = 1'b0;
                body_next.overrun     = 1'b0;
                body_next.invalid     = decode_invalid;
                body_next.tag         = decode_tag;
                tag_pending_next      = decode_lookup;
                if (decode_pad != 8'd0) begin
                  first_region = PAD;
                end else if (decode_data != 20'd0) begin
                  first_region = DATA;
                end else if (decode_tail_pad != 2'd0) begin
                  first_region = TAIL;
                end else if (decode_data_digest) begin
                  first_region = DDIG;
                end else begin
                  first_region = DONE;
                end
                head_offset_next  = '0;
                length_known_next = 1'b0;
                if (first_region == DONE) begin
                  region_next = HEAD;
                end else begin
                  region_next    = first_region;
                  remaining_next = region_length(first_region, decode_pad, body_next.data, decode_tail_pad);
                end
              end
            end else if (!region_done) begin
              remaining_next = remaining - 20'(available);
            end else if (following == DONE) begin
              region_next       = HEAD;
              head_offset_next  = '0;
              length_known_next = 1'b0;
            end else begin
              region_next    = following;
              remaining_next = region_length(following, body.pad, body.data, body.tail);
            end
          end
          record.crc_start = lo;
          record.aligned   = aligned_to(beat_data, first_hi[4:0]);
          record.cut       = record.cut || finishing || joining || record.pdu_end || record.header_check || !record.ring;
          lo_next          = record.hi;
          if (finishing) begin
            if (!beat_last && !severed && !(source_valid && source.beat.first)) begin
              can_continue = 1'b1;
            end else if (source_valid && source.beat.first && source.beat.conn == conn && !hold_segments
                         && !severed && !tag_pending_next) begin
              // The next segment is of the same connection: it carries on from this state
              chain = 1'b1;
            end else if (writeback_ready && !tag_pending_next) begin
              // The segment ends with this run
              record.last     = 1'b1;
              writeback_valid = 1'b1;
              quick_end       = 1'b1;
              busy_next       = 1'b0;
              step_next       = STEP_IDLE;
              can_open        = 1'b1;
            end else begin
              step_next = STEP_END;
            end
          end else if (joining) begin
            can_continue = 1'b1;
          end
        end
      end

      STEP_END: begin
        if (stage1_ready && writeback_ready && (!tag_pending || tag_done)) begin
          emit            = 1'b1;
          record.last     = 1'b1;
          record.cut      = 1'b1;
          writeback_valid = 1'b1;
          busy_next       = 1'b0;
          step_next       = STEP_IDLE;
          can_open        = 1'b1;
        end
      end

      default: begin
        step_next = STEP_IDLE;
      end
    endcase

    if (field_kill) begin
      format_error = 1'b1;
    end

    // State that a segment ending with this cycle's run writes back
    retire_out_of_step = out_of_step_next;
    retire_region      = region_next;
    retire_remaining   = remaining_next;
    retire_offset      = head_offset_next;
    retire_known       = length_known_next;
    retire_body        = body_next;

    // A joined record leaves the next header open after its first bytes
    if (joining) begin
      restart           = 1'b1;
      region_next       = HEAD;
      head_offset_next  = {2'd0, restart_count};
      length_known_next = 1'b1;
      remaining_next    = {11'd0, restart_length - {3'd0, restart_count}};
    end

    // Next beat: a continuation of the open segment, or the first beat of the next one
    if (source_valid) begin
      if (source.beat.first) begin
        if (can_open && next_valid) begin
          take = 1'b1;
          open = 1'b1;
        end
      end else if (can_continue) begin
        take      = 1'b1;
        continued = 1'b1;
        beat_data_next   = source.beat.data;
        beat_count_next  = source.beat.count;
        beat_last_next   = source.beat.last;
        beat_resume_next = source.resume;
        beat_lane_next   = source.resume_lane;
        lo_next          = '0;
        available_next   = source.beat.count;
      end else if (step == STEP_IDLE) begin
        // A continuation with no open segment is left over from a reset
        take = 1'b1;
      end
    end

    if (chain) begin
      take               = 1'b1;
      chained            = 1'b1;
      beat_data_next     = source.beat.data;
      beat_count_next    = source.beat.count;
      beat_last_next     = source.beat.last;
      beat_resume_next   = source.resume;
      beat_lane_next     = source.resume_lane;
      lo_next            = '0;
      available_next     = source.beat.count;
      loss    = source.beat.gap || loss_pending[conn] || mark_taken;
      started = !out_of_step_next && !(region_next == HEAD && head_offset_next == 8'd0);
      truncate_status_next = '0;
      truncate_status_next[STATUS_TRUNCATED] = 1'b1;
      truncate_status_next[STATUS_ISCSI]     = iscsi;
      if (region_next == PAD || region_next == DATA || region_next == TAIL || region_next == DDIG) begin
        truncate_status_next[STATUS_DIRECT]         = body_next.direct;
        truncate_status_next[STATUS_TAG_INVALID]    = body_next.invalid;
        truncate_status_next[STATUS_BUFFER_OVERRUN] = body_next.overrun;
      end
      lost = loss && !out_of_step_next;
      want = (out_of_step_next || loss) && !source.resume;
      step_next = (loss && started) ? STEP_TRUNCATE : STEP_RUN;
      out_of_step_next = out_of_step_next || loss;
      if (out_of_step_next && source.resume && source.resume_lane == 5'd0) begin
        out_of_step_next  = 1'b0;
        region_next       = HEAD;
        head_offset_next  = '0;
        length_known_next = 1'b0;
      end
    end

    if (open) begin
      next_take          = 1'b1;
      busy_next          = 1'b1;
      conn_next          = source.beat.conn;
      beat_data_next     = source.beat.data;
      beat_count_next    = source.beat.count;
      beat_last_next     = source.beat.last;
      beat_resume_next   = source.resume;
      beat_lane_next     = source.resume_lane;
      lo_next            = '0;
      available_next     = source.beat.count;
      first_pending_next = 1'b1;
      image_next         = next_context;
      iscsi_next         = next_context[1];
      digest_header_next = next_context[2];
      digest_data_next   = next_context[3];
      tag_pending_next   = 1'b0;
      state_out          = next_context[161];
      state_region       = next_context[164:162];
      state_position     = next_context[184:165];
      fields_load        = 1'b1;
      body_next          = body_t'(loaded_detail[84:0]);
      region_next        = state_region;
      if (state_region == HEAD) begin
        head_offset_next  = state_position[7:0];
        remaining_next    = 20'(state_position[18:8]);
        length_known_next = state_position[19];
      end else begin
        head_offset_next  = '0;
        remaining_next    = state_position;
        length_known_next = 1'b0;
      end
      loss    = source.beat.gap || loss_pending[source.beat.conn] || mark_taken;
      started = !state_out && !(state_region == HEAD && state_position[7:0] == 8'd0);
      truncate_status_next = '0;
      truncate_status_next[STATUS_TRUNCATED] = 1'b1;
      truncate_status_next[STATUS_ISCSI]     = next_context[1];
      if (state_region == PAD || state_region == DATA || state_region == TAIL || state_region == DDIG) begin
        truncate_status_next[STATUS_DIRECT]         = body_next.direct;
        truncate_status_next[STATUS_TAG_INVALID]    = body_next.invalid;
        truncate_status_next[STATUS_BUFFER_OVERRUN] = body_next.overrun;
      end
      out_of_step_next = state_out || loss;
      if (!next_context[0]) begin
        disabled  = 1'b1;
        step_next = STEP_DROP;
      end else begin
        lost = loss && !state_out && !opened_killed;
        want = out_of_step_next && !source.resume;
        step_next = (loss && started) ? STEP_TRUNCATE : STEP_RUN;
        if (out_of_step_next && source.resume && source.resume_lane == 5'd0) begin
          out_of_step_next  = 1'b0;
          region_next       = HEAD;
          head_offset_next  = '0;
          length_known_next = 1'b0;
        end
      end
    end
  end

  assign restart_lo    = lo[4:0] + join_length[4:0];
  assign restart_count = available - join_length;

  assign fields_loaded     = loaded_detail;
  assign writeback_conn    = conn;
  assign writeback_context = quick_end ? pack(image, retire_out_of_step, retire_region,
                                              (retire_region == HEAD) ? {retire_known, retire_remaining[10:0], retire_offset}
                                                                      : retire_remaining,
                                              (retire_region == HEAD) ? fields_now : {14'd0, retire_body})
                                        : pack(image, out_of_step || killed, region,
                                              (region == HEAD) ? {length_known, remaining[10:0], head_offset}
                                                               : remaining,
                                              (region == HEAD) ? fields : {14'd0, body_looked});

  // A FIFO reset cuts the segment that holds the last beat kept, after that beat
  always_ff @(posedge clock) begin
    if (reset) begin
      step        <= STEP_IDLE;
      busy        <= 1'b0;
      tag_pending <= 1'b0;
      severed     <= 1'b0;
      mark_taken  <= 1'b0;
    end else begin
      step        <= step_next;
      busy        <= busy_next;
      tag_pending <= tag_pending_next;
      severed     <= busy_next && (take ? source.beat.flush_mark : (severed || flush_now));
      mark_taken  <= take && source.beat.flush_mark;
    end
  end

  always_ff @(posedge clock) begin
    lo              <= lo_next;
    available       <= available_next;
    first_pending   <= first_pending_next;
    out_of_step     <= out_of_step_next;
    region          <= region_next;
    remaining       <= remaining_next;
    head_offset     <= head_offset_next;
    length_known    <= length_known_next;
    body            <= body_next;
  end

  // Context, beat and segment entry banks
  logic context_clock;
  logic beat_select;
  logic beat_clock;
  logic entry_select;
  logic entry_clock;

  assign beat_select  = open || chained || continued;
  assign entry_select = open || chained;

  pfe_clock_gate u_context_clock_gate (
    .clock       (clock),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clock (context_clock)
  );

  pfe_clock_gate u_beat_clock_gate (
    .clock       (clock),
    .enable      (beat_select),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  pfe_clock_gate u_entry_clock_gate (
    .clock       (clock),
    .enable      (entry_select),
    .test_enable (scan_en),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge context_clock) begin
    conn          <= conn_next;
    iscsi         <= iscsi_next;
    digest_header <= digest_header_next;
    digest_data   <= digest_data_next;
    image         <= image_next;
  end

  always_ff @(posedge beat_clock) begin
    beat_data   <= beat_data_next;
    beat_count  <= beat_count_next;
    beat_last   <= beat_last_next;
    beat_resume <= beat_resume_next;
    beat_lane   <= beat_lane_next;
  end

  always_ff @(posedge entry_clock) begin
    truncate_status <= truncate_status_next;
  end

  // Loss pending, one bit a connection. A core reset marks every connection. A FIFO reset
  // marks them in the cycle after the last beat kept is taken, so that the take stays off
  // these flops, and a segment that opens in that cycle takes the loss from mark_taken.
  always_ff @(posedge clock) begin
    if (reset || flush_now) begin
      loss_pending <= '1;
    end else begin
      if (mark_taken) begin
        loss_pending <= '1;
      end
      if (open || chained) begin
        loss_pending[source.beat.conn] <= 1'b0;
      end
      if (setup_valid) begin
        loss_pending[setup_conn] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run pipeline: preparation, ring placement, end status
  // --------------------------------------------------------------------------

  logic     stage1_valid;
  record_t  stage1;
  logic     stage2_valid;
  placing_t stage2;
  logic     stage3_valid;
  ending_t  stage3;
  logic     out_advance;
  logic     stage3_ready;
  logic     stage2_fire;
  logic     stage2_leave;
  logic     stage2_ready;
  logic     last_piece;
  logic     roomy;
  logic     split_wait;
  logic     split_now;

  assign out_advance  = !out_valid || out_ready;
  assign stage3_ready = !stage3_valid || out_advance;
  assign stage2_fire  = stage2_valid && stage3_ready;
  assign stage2_leave = stage2_fire && last_piece;
  assign stage2_ready = !stage2_valid || stage2_leave;
  assign stage1_ready = !stage1_valid || (stage2_ready && !split_wait);

  // A header's checks arrive the cycle after its last record; a failed one leaves its bytes
  // in the ring with no end, and the connection out of step. Data taken as direct before
  // its tag word arrived is settled here as the word arrives.
  logic    deciding;
  logic    field_kill;
  logic    digest_kill;
  record_t settled;
  record_t incoming;

  function automatic record_t out_of_step_bytes(input record_t value);
    record_t result;
    result              = value;
    result.ring         = 1'b1;
    result.member       = 1'b0;
    result.pdu_end      = 1'b0;
    result.header_check = 1'b0;
    result.data_check   = 1'b0;
    result.crc_active   = 1'b0;
    result.undecided    = 1'b0;
    result.two          = 1'b0;
    result.failed       = 1'b1;
    result.cut          = 1'b1;
    result.status       = '0;
    result.tag          = '0;
    return result;
  endfunction

  assign deciding    = stage1_valid && stage1.undecided;
  assign field_kill  = deciding && !checked_pass;
  assign digest_kill = header_result && header_failed;

  always_comb begin
    settled = stage1;
    if (deciding) begin
      settled.undecided = 1'b0;
      if (!checked_pass) begin
        settled.pdu_end      = 1'b0;
        settled.header_check = 1'b0;
        settled.failed       = 1'b1;
      end
    end
    if (stage1.guessed && tag_done) begin
      settled.guessed = 1'b0;
      settled.ring    = !tag_direct;
      settled.base    = tag_base;
      settled.status[STATUS_DIRECT]         = tag_direct;
      settled.status[STATUS_TAG_INVALID]    = tag_invalid;
      settled.status[STATUS_BUFFER_OVERRUN] = tag_overrun;
    end
    if (settled.failed || (digest_kill && stage1.conn == stage3.conn)) begin
      settled = out_of_step_bytes(settled);
    end
    incoming = record;
  end

  // Records of one run come from region boundaries and merge here
  logic    merge;
  record_t merged;

  assign merge = emit && stage1_valid && !settled.cut && incoming.show && incoming.ring && !incoming.two
                 && !incoming.pdu_start && !incoming.failed && settled.ring && (incoming.lo == settled.hi);
  assign stage1_leave = stage1_valid && stage2_ready && !split_wait && ((emit && !merge) || (!emit && settled.cut));

  always_comb begin
    merged              = settled;
    merged.hi           = incoming.hi;
    merged.last         = incoming.last;
    merged.aligned      = incoming.aligned;
    merged.member       = settled.member || incoming.member;
    merged.pdu_end      = incoming.pdu_end;
    merged.cut          = incoming.cut;
    merged.undecided    = incoming.undecided;
    merged.header_check = incoming.header_check;
    merged.data_check   = incoming.data_check;
    merged.status       = incoming.status;
    if (incoming.crc_active && (incoming.crc_init || !settled.crc_active)) begin
      merged.crc_active = 1'b1;
      merged.crc_start  = incoming.lo;
      merged.crc_count  = incoming.crc_count;
      merged.crc_init   = incoming.crc_init;
    end else if (incoming.crc_active) begin
      merged.crc_count  = settled.crc_count + incoming.crc_count;
    end else begin
      merged.crc_active = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (emit) begin
      stage1_valid <= 1'b1;
    end else if (stage1_leave) begin
      stage1_valid <= 1'b0;
    end
  end

  // Second run of a split record: the next header's first bytes, in place up to lane 31
  record_t second;

  always_comb begin
    second              = settled;
    second.lo           = settled.split;
    second.two          = 1'b0;
    second.first        = 1'b0;
    second.pdu_start    = !settled.failed;
    second.pdu_end      = 1'b0;
    second.header_check = 1'b0;
    second.data_check   = 1'b0;
    second.crc_active   = 1'b1;
    second.crc_init     = 1'b1;
    second.crc_start    = settled.split;
    second.crc_count    = settled.hi - settled.split;
    second.aligned      = settled.data;
    second.status       = '0;
    second.status[STATUS_ISCSI] = settled.status[STATUS_ISCSI];
  end

  // Stage 1 bank. Besides a new record, a held record changes as its header
  // checks or tag word arrive, when it is failed, or when a header digest
  // fails. An empty stage keeps its stale record, which no one reads and the
  // next emit replaces whole.
  logic stage1_settle;
  logic stage1_select;
  logic stage1_clock;

  assign stage1_settle = stage1.undecided || (stage1.guessed && tag_done) || stage1.failed
                         || (digest_kill && stage1.conn == stage3.conn);
  assign stage1_select = emit || split_now || (stage1_valid && stage1_settle);

  pfe_clock_gate u_stage1_clock_gate (
    .clock       (clock),
    .enable      (stage1_select),
    .test_enable (scan_en),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    if (emit) begin
      stage1 <= merge ? merged : incoming;
    end else if (split_now) begin
      stage1 <= second;
    end else begin
      stage1 <= settled;
    end
  end

  // Preparation
  placing_t prepared;

  always_comb begin
    prepared.show         = settled.show;
    prepared.last         = settled.last;
    prepared.conn         = settled.conn;
    prepared.data         = settled.data;
    prepared.lo           = settled.lo;
    prepared.hi           = settled.hi;
    prepared.ring         = settled.ring;
    prepared.member       = settled.member;
    prepared.pdu_start    = settled.pdu_start;
    prepared.pdu_end      = settled.pdu_end;
    prepared.end_hi       = settled.two ? settled.split : settled.hi;
    prepared.two          = settled.two && !split_wait;
    prepared.header_check = settled.header_check;
    prepared.data_check   = settled.data_check;
    prepared.failed       = settled.failed;
    prepared.status       = settled.status;
    prepared.tag          = settled.tag;
    prepared.address      = settled.base + 40'(settled.placed);
    if (split_wait) begin
      prepared.hi = settled.split;
    end
  end

  assign prep_load      = stage1_leave || split_now;
  assign prep_aligned   = settled.aligned;
  assign prep_count     = settled.crc_count;
  assign prep_active    = settled.crc_active && settled.member;
  assign prep_init      = settled.crc_init;
  assign prep_first     = settled.first;
  assign prep_remainder = settled.side.remainder;
  assign prep_two       = settled.two && !split_wait;
  assign prep_split     = settled.split[4:0];
  assign prep_data      = settled.data;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else if (stage1_leave || split_now) begin
      stage2_valid <= 1'b1;
    end else if (stage2_leave) begin
      stage2_valid <= 1'b0;
    end
  end

  // Stage 2 bank
  logic stage2_select;
  logic stage2_clock;

  assign stage2_select = stage1_leave || split_now;

  pfe_clock_gate u_stage2_clock_gate (
    .clock       (clock),
    .enable      (stage2_select),
    .test_enable (scan_en),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2 <= prepared;
  end

  // A header digest that fails while a record waits in stage 2 converts that record for
  // as long as it stays, so that the pieces of a run that wraps at the ring's end leave
  // alike
  logic stage2_kill;
  logic stage2_killed;

  assign stage2_kill = digest_kill && (stage2.conn == stage3.conn);

  always_ff @(posedge clock) begin
    if (reset || stage1_leave || split_now) begin
      stage2_killed <= 1'b0;
    end else if (stage2_kill) begin
      stage2_killed <= 1'b1;
    end
  end

  // Ring placement; a run that crosses the ring's end leaves in pieces
  logic        splitting;
  logic [5:0]  split_lo;
  logic [5:0]  left;
  logic [23:0] producer;
  logic [24:0] room;
  logic [24:0] free;
  logic [24:0] size;
  logic [23:0] mask;
  logic [27:0] ring_base;
  logic        dropped;
  logic [23:0] producer_next;
  logic [24:0] room_next;
  logic [24:0] free_next;
  logic        dropped_next;
  logic        drop;
  logic        piece_kept;
  ending_t     ending;

  // A record that carries the next PDU's first header bytes moves on whole only when the
  // ring has room for it without a wrap, judged with margin for the record ahead of it.
  // Otherwise it leaves as two runs, so that each fits or is dropped on its own.
  assign roomy      = (free[24:7] != '0) && (room[24:7] != '0);
  assign split_wait = stage1_valid && stage1.two && !roomy;
  assign split_now  = split_wait && stage2_ready;

  always_comb begin
    logic [23:0] producer_now;
    logic [24:0] room_now;
    logic [24:0] free_now;
    logic [24:0] size_now;
    logic [23:0] mask_now;
    logic [27:0] base_now;
    logic        dropped_now;
    logic [5:0]  start;
    logic        wrap;
    logic        fit;
    placing_t    stage2_now;

    // Bytes behind a header whose digest failed go to the ring out of step
    stage2_now = stage2;
    if (stage2_kill || stage2_killed) begin
      stage2_now.ring         = 1'b1;
      stage2_now.member       = 1'b0;
      stage2_now.pdu_end      = 1'b0;
      stage2_now.header_check = 1'b0;
      stage2_now.data_check   = 1'b0;
      stage2_now.failed       = 1'b1;
      stage2_now.pdu_start    = 1'b0;
      stage2_now.two          = 1'b0;
      stage2_now.status       = '0;
    end

    producer_now = producer;
    room_now     = room;
    free_now     = free;
    size_now     = size;
    mask_now     = mask;
    base_now     = ring_base;
    dropped_now  = dropped;
    if (stage2_now.pdu_start && !splitting) begin
      dropped_now = 1'b0;
    end

    // The piece is the whole rest of the run, or the bytes up to the ring's end
    start = splitting ? split_lo : stage2.lo;
    wrap  = (room_now <= 25'(left));
    fit   = wrap ? (room_now <= free_now) : (25'(left) <= free_now);

    producer_next = producer_now;
    room_next     = room_now;
    free_next     = free_now;
    dropped_next  = dropped_now;
    drop          = 1'b0;
    piece_kept    = 1'b0;
    last_piece    = 1'b1;

    ending.show         = stage2_now.show;
    ending.kept         = 1'b1;
    ending.last         = stage2_now.last;
    ending.conn         = stage2_now.conn;
    ending.data         = stage2_now.data;
    ending.lo           = stage2_now.lo;
    ending.hi           = stage2_now.hi;
    ending.ring         = stage2_now.ring;
    ending.tag          = stage2_now.ring ? 10'd0 : stage2_now.tag;
    ending.address      = stage2_now.address;
    ending.pdu_end      = stage2_now.pdu_end;
    ending.end_hi       = stage2_now.end_hi;
    ending.header_check = stage2_now.header_check;
    ending.data_check   = stage2_now.data_check;
    ending.status       = stage2_now.status;

    if (stage2_now.show && stage2_now.ring) begin
      last_piece     = !wrap || (room_now == 25'(left));
      ending.lo      = start;
      ending.hi      = wrap ? start + room_now[5:0] : stage2_now.hi;
      ending.end_hi  = stage2_now.two ? stage2_now.end_hi : ending.hi;
      ending.address = {base_now, 12'd0} + 40'(producer_now & mask_now);
      ending.kept    = fit;
      if (fit) begin
        piece_kept    = 1'b1;
        producer_next = wrap ? producer_now + room_now[23:0] : producer_now + 24'(left);
        free_next     = wrap ? free_now - room_now : free_now - 25'(left);
        room_next     = wrap ? size_now : room_now - 25'(left);
      end else begin
        drop = 1'b1;
        if (stage2_now.member) begin
          dropped_next = 1'b1;
        end
      end
      if (!last_piece) begin
        ending.last         = 1'b0;
        ending.pdu_end      = 1'b0;
        ending.header_check = 1'b0;
        ending.data_check   = 1'b0;
      end
    end
    ending.status[STATUS_RING_DROPPED] = dropped_next;
    if (stage2_now.two) begin
      dropped_next = 1'b0;
    end
    ending.failed   = stage2_now.failed;
    ending.producer = producer_next;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      splitting <= 1'b0;
    end else if (stage2_fire) begin
      splitting <= !last_piece;
    end
  end

  // A segment's ring state is loaded as its first record enters
  logic ring_select;
  logic ring_clock;
  logic room_select;
  logic room_clock;

  assign ring_select = stage1_leave && stage1.first;
  assign room_select = ring_select || (stage2_fire && piece_kept);

  pfe_clock_gate u_ring_clock_gate (
    .clock       (clock),
    .enable      (ring_select),
    .test_enable (scan_en),
    .gated_clock (ring_clock)
  );

  pfe_clock_gate u_room_clock_gate (
    .clock       (clock),
    .enable      (room_select),
    .test_enable (scan_en),
    .gated_clock (room_clock)
  );

  always_ff @(posedge clock) begin
    if (stage1_leave || split_now) begin
      left <= prepared.hi - settled.lo;
    end else if (stage2_fire) begin
      split_lo <= ending.hi;
      left     <= left - room[5:0];
    end
    if (ring_select) begin
      dropped <= stage1.side.dropped;
    end else if (stage2_fire) begin
      dropped <= dropped_next;
    end
  end

  always_ff @(posedge ring_clock) begin
    size      <= stage1.side.size;
    mask      <= stage1.side.mask;
    ring_base <= stage1.side.ring_base;
  end

  // A ring of 2^24 bytes keeps one byte free, since its 24-bit offsets are equal both
  // when it is empty and when it holds 2^24 bytes
  always_ff @(posedge room_clock) begin
    if (ring_select) begin
      producer <= stage1.side.producer;
      room     <= stage1.side.size - 25'(stage1.side.producer & stage1.side.mask);
      free     <= (25'(stage1.side.used) > stage1.side.size) ? 25'd0
                                                              : stage1.side.size - 25'(stage1.side.used)
                                                                - {24'd0, stage1.side.size[24]};
    end else begin
      producer <= producer_next;
      room     <= room_next;
      free     <= free_next;
    end
  end

  assign loop_fire = stage2_leave;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else if (stage2_fire) begin
      stage3_valid <= 1'b1;
    end else if (out_advance) begin
      stage3_valid <= 1'b0;
    end
  end

  // Stage 3 bank
  logic stage3_clock;

  pfe_clock_gate u_stage3_clock_gate (
    .clock       (clock),
    .enable      (stage2_fire),
    .test_enable (scan_en),
    .gated_clock (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3 <= ending;
  end

  // End status; the digest remainder now includes this run
  logic  header_error;
  logic  data_error;
  logic  end_valid;
  logic  shown;
  run_t  run;

  assign header_error = stage3.header_check && !residue_match;
  assign data_error   = stage3.data_check && !residue_match;
  assign end_valid    = stage3.pdu_end || header_error;
  assign shown        = stage3_valid && stage3.show && (stage3.kept || end_valid);

  always_comb begin
    run.data       = stage3.data;
    run.lo         = stage3.kept ? stage3.lo[4:0] : 5'd0;
    run.hi         = stage3.kept ? stage3.hi : 6'd0;
    run.ring       = stage3.ring;
    run.conn       = stage3.conn;
    run.tag        = stage3.tag;
    run.addr       = stage3.address;
    run.end_valid  = end_valid;
    run.end_hi     = stage3.kept ? stage3.end_hi : 6'd0;
    run.end_status = '0;
    if (end_valid) begin
      run.end_status = stage3.status;
      run.end_status[STATUS_HEADER_ERROR] = header_error;
      run.end_status[STATUS_DATA_ERROR]   = data_error;
    end
  end

  assign header_result = stage3_valid && stage3.header_check && out_advance;
  assign header_failed = header_error;

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_advance) begin
      out_valid <= shown;
    end
  end

  always_ff @(posedge clock) begin
    if (out_advance) begin
      out_run <= run;
    end
  end

  assign complete_valid     = stage3_valid && stage3.last && out_advance;
  assign complete_producer  = stage3.producer;
  assign complete_remainder = remainder;
  assign complete_dropped   = stage3.status[STATUS_RING_DROPPED];
  assign complete_out_of_step = stage3.failed || header_error;

  // --------------------------------------------------------------------------
  // Events and scanner requests
  // --------------------------------------------------------------------------

  // Connections put out of step this cycle: two headers judged bad in
  // stages 1 and 3, and a segment opened or chained after a loss, each on
  // its own connection. Two headers of one connection count once, since the
  // later one lies in the bytes that the earlier one left out of step.
  logic [1:0] lost_count;

  assign lost_count = 2'(field_kill || digest_kill) + 2'(field_kill && digest_kill && stage1.conn != stage3.conn)
                      + 2'(lost);

  always_ff @(posedge clock) begin
    if (reset) begin
      event_segment       <= 1'b0;
      event_ring_drop     <= 1'b0;
      event_lost_step     <= 2'd0;
      event_format_error  <= 1'b0;
      event_disabled_drop <= 1'b0;
      want_valid          <= 1'b0;
    end else begin
      event_segment       <= open || chained;
      event_ring_drop     <= stage2_fire && drop;
      event_lost_step     <= lost_count;
      event_format_error  <= format_error;
      event_disabled_drop <= disabled;
      want_valid          <= want;
    end
  end

  always_ff @(posedge entry_clock) begin
    if (open) begin
      want_conn          <= source.beat.conn;
      want_iscsi         <= next_context[1];
      want_header_digest <= next_context[2];
      want_data_digest   <= next_context[3];
    end else begin
      want_conn          <= conn;
      want_iscsi         <= iscsi;
      want_header_digest <= digest_header;
      want_data_digest   <= digest_data;
    end
  end

endmodule
