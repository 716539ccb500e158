// ============================================================================
// pfe_header.sv : header field capture, checks and tag lookup
// ============================================================================

module pfe_header (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  // Connection at the aligner stage
  input  logic         iscsi,
  input  logic         header_digest,
  input  logic         data_digest,

  // Header bytes of the run issued this cycle
  input  logic         capture,
  input  logic [255:0] data,
  input  logic [5:0]   lo,
  input  logic [5:0]   count,
  input  logic [7:0]   offset,

  // Header that starts after a PDU end in the same run
  input  logic         restart,
  input  logic [4:0]   restart_lo,
  input  logic [5:0]   restart_count,
  output logic [8:0]   restart_length,

  // Saved fields of a header split across segments
  input  logic         load,
  input  logic [98:0]  load_fields,
  output logic [98:0]  fields,
  output logic [98:0]  fields_now,

  // Header length as far as the captured bytes give it
  output logic [8:0]   header_length,

  // Decode of the header completed this cycle
  output logic         decode_ends,
  output logic         decode_header_digest,
  output logic [7:0]   decode_pad,
  output logic [19:0]  decode_data,
  output logic [1:0]   decode_tail_pad,
  output logic         decode_data_digest,
  output logic [9:0]   decode_tag,
  output logic         decode_lookup,
  output logic         decode_invalid,
  input  logic         decode_fire,

  // Field checks of that header, the cycle after
  output logic         checked_pass,

  // Tag lookup
  output logic         lookup_valid,
  output logic [9:0]   lookup_tag,
  input  logic [63:0]  lookup_data,

  output logic         tag_soon,
  output logic         tag_done,
  output logic         tag_direct,
  output logic         tag_invalid,
  output logic         tag_overrun,
  output logic [39:0]  tag_base
);

  // Captured fields; NVMe/TCP and iSCSI share the slots
  typedef struct packed {
    logic [7:0]  opcode;       // byte 0
    logic [2:0]  flags;        // NVMe: {other bits, DDGSTF, HDGSTF}
    logic [1:0]  hlen;         // NVMe: {HLEN is 128, HLEN is 24}
    logic [7:0]  pdo;          // NVMe PDO, iSCSI TotalAHSLength
    logic [20:0] plen;         // NVMe PLEN
    logic [9:0]  tag;          // CCCID or ITT
    logic [22:0] offset;       // DATAO or Buffer Offset
    logic [19:0] length;       // DATAL or DataSegmentLength
    logic [3:0]  excess;       // {length, offset, tag, plen} have bits above the kept ones
  } fields_t;

  fields_t held;
  fields_t captured;

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  function automatic logic [7:0] header_byte(input logic [255:0] vector, input int position);
    return vector[8*(position % 32) +: 8];
  endfunction

  // Header bytes first to stop-1 of a vector rotated so that header byte k
  // sits at lane k mod 32, written over the fields held so far
  function automatic fields_t capture_fields(input fields_t base, input logic [255:0] rotated,
                                             input logic enable, input logic [7:0] first,
                                             input logic [8:0] stop, input logic is_iscsi);
    fields_t     result;
    logic [7:0]  value;
    logic [43:0] has;
    for (int position = 0; position < 44; position++) begin
      has[position] = enable && (8'(position) >= first) && (9'(position) < stop);
    end
    result = base;
    if (has[0]) begin
      result.excess = '0;
      result.flags  = '0;
      result.hlen   = '0;
      result.plen   = '0;
      result.opcode = header_byte(rotated, 0);
    end
    if (!is_iscsi) begin
      value = header_byte(rotated, 1);
      if (has[1]) result.flags = {|value[7:2], value[1], value[0]};
      value = header_byte(rotated, 2);
      if (has[2]) result.hlen = {value == 8'd128, value == 8'd24};
      if (has[3]) result.pdo = header_byte(rotated, 3);
      if (has[4]) result.plen[7:0]  = header_byte(rotated, 4);
      if (has[5]) result.plen[15:8] = header_byte(rotated, 5);
      value = header_byte(rotated, 6);
      if (has[6]) begin
        result.plen[20:16] = value[4:0];
        result.excess[0]   = result.excess[0] | (|value[7:5]);
      end
      value = header_byte(rotated, 7);
      if (has[7]) result.excess[0] = result.excess[0] | (|value);
      if (has[8]) result.tag[7:0] = header_byte(rotated, 8);
      value = header_byte(rotated, 9);
      if (has[9]) begin
        result.tag[9:8]  = value[1:0];
        result.excess[1] = result.excess[1] | (|value[7:2]);
      end
      if (has[12]) result.offset[7:0]  = header_byte(rotated, 12);
      if (has[13]) result.offset[15:8] = header_byte(rotated, 13);
      value = header_byte(rotated, 14);
      if (has[14]) begin
        result.offset[22:16] = value[6:0];
        result.excess[2]     = result.excess[2] | value[7];
      end
      value = header_byte(rotated, 15);
      if (has[15]) result.excess[2] = result.excess[2] | (|value);
      if (has[16]) result.length[7:0]  = header_byte(rotated, 16);
      if (has[17]) result.length[15:8] = header_byte(rotated, 17);
      value = header_byte(rotated, 18);
      if (has[18]) begin
        result.length[19:16] = value[3:0];
        result.excess[3]     = result.excess[3] | (|value[7:4]);
      end
      value = header_byte(rotated, 19);
      if (has[19]) result.excess[3] = result.excess[3] | (|value);
    end else begin
      if (has[4]) result.pdo = header_byte(rotated, 4);
      value = header_byte(rotated, 5);
      if (has[5]) begin
        result.length[19:16] = value[3:0];
        result.excess[3]     = result.excess[3] | (|value[7:4]);
      end
      if (has[6]) result.length[15:8] = header_byte(rotated, 6);
      if (has[7]) result.length[7:0]  = header_byte(rotated, 7);
      value = header_byte(rotated, 16);
      if (has[16]) result.excess[1] = result.excess[1] | (|value);
      value = header_byte(rotated, 17);
      if (has[17]) result.excess[1] = result.excess[1] | (|value);
      value = header_byte(rotated, 18);
      if (has[18]) begin
        result.tag[9:8]  = value[1:0];
        result.excess[1] = result.excess[1] | (|value[7:2]);
      end
      if (has[19]) result.tag[7:0] = header_byte(rotated, 19);
      value = header_byte(rotated, 40);
      if (has[40]) result.excess[2] = result.excess[2] | (|value);
      value = header_byte(rotated, 41);
      if (has[41]) begin
        result.offset[22:16] = value[6:0];
        result.excess[2]     = result.excess[2] | value[7];
      end
      if (has[42]) result.offset[15:8] = header_byte(rotated, 42);
      if (has[43]) result.offset[7:0]  = header_byte(rotated, 43);
    end
    return result;
  endfunction

  // Bytes of the run issued this cycle
  logic [255:0] rotated;
  logic [4:0]   rotation;
  logic [8:0]   stop;

  assign rotation = 5'(lo) - offset[4:0];
  assign stop     = 9'(offset) + 9'(count - lo);

  always_comb begin
    logic [511:0] doubled;
    doubled = {data, data};
    rotated = doubled[8*rotation +: 256];
  end

  assign captured = capture_fields(held, rotated, capture, offset, stop, iscsi);

  // First bytes of a header that starts at lane restart_lo and runs to the
  // end of the beat, in the cycle that completes the PDU before it
  logic [255:0] restart_rotated;
  fields_t      restarted;

  always_comb begin
    logic [511:0] doubled;
    doubled         = {data, data};
    restart_rotated = doubled[8*restart_lo +: 256];
  end

  assign restarted = capture_fields(held, restart_rotated, 1'b1, 8'd0, {3'd0, restart_count}, iscsi);

  logic held_clock;

  pfe_clock_gate u_held_clock_gate (
    .clock       (clock),
    .enable      (load || restart || capture),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (load) begin
      held <= fields_t'(load_fields);
    end else if (restart) begin
      held <= restarted;
    end else if (capture) begin
      held <= captured;
    end
  end

  assign fields     = held;
  assign fields_now = captured;

  // --------------------------------------------------------------------------
  // Field checks and region lengths
  // --------------------------------------------------------------------------

  logic        nvme_pass;
  logic        nvme_header_digest;
  logic [7:0]  nvme_pad;
  logic [19:0] nvme_data;
  logic        nvme_data_digest;
  logic        nvme_data_pdu;
  logic        iscsi_pass;
  logic        iscsi_data_pdu;

  always_comb begin
    logic [7:0]  header_end;
    logic [20:0] expected;
    logic        flags_clear;
    logic        flags_setup;
    logic        plen_limit;
    header_end  = captured.flags[0] ? 8'd28 : 8'd24;
    expected    = 21'(captured.pdo) + 21'(captured.length) + (captured.flags[1] ? 21'd4 : 21'd0);
    flags_clear = (captured.flags == 3'b000);
    flags_setup = (captured.flags[0] == header_digest);
    plen_limit  = !captured.excess[0] && (captured.plen <= 21'h10_0000);

    nvme_pass          = 1'b0;
    nvme_header_digest = 1'b0;
    nvme_pad           = 8'd0;
    nvme_data          = 20'd0;
    nvme_data_digest   = 1'b0;
    nvme_data_pdu      = 1'b0;
    case (captured.opcode)
      8'h01: begin
        nvme_pass = flags_clear && captured.hlen[1] && (captured.pdo == 8'd0) && !captured.excess[0]
                    && (captured.plen == 21'd128);
      end
      8'h03: begin
        nvme_pass = flags_clear && captured.hlen[0] && (captured.pdo == 8'd0) && !captured.excess[0]
                    && (captured.plen >= 21'd24) && (captured.plen <= 21'd152);
        nvme_data = 20'(captured.plen - 21'd24);
      end
      8'h05, 8'h09: begin
        nvme_pass = flags_setup && !captured.flags[1] && captured.hlen[0] && (captured.pdo == 8'd0)
                    && !captured.excess[0] && (captured.plen == 21'(header_end));
        nvme_header_digest = captured.flags[0];
      end
      8'h07: begin
        nvme_pass = flags_setup && (captured.flags[1] == data_digest) && captured.hlen[0]
                    && (captured.pdo >= header_end) && plen_limit && !captured.excess[3]
                    && (captured.length != 20'd0) && (captured.plen == expected);
        nvme_header_digest = captured.flags[0];
        nvme_pad           = captured.pdo - header_end;
        nvme_data          = captured.length;
        nvme_data_digest   = captured.flags[1];
        nvme_data_pdu      = 1'b1;
      end
      default: ;
    endcase
  end

  always_comb begin
    logic opcode_known;
    case (captured.opcode)
      8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h31, 8'h32, 8'h3F: opcode_known = 1'b1;
      default: opcode_known = 1'b0;
    endcase
    iscsi_pass     = opcode_known && (captured.pdo <= 8'd32) && !captured.excess[3];
    iscsi_data_pdu = (captured.opcode == 8'h25);
  end

  logic decode_pass;

  always_comb begin
    logic data_pdu;
    if (iscsi) begin
      decode_pass          = iscsi_pass;
      decode_header_digest = header_digest;
      decode_pad           = 8'd0;
      decode_data          = captured.length;
      decode_tail_pad      = 2'(3'd4 - 3'(captured.length[1:0]));
      decode_data_digest   = data_digest && (captured.length != 20'd0);
      data_pdu             = iscsi_data_pdu;
    end else begin
      decode_pass          = nvme_pass;
      decode_header_digest = nvme_header_digest;
      decode_pad           = nvme_pad;
      decode_data          = nvme_data;
      decode_tail_pad      = 2'd0;
      decode_data_digest   = nvme_data_digest;
      data_pdu             = nvme_data_pdu;
    end
    decode_ends    = (decode_pad == 8'd0) && (decode_data == 20'd0) && (decode_tail_pad == 2'd0)
                     && !decode_data_digest;
    decode_tag     = captured.tag;
    decode_lookup  = data_pdu && (decode_data != 20'd0) && !captured.excess[1];
    decode_invalid = data_pdu && (decode_data != 20'd0) && captured.excess[1];
  end

  // Header, AHS or ICResp rest, and header digest. An iSCSI header whose TotalAHSLength
  // fails its check ends at its BHS, so that the check is made there.
  function automatic logic [8:0] length_of(input fields_t value, input logic is_iscsi, input logic digest);
    if (is_iscsi && value.pdo > 8'd32) begin
      return 9'd48 + (digest ? 9'd4 : 9'd0);
    end else if (is_iscsi) begin
      return 9'd48 + {1'b0, value.pdo[5:0], 2'b00} + (digest ? 9'd4 : 9'd0);
    end else if (value.opcode == 8'h01) begin
      return 9'd128;
    end else if ((value.opcode == 8'h05 || value.opcode == 8'h07 || value.opcode == 8'h09) && value.flags[0]) begin
      return 9'd28;
    end else begin
      return 9'd24;
    end
  endfunction

  assign header_length  = length_of(captured, iscsi, header_digest);
  assign restart_length = length_of(restarted, iscsi, header_digest);

  // Decode results and tag lookup words
  logic lookup_clock;

  pfe_clock_gate u_lookup_clock_gate (
    .clock       (clock),
    .enable      (decode_fire),
    .test_enable (scan_en),
    .gated_clock (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    checked_pass <= decode_pass;
  end

  // --------------------------------------------------------------------------
  // Tag lookup and placement checks
  // --------------------------------------------------------------------------

  logic        asking;
  logic        waiting;
  logic [22:0] wait_offset;
  logic [23:0] wait_extent;
  logic        wait_excess;

  // The tag SRAMs are read the cycle after the decode, from registers
  always_ff @(posedge lookup_clock) begin
    lookup_tag  <= captured.tag;
    wait_offset <= captured.offset;
    wait_extent <= 24'(captured.offset) + 24'(captured.length);
    wait_excess <= captured.excess[2];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      asking       <= 1'b0;
      waiting      <= 1'b0;
    end else begin
      lookup_valid <= decode_fire;
      asking       <= decode_fire && decode_lookup;
      waiting      <= asking;
    end
  end

  // The tag word is judged as it leaves the SRAM
  logic overrun;

  assign overrun     = wait_excess || (wait_extent > 24'(lookup_data[62:40]));
  assign tag_soon    = asking;
  assign tag_done    = waiting;
  assign tag_invalid = !lookup_data[63];
  assign tag_overrun = lookup_data[63] && overrun;
  assign tag_direct  = lookup_data[63] && !overrun;
  assign tag_base    = lookup_data[39:0] + 40'(wait_offset);

endmodule
