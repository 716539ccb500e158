// ============================================================================
// pfe_tb_pkg.sv : PDU stream generators for the pfe testbench
// ============================================================================

package pfe_tb_pkg;

  import pfe_model_pkg::*;

  typedef bit [7:0] bytes_t [$];

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // The bench keeps its own generator so that every simulator and every
  // reseeding of $urandom sends the same traffic.
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // PDUs
  // --------------------------------------------------------------------------

  localparam int NVME_ICRESP       = 8'h01;
  localparam int NVME_TERM_REQ     = 8'h03;
  localparam int NVME_CAPSULE_RESP = 8'h05;
  localparam int NVME_C2H_DATA     = 8'h07;
  localparam int NVME_R2T          = 8'h09;

  localparam int ISCSI_NOP_IN      = 8'h20;
  localparam int ISCSI_RESPONSE    = 8'h21;
  localparam int ISCSI_TASK_RESP   = 8'h22;
  localparam int ISCSI_LOGIN_RESP  = 8'h23;
  localparam int ISCSI_TEXT_RESP   = 8'h24;
  localparam int ISCSI_DATA_IN     = 8'h25;
  localparam int ISCSI_LOGOUT_RESP = 8'h26;
  localparam int ISCSI_R2T         = 8'h31;
  localparam int ISCSI_ASYNC       = 8'h32;
  localparam int ISCSI_REJECT      = 8'h3F;

  localparam int CORRUPT_NONE          = 0;
  localparam int CORRUPT_HEADER_DIGEST = 1;
  localparam int CORRUPT_DATA_DIGEST   = 2;
  localparam int CORRUPT_FIELD         = 3;
  localparam int CORRUPT_HEADER_BYTE   = 4;

  // Payload fills
  localparam int FILL_RANDOM = 0;
  localparam int FILL_FALSE  = 1;
  localparam int FILL_QUIET  = 2;

  typedef struct {
    bit       iscsi;
    bit       header_digest;
    bit       data_digest;
    int       kind;
    int       length;
    longint   tag;
    longint   offset;
    int       pad;
    int       ahs_words;
    int       corrupt;
    bit [7:0] flags;
    int       fill;
  } pdu_spec_t;

  function automatic pdu_spec_t spec(bit iscsi, bit header_digest, bit data_digest, int kind);
    pdu_spec_t s;
    s.iscsi = iscsi;
    s.header_digest = header_digest;
    s.data_digest = data_digest;
    s.kind = kind;
    s.length = 0;
    s.tag = 0;
    s.offset = 0;
    s.pad = 0;
    s.ahs_words = 0;
    s.corrupt = CORRUPT_NONE;
    s.flags = 0;
    s.fill = FILL_RANDOM;
    return s;
  endfunction

  // Quiet bytes have bits 7:6 set, so no offset between the fields of a
  // PDU can pass for an iSCSI opcode or an NVMe/TCP type
  function automatic bit [7:0] fill_byte(rng r, pdu_spec_t s);
    bit [7:0] value;
    value = 8'(r.next());
    if (s.fill == FILL_QUIET) value |= 8'hC0;
    return value;
  endfunction

  function automatic void put_le32(ref bytes_t q, input int at, input bit [31:0] value);
    for (int i = 0; i < 4; i++) q[at + i] = value[8 * i +: 8];
  endfunction

  function automatic void put_be32(ref bytes_t q, input int at, input bit [31:0] value);
    for (int i = 0; i < 4; i++) q[at + i] = value[8 * (3 - i) +: 8];
  endfunction

  function automatic void put_digest(ref bytes_t q, input int first, input int count);
    bit [31:0] d;
    d = crc32c(q, first, count);
    for (int i = 0; i < 4; i++) q.push_back(d[8 * i +: 8]);
  endfunction

  // A payload made of plausible headers of the connection's protocol, so
  // that the resync scanner meets false candidates. They come alone or in
  // pairs and the header after them is garbage, so a candidate fails on its
  // second or third PDU, well inside the payload.
  function automatic void false_fill(rng r, ref bytes_t q, input int first, input int count,
                                     input pdu_spec_t s);
    int at;
    at = first + r.range(0, 7);
    while (at + 256 <= first + count) begin
      int chain;
      chain = r.range(1, 2);
      for (int k = 0; k < chain; k++) begin
        bytes_t h;
        h = {};
        if (s.iscsi) begin
          for (int i = 0; i < 48; i++) h.push_back(8'(r.next()));
          h[0] = ISCSI_NOP_IN;
          h[1] = 8'h80;
          h[4] = 0;
          h[5] = 0;
          h[6] = 0;
          h[7] = 8'(4 * r.range(1, 3));
        end else begin
          for (int i = 0; i < 24; i++) h.push_back(8'(r.next()));
          h[0] = NVME_CAPSULE_RESP;
          h[1] = s.header_digest;
          h[2] = 24;
          h[3] = 0;
          put_le32(h, 4, 24 + 4 * s.header_digest);
        end
        if (s.header_digest) begin
          bit [31:0] d;
          d = crc32c(h, 0, h.size());
          for (int i = 0; i < 4; i++) h.push_back(d[8 * i +: 8]);
        end
        foreach (h[i]) q[at + i] = h[i];
        at += h.size();
        if (s.iscsi) begin
          int extra;
          extra = h[7] + (s.data_digest ? 4 : 0);
          for (int i = 0; i < extra; i++) q[at + i] = 8'(r.next());
          at += extra;
        end
      end
      // Garbage where the chain predicts its next header
      q[at] = 8'hFF;
      at += r.range(4, 16) * 4 + 16;
    end
  endfunction

  // Builds one PDU and returns whether its header is plausible with a good
  // header digest, which makes it a true resume point for the scanner.
  function automatic bit build_pdu(rng r, input pdu_spec_t s, ref bytes_t q);
    bit good;
    int flip_at;
    logic [7:0] flip_by;
    good = (s.corrupt != CORRUPT_FIELD && s.corrupt != CORRUPT_HEADER_DIGEST &&
            s.corrupt != CORRUPT_HEADER_BYTE);
    q = {};
    if (s.iscsi) begin
      int hdr;
      int dsl;
      int pad;
      dsl = s.length;
      for (int i = 0; i < 48 + 4 * s.ahs_words; i++) q.push_back(fill_byte(r, s));
      q[0] = 8'(s.kind);
      q[1] = 8'h80 | s.flags;
      q[4] = 8'(s.ahs_words);
      q[5] = 8'(dsl >> 16);
      q[6] = 8'(dsl >> 8);
      q[7] = 8'(dsl);
      put_be32(q, 16, 32'(s.tag));
      if (s.kind == ISCSI_DATA_IN) put_be32(q, 40, 32'(s.offset));
      if (s.corrupt == CORRUPT_FIELD) begin
        case (r.range(0, 2))
          0: q[0] = 8'h05;
          1: q[0] = 8'h40 | 8'(s.kind);
          default: q[4] = 8'(r.range(33, 255));
        endcase
        // A larger AHS would move the header end: keep the stream layout
        if (q[4] > 32) q[4] = 33;
      end
      hdr = q.size();
      if (s.header_digest) begin
        if (q[4] > 32) begin
          for (int i = 0; i < 4; i++) q.push_back(8'(r.next()));
        end else begin
          put_digest(q, 0, hdr);
        end
      end
      for (int i = 0; i < dsl; i++) q.push_back(fill_byte(r, s));
      if (s.fill == FILL_FALSE) false_fill(r, q, q.size() - dsl, dsl, s);
      pad = (4 - dsl % 4) % 4;
      for (int i = 0; i < pad; i++) q.push_back(0);
      if (s.data_digest && dsl > 0) put_digest(q, hdr + 4 * s.header_digest, dsl + pad);
      if (s.corrupt == CORRUPT_HEADER_DIGEST) begin
        flip_at = hdr + r.range(0, 3);
        flip_by = 8'(r.range(1, 255));
        q[flip_at] ^= flip_by;
      end
      if (s.corrupt == CORRUPT_HEADER_BYTE) begin
        flip_at = r.range(20, 39);
        flip_by = 8'(r.range(1, 255));
        q[flip_at] ^= flip_by;
      end
      if (s.corrupt == CORRUPT_DATA_DIGEST && s.data_digest && dsl > 0) begin
        flip_at = q.size() - 1 - r.range(0, 3);
        flip_by = 8'(r.range(1, 255));
        q[flip_at] ^= flip_by;
      end
      return good;
    end

    begin
      int hlen;
      int hdgstf;
      int ddgstf;
      int pdo;
      int plen;
      hlen = (s.kind == NVME_ICRESP) ? 128 : 24;
      hdgstf = 0;
      ddgstf = 0;
      if (s.kind == NVME_CAPSULE_RESP || s.kind == NVME_R2T || s.kind == NVME_C2H_DATA) hdgstf = s.header_digest;
      if (s.kind == NVME_C2H_DATA) ddgstf = s.data_digest;
      pdo = (s.kind == NVME_C2H_DATA) ? hlen + 4 * hdgstf + s.pad : 0;
      case (s.kind)
        NVME_ICRESP:   plen = 128;
        NVME_TERM_REQ: plen = 24 + s.length;
        NVME_C2H_DATA: plen = pdo + s.length + 4 * ddgstf;
        default:       plen = 24 + 4 * hdgstf;
      endcase
      for (int i = 0; i < hlen; i++) q.push_back(fill_byte(r, s));
      q[0] = 8'(s.kind);
      q[1] = 8'(hdgstf | (ddgstf << 1));
      if (s.kind == NVME_C2H_DATA) q[1] |= s.flags & 8'h0C;
      q[2] = 8'(hlen);
      q[3] = 8'(pdo);
      put_le32(q, 4, 32'(plen));
      if (s.kind == NVME_C2H_DATA) begin
        q[8] = 8'(s.tag);
        q[9] = 8'(s.tag >> 8);
        put_le32(q, 12, 32'(s.offset));
        put_le32(q, 16, 32'(s.length));
      end
      if (s.corrupt == CORRUPT_FIELD) begin
        case (r.range(0, s.kind == NVME_TERM_REQ ? 1 : 3))
          0: q[0] = 8'h02;
          1: q[2] = 8'(hlen + 4);
          2: q[1] ^= 8'h01;
          default: put_le32(q, 4, 32'(plen + 4));
        endcase
      end
      if (hdgstf) put_digest(q, 0, hlen);
      for (int i = hlen + 4 * hdgstf; i < pdo; i++) q.push_back(0);
      for (int i = 0; i < plen - pdo - 4 * ddgstf - (s.kind == NVME_C2H_DATA ? 0 : hlen + 4 * hdgstf); i++) begin
        q.push_back(fill_byte(r, s));
      end
      if (s.kind == NVME_C2H_DATA && s.fill == FILL_FALSE) false_fill(r, q, pdo, s.length, s);
      if (ddgstf) put_digest(q, pdo, s.length);
      if (s.corrupt == CORRUPT_HEADER_DIGEST && hdgstf) begin
        flip_at = hlen + r.range(0, 3);
        flip_by = 8'(r.range(1, 255));
        q[flip_at] ^= flip_by;
      end
      if (s.corrupt == CORRUPT_HEADER_BYTE) begin
        flip_at = r.range(20, 23);
        flip_by = 8'(r.range(1, 255));
        q[flip_at] ^= flip_by;
      end
      if (s.corrupt == CORRUPT_DATA_DIGEST && ddgstf) begin
        flip_at = q.size() - 1 - r.range(0, 3);
        flip_by = 8'(r.range(1, 255));
        q[flip_at] ^= flip_by;
      end
      return good;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Segments
  // --------------------------------------------------------------------------

  class segment;
    int     conn;
    bit     gap;
    bit     bounded;
    int     extra;
    longint vstart;
    bit     empty_tail;
    bytes_t data;
  endclass

  // The byte stream of one connection, cut into segments
  class conn_stream;
    int       conn;
    bytes_t   pending;
    longint   vnext;
    longint   vend;
    bit       gap;
    bit       bounded;
    int       extra;
    pfe_model model;
    rng       r;

    function new(int c, pfe_model m, rng generator);
      conn = c;
      model = m;
      r = generator;
      pending = {};
      vnext = 0;
      vend = 0;
      gap = 0;
      bounded = 0;
      extra = 0;
    endfunction

    function void add(pdu_spec_t s);
      bytes_t q;
      bit     good;
      good = build_pdu(r, s, q);
      model.add_pdu(conn, vend, q.size(), good, s.corrupt == CORRUPT_FIELD);
      foreach (q[i]) pending.push_back(q[i]);
      vend += q.size();
    endfunction

    function void add_raw(int count);
      for (int i = 0; i < count; i++) pending.push_back(8'(r.next()));
      vend += count;
    endfunction

    // Bytes not yet sent are dropped, so that a fresh setup starts on a
    // PDU boundary
    function void skip_pending();
      vnext += pending.size();
      pending = {};
    endfunction

    function int available();
      return pending.size();
    endfunction

    // The next segment of up to length bytes; a lost one is cut and dropped
    function segment cut(int length, bit lost = 0);
      segment s;
      if (length > pending.size()) length = pending.size();
      s = new();
      s.conn = conn;
      s.gap = gap;
      s.bounded = bounded;
      s.extra = extra;
      s.vstart = vnext;
      s.empty_tail = 0;
      s.data = {};
      for (int i = 0; i < length; i++) s.data.push_back(pending.pop_front());
      vnext += length;
      if (lost) begin
        gap = 1;
        return null;
      end
      gap = 0;
      return s;
    endfunction
  endclass

endpackage
