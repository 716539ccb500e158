// ============================================================================
// pfe_model.sv : byte-level reference model and link scoreboard
// ============================================================================

package pfe_model_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int STATUS_HEADER_ERROR   = 0;
  localparam int STATUS_DATA_ERROR     = 1;
  localparam int STATUS_TAG_INVALID    = 2;
  localparam int STATUS_BUFFER_OVERRUN = 3;
  localparam int STATUS_DIRECT         = 4;
  localparam int STATUS_RING_DROPPED   = 5;
  localparam int STATUS_ISCSI          = 6;
  localparam int STATUS_TRUNCATED      = 7;

  localparam int COUNT_SEGMENTS         = 0;
  localparam int COUNT_PDUS             = 1;
  localparam int COUNT_HEADER_ERRORS    = 2;
  localparam int COUNT_DATA_ERRORS      = 3;
  localparam int COUNT_TAG_INVALID      = 4;
  localparam int COUNT_BUFFER_OVERRUNS  = 5;
  localparam int COUNT_RING_DROPS       = 6;
  localparam int COUNT_LOST_STEP        = 7;
  localparam int COUNT_RESYNC_CONFIRMED = 8;
  localparam int COUNT_RESYNC_RELEASED  = 9;
  localparam int COUNT_FORMAT_ERRORS    = 10;
  localparam int COUNT_DISABLED_DROPS   = 11;
  localparam int COUNT_DIRECT_BEATS     = 12;
  localparam int COUNT_RING_BEATS       = 13;
  localparam int COUNT_STALL_CYCLES     = 14;
  localparam int COUNT_CREDIT_WAIT      = 15;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Owner bytes that may pass the scanner before it is taken, the resume
  // points counted from there (spec 5.2: the fourth to the tenth PDU start)
  // and the bytes by which bursts of short PDUs may move the mark later
  localparam int RESYNC_SLACK  = 256;
  localparam int RESYNC_POINTS = 7;
  localparam int RESYNC_BURST  = 512;

  localparam int INPUT_BEAT     = 0;
  localparam int INPUT_SETUP    = 1;
  localparam int INPUT_CONSUMER = 2;

  localparam int EVENT_RING   = 0;
  localparam int EVENT_DIRECT = 1;
  localparam int EVENT_END    = 2;

  // --------------------------------------------------------------------------
  // CRC32C
  // --------------------------------------------------------------------------

  function automatic bit [31:0] crc32c_byte(bit [31:0] remainder, bit [7:0] data);
    bit [31:0] value;
    value = remainder ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
    end
    return value;
  endfunction

  function automatic bit [31:0] crc32c(const ref bit [7:0] bytes[$], input int first, input int count);
    bit [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      value = crc32c_byte(value, bytes[first + i]);
    end
    return ~value;
  endfunction

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct {
    longint    seq;
    bit [39:0] addr;
    bit [7:0]  value;
    bit [9:0]  tag;
    int        beat;
  } byte_item_t;

  typedef struct {
    bit [7:0]  status;
    bit [7:0]  mask;
    longint    at_seq;
    longint    last_seq;
    bit [34:0] line;
    longint    before_seq;
    bit        optional;
  } end_item_t;

  typedef struct {
    int         kind;
    bit         first;
    bit         last;
    bit         gap;
    bit         bounded;
    int         extra;
    longint     vstart;
    int         count;
    bit [511:0] data;
    int         stamp;
    int         beat;
    int         word;
    bit [31:0]  value;
  } input_t;

  typedef struct {
    longint start;
    longint length;
    bit     good;
    bit     field_bad;
  } pdu_info_t;

  typedef struct {
    longint accepted;
    longint finished;
    int     pending;
    bit     timed;
    bit     enforce;
    bit     measure;
    bit     complete;
    int     bound;
    int     conn;
    int     halves;
    longint vstart;
    int     count;
  } beat_record_t;


  typedef struct {
    longint loss;
    longint bound_seq;
    longint until_seq;
  } resync_bound_t;

  typedef struct {
    bit        ring;
    bit [9:0]  tag;
    bit [39:0] addr;
    bit        split_before;
    bit        split_after;
    int        pdu;
    int        end_index;
    bit [7:0]  value;
  } lane_t;

  typedef struct {
    int    stamp;
    bit [63:0] value;
  } tag_version_t;

  // --------------------------------------------------------------------------
  // Connection state
  // --------------------------------------------------------------------------

  class conn_state;
    bit        enable;
    bit        iscsi;
    bit        header_digest;
    bit        data_digest;
    bit [4:0]  ring_log2;
    bit [27:0] ring_base;
    bit [23:0] consumer;
    bit [23:0] producer;

    bit        in_step;
    bit        post_reset;
    bit        dropping;
    longint    resume_at;
    longint    resumed;

    bit        in_pdu;
    longint    pdu_start;
    longint    pos;
    bit [7:0]  header [0:191];
    int        region;
    bit        header_done;
    longint    total;
    int        hdgst_len;
    longint    data_start;
    longint    data_len;
    longint    cover_end;
    int        ddgst_len;
    bit        data_pdu;
    bit        direct;
    bit [39:0] direct_base;
    bit [9:0]  tag;
    bit [31:0] crc;
    bit [31:0] digest;
    bit [7:0]  status;
    bit        dropped;
    int        pdu_id;

    longint    last_loss;
    longint    next_vstart;
    bit        loss_bounded;
    int        loss_extra;

    int        count_lo [16];
    int        count_hi [16];

    function new();
      enable = 0; iscsi = 0; header_digest = 0; data_digest = 0;
      ring_log2 = 12; ring_base = 0; consumer = 0; producer = 0;
      in_step = 1; post_reset = 0; dropping = 0; resume_at = -1; resumed = -1;
      in_pdu = 0; pdu_start = 0; pos = 0; region = 0; header_done = 0;
      total = 0; hdgst_len = 0; data_start = 0; data_len = 0; cover_end = 0;
      ddgst_len = 0; data_pdu = 0; direct = 0; direct_base = 0; tag = 0;
      crc = 32'hFFFF_FFFF; digest = 0; status = 0; dropped = 0; pdu_id = 0;
      last_loss = 0; next_vstart = 0; loss_bounded = 0; loss_extra = 0;
      foreach (header[i]) header[i] = 0;
      foreach (count_lo[i]) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
      end
    endfunction

    function conn_state copy();
      conn_state c;
      c = new();
      c.enable = enable; c.iscsi = iscsi; c.header_digest = header_digest;
      c.data_digest = data_digest; c.ring_log2 = ring_log2; c.ring_base = ring_base;
      c.consumer = consumer; c.producer = producer;
      c.in_step = in_step; c.post_reset = post_reset; c.dropping = dropping;
      c.resume_at = resume_at;
      c.resumed = resumed;
      c.in_pdu = in_pdu; c.pdu_start = pdu_start; c.pos = pos;
      c.header = header; c.region = region; c.header_done = header_done;
      c.total = total; c.hdgst_len = hdgst_len; c.data_start = data_start;
      c.data_len = data_len; c.cover_end = cover_end; c.ddgst_len = ddgst_len;
      c.data_pdu = data_pdu; c.direct = direct; c.direct_base = direct_base;
      c.tag = tag; c.crc = crc; c.digest = digest; c.status = status;
      c.dropped = dropped; c.pdu_id = pdu_id;
      c.last_loss = last_loss; c.next_vstart = next_vstart;
      c.loss_bounded = loss_bounded; c.loss_extra = loss_extra;
      c.count_lo = count_lo; c.count_hi = count_hi;
      return c;
    endfunction

    function int ring_bits();
      return (ring_log2 >= 12 && ring_log2 <= 24) ? int'(ring_log2) : 12;
    endfunction

    function bit [39:0] ring_address(bit [23:0] offset);
      bit [23:0] mask;
      mask = 24'hFF_FFFF >> (24 - ring_bits());
      return {ring_base, 12'd0} + 40'(offset & mask);
    endfunction

    function void count(int k, int lo, int hi);
      count_lo[k] += lo;
      count_hi[k] += hi;
    endfunction
  endclass

  class snapshot;
    conn_state st;
    longint    log_index;
    int        half;
    longint    half_seq;
    longint    resume;
    longint    check_seq;
  endclass

  class conn_track;
    conn_state     st;
    byte_item_t    ring[$];
    byte_item_t    direct[$];
    end_item_t     ends[$];
    snapshot       snaps[$];
    resync_bound_t bounds[$];

    function new();
      st = new();
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class pfe_model;
    conn_track     track [256];
    input_t        log [256][$];
    longint        log_base [256];
    pdu_info_t     pdus [256][$];
    byte_item_t    history [256][$];
    tag_version_t  tags [int][$];
    bit [31:0]     tag_staging;
    beat_record_t  beats[$];
    int            stamp;

    // Host image of the consumed link bytes, by 32-byte line
    bit [255:0]    image [bit [34:0]];
    bit [31:0]     image_valid [bit [34:0]];

    // Link counts seen at the ports since the last counter clear
    int            observed [16];
    int            released_lo;
    int            released_hi;
    bit            released_exact;

    // Latency bookkeeping
    longint        now_cycles;
    int            worst_latency;
    int            worst_beat;
    int            latency_violations;
    int            timed_beats;
    bit            latency_check;
    bit            latency_measure;

    int            errors;
    int            max_messages;

    function new();
      foreach (track[c]) begin
        track[c] = new();
        log_base[c] = 0;
      end
      tag_staging = 0;
      stamp = 0;
      foreach (observed[k]) observed[k] = 0;
      released_lo = 0;
      released_hi = 0;
      released_exact = 0;
      now_cycles = 0;
      worst_latency = 0;
      worst_beat = -1;
      latency_violations = 0;
      timed_beats = 0;
      latency_check = 0;
      latency_measure = 0;
      errors = 0;
      max_messages = 30;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_messages) begin
        $display("MODEL ERROR at %0t: %s", $time, text);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Setup from the bench
    // ------------------------------------------------------------------------

    function void add_pdu(int c, longint start, longint length, bit good, bit field_bad = 0);
      pdu_info_t p;
      p.start = start;
      p.length = length;
      p.good = good;
      p.field_bad = field_bad;
      pdus[c].push_back(p);
    endfunction

    // First PDU index with a start at or after position
    function int find_pdu(int c, longint position);
      int lo, hi, mid;
      lo = 0;
      hi = pdus[c].size();
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (pdus[c][mid].start < position) lo = mid + 1;
        else hi = mid;
      end
      return lo;
    endfunction

    function void tag_write(bit [15:0] address, bit [31:0] data);
      tag_version_t v;
      int t;
      t = (address - 16'h4000) >> 3;
      if (address[2] == 0) begin
        tag_staging = data;
      end else begin
        v.stamp = stamp;
        v.value = {data, tag_staging};
        tags[t].push_back(v);
      end
    endfunction

    function bit [63:0] tag_lookup(int t, int at_stamp);
      bit [63:0] value;
      value = 0;
      if (tags.exists(t)) begin
        for (int i = 0; i < tags[t].size(); i++) begin
          if (tags[t][i].stamp <= at_stamp) value = tags[t][i].value;
        end
      end
      return value;
    endfunction

    function void context_write(int c, int word, bit [31:0] value);
      input_t e;
      e = '{default: 0};
      e.kind = (word == 2) ? INPUT_CONSUMER : INPUT_SETUP;
      e.word = word;
      e.value = value;
      e.stamp = stamp;
      e.beat = -1;
      push_input(c, e);
    endfunction

    function void clear_counters(bit [15:0] mask);
      foreach (track[c]) begin
        for (int k = 0; k < 16; k++) begin
          if (mask[k]) begin
            track[c].st.count_lo[k] = 0;
            track[c].st.count_hi[k] = 0;
          end
        end
      end
      for (int k = 0; k < 16; k++) begin
        if (mask[k]) observed[k] = 0;
      end
      if (mask[COUNT_RESYNC_RELEASED]) begin
        released_lo = 0;
        released_hi = 0;
      end
    endfunction

    // After a core or FIFO reset: every connection loses what was in flight
    // and treats its next segment as one after a loss.
    function void reset_barrier(int c, bit [23:0] producer, bit check_producer, bit clear_counts);
      conn_track tr;
      tr = track[c];
      if (check_producer && tr.st.enable && tr.ring.size() == 0 && tr.st.producer != producer) begin
        fail($sformatf("conn %0d: producer offset %0h after the reset, model %0h", c, producer, tr.st.producer));
      end
      tr.ring.delete();
      tr.direct.delete();
      tr.ends.delete();
      tr.snaps.delete();
      tr.bounds.delete();
      history[c].delete();
      log_base[c] += log[c].size();
      log[c].delete();
      tr.st.producer = producer;
      tr.st.in_pdu = 0;
      tr.st.in_step = 0;
      tr.st.post_reset = 1;
      tr.st.dropping = 0;
      tr.st.resume_at = -1;
      if (clear_counts) begin
        foreach (tr.st.count_lo[k]) begin
          tr.st.count_lo[k] = 0;
          tr.st.count_hi[k] = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Input
    // ------------------------------------------------------------------------

    function int accept_beat(int c, bit first, bit last, bit gap, bit bounded, int extra,
                             longint vstart, int count, bit [511:0] data, longint accepted,
                             output int runs0, output int runs1, output int starts);
      input_t e;
      beat_record_t b;
      b.accepted = accepted;
      b.finished = -1;
      b.pending = 0;
      b.timed = 1;
      b.enforce = latency_check;
      b.measure = latency_check || latency_measure;
      b.complete = 0;
      b.bound = 24;
      b.conn = c;
      b.halves = (count + 31) / 32;
      b.vstart = vstart;
      b.count = count;
      beats.push_back(b);
      e.kind = INPUT_BEAT;
      e.first = first;
      e.last = last;
      e.gap = gap;
      e.bounded = bounded;
      e.extra = extra;
      e.vstart = vstart;
      e.count = count;
      e.data = data;
      e.stamp = stamp;
      e.beat = beats.size() - 1;
      e.word = 0;
      e.value = 0;
      stamp++;
      push_input(c, e);
      runs0 = last_runs[0];
      runs1 = last_runs[1];
      starts = (last_starts[0] > last_starts[1]) ? last_starts[0] : last_starts[1];
      beats[e.beat].complete = 1;
      if (beats[e.beat].pending == 0) beats[e.beat].timed = 0;
      return e.beat;
    endfunction

    // Header starts in each half of the last beat, of PDUs shorter than
    // 28 bytes alone, since only these may extend the latency bound
    int last_runs [2];
    int last_starts [2];
    int half_starts;

    function void push_input(int c, input_t e);
      log[c].push_back(e);
      process_entry(c, track[c], e, log_base[c] + log[c].size() - 1, 0, 1, 1);
      prune_log(c);
    endfunction

    function void prune_log(int c);
      longint keep;
      keep = log_base[c] + log[c].size();
      foreach (track[c].snaps[i]) begin
        if (track[c].snaps[i].log_index < keep) keep = track[c].snaps[i].log_index;
      end
      while (log_base[c] < keep && log[c].size() > 0) begin
        void'(log[c].pop_front());
        log_base[c]++;
      end
      if (track[c].snaps.size() == 0) history[c].delete();
    endfunction

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    function void process_entry(int c, conn_track tr, const ref input_t e, input longint index,
                                int start_half, bit segment_start, bit live);
      conn_state st;
      st = tr.st;
      last_runs[0] = 0;
      last_runs[1] = 0;
      last_starts[0] = 0;
      last_starts[1] = 0;
      if (e.kind == INPUT_SETUP) begin
        if (e.word == 0) begin
          st.enable = e.value[0];
          st.iscsi = e.value[1];
          st.header_digest = e.value[2];
          st.data_digest = e.value[3];
          st.ring_log2 = e.value[8:4];
        end else begin
          st.ring_base = e.value[27:0];
        end
        if (!st.in_step || st.post_reset) begin
          st.count(COUNT_RESYNC_RELEASED, 0, 1);
        end
        st.producer = 0;
        st.in_step = 1;
        st.in_pdu = 0;
        st.post_reset = 0;
        st.resume_at = -1;
        st.crc = 32'hFFFF_FFFF;
        tr.snaps.delete();
        tr.bounds.delete();
        return;
      end
      if (e.kind == INPUT_CONSUMER) begin
        st.consumer = e.value[23:0];
        return;
      end
      if (e.first && segment_start) begin
        st.count(COUNT_SEGMENTS, 1, 1);
        st.dropping = 0;
        if (!st.enable) begin
          st.count(COUNT_DISABLED_DROPS, 1, 1);
          st.dropping = 1;
        end else if (e.gap || st.post_reset) begin
          lose_step(c, tr, e);
        end else if (!st.in_step && e.vstart != st.next_vstart) begin
          // Segments that the bench dropped at a reset leave a hole that the
          // engine cannot see: no chain of PDUs crosses it
          foreach (tr.bounds[i]) if (tr.bounds[i].until_seq == NEVER) tr.bounds[i].until_seq = e.vstart;
          st.last_loss = e.vstart;
          if (st.loss_bounded) set_bound(c, tr, e.vstart, st.loss_extra);
        end
      end
      if (e.kind == INPUT_BEAT) st.next_vstart = e.vstart + e.count;
      for (int half = start_half; half < 2; half++) begin
        int n;
        n = e.count - 32 * half;
        if (n > 32) n = 32;
        if (n <= 0) begin
          if (half == 0) last_runs[0] = 1;
          continue;
        end
        if (st.dropping) begin
          last_runs[half] = 1;
          continue;
        end
        half_starts = 0;
        last_runs[half] = process_half(c, tr, e, index, half, n, live);
        last_starts[half] = half_starts;
      end
      if (e.last) st.dropping = 0;
    endfunction

    function void lose_step(int c, conn_track tr, const ref input_t e);
      conn_state st;
      end_item_t en;
      st = tr.st;
      en = '{default: 0};
      en.at_seq = e.vstart;
      en.last_seq = -1;
      en.line = st.ring_address(st.producer) >> 5;
      en.before_seq = e.vstart;
      if (st.post_reset) begin
        en.status = 8'h80 | (st.iscsi ? 8'h40 : 8'h00);
        en.mask = 8'hC0;
        en.optional = 1;
        tr.ends.push_back(en);
        st.count(COUNT_LOST_STEP, 0, 1);
      end else if (st.in_step) begin
        if (st.in_pdu) begin
          en.status = (st.status & 8'h5C) | 8'h80 | (st.dropped ? 8'h20 : 8'h00);
          en.mask = 8'hE3;
          tr.ends.push_back(en);
        end
        st.count(COUNT_LOST_STEP, 1, 1);
      end else begin
        // A candidate may have been confirmed for a resume point that the
        // loss cut off
        st.count(COUNT_LOST_STEP, 0, 1);
        st.count(COUNT_RESYNC_CONFIRMED, 0, 1);
      end
      foreach (tr.bounds[i]) begin
        if (tr.bounds[i].until_seq == NEVER) tr.bounds[i].until_seq = e.vstart;
      end
      st.in_step = 0;
      st.in_pdu = 0;
      st.post_reset = 0;
      st.resume_at = -1;
      st.last_loss = e.vstart;
      st.loss_bounded = e.bounded;
      st.loss_extra = e.extra;
      if (e.bounded) set_bound(c, tr, e.vstart, e.extra);
    endfunction

    // Out of step at a header or format error. The bench leaves such a loss
    // without a bound, since another connection may hold the scanner.
    function void lose_step_inside(int c, conn_track tr, longint loss);
      conn_state st;
      st = tr.st;
      st.count(COUNT_LOST_STEP, 1, 1);
      st.in_step = 0;
      st.in_pdu = 0;
      st.last_loss = loss;
      st.loss_bounded = 0;
      st.loss_extra = 0;
    endfunction

    function bit resume_allowed(int c, int j, longint loss);
      if (j < 3 || j >= pdus[c].size()) return 0;
      if (pdus[c][j - 3].start < loss) return 0;
      for (int k = j - 3; k < j; k++) begin
        if (!pdus[c][k].good) return 0;
        if (pdus[c][k].start + pdus[c][k].length != pdus[c][k + 1].start) return 0;
      end
      return 1;
    endfunction

    function void set_bound(int c, conn_track tr, longint anchor, int extra);
      resync_bound_t b;
      int found;
      int first;
      int last;
      longint burst_end;
      b.loss = tr.st.last_loss;
      b.until_seq = NEVER;
      b.bound_seq = NEVER;
      found = 0;
      last = -1;
      burst_end = NEVER;
      first = find_pdu(c, tr.st.last_loss);
      for (int j = first + 3; j < pdus[c].size(); j++) begin
        if (resume_allowed(c, j, tr.st.last_loss) && pdus[c][j - 3].start >= anchor + RESYNC_SLACK) begin
          found++;
          if (found == 1) burst_end = pdus[c][j].start + RESYNC_BURST;
          if (found >= RESYNC_POINTS + extra && pdus[c][j].start >= burst_end) begin
            last = j;
            break;
          end
        end
      end
      if (last >= 0) b.bound_seq = pdus[c][last].start + pdus[c][last].length - 1;
      tr.bounds.push_back(b);
    endfunction

    // A bound counted from where the bench saw the connection take the
    // scanner, for a loss that waited in the queue
    function void anchor_bound(int c, longint anchor, int extra);
      conn_track tr;
      resync_bound_t kept [$];
      tr = track[c];
      if (tr.st.in_step) return;
      foreach (tr.bounds[i]) if (tr.bounds[i].until_seq != NEVER) kept.push_back(tr.bounds[i]);
      tr.bounds = kept;
      set_bound(c, tr, anchor, extra);
    endfunction

    // One 256-bit beat of a connection: lanes, then runs
    function int process_half(int c, conn_track tr, const ref input_t e, input longint index,
                              int half, int n, bit live);
      conn_state st;
      lane_t     lanes [32];
      end_item_t ends [4];
      int        end_count;
      longint    base;
      bit        timed;
      int        runs;
      int        run_start;
      int        open_pdu;
      bit        run_dropped [int];

      st = tr.st;
      base = e.vstart + 32 * half;
      end_count = 0;

      // Resume candidates in this beat
      if (!st.in_step && !st.post_reset && st.resume_at < 0) begin
        int j;
        j = find_pdu(c, base);
        while (j < pdus[c].size() && pdus[c][j].start < base + n) begin
          if (resume_allowed(c, j, st.last_loss)) begin
            snapshot s;
            // A resume at a header that fails the field checks leaves the
            // connection out of step at once, which the link cannot show,
            // but it counts a confirmation, a lost step and a format error
            if (pdus[c][j].field_bad) begin
              st.count(COUNT_RESYNC_CONFIRMED, 0, 1);
              st.count(COUNT_LOST_STEP, 0, 1);
              st.count(COUNT_FORMAT_ERRORS, 0, 1);
            end
            s = new();
            s.st = st.copy();
            s.log_index = index;
            s.half = half;
            s.half_seq = base;
            s.resume = pdus[c][j].start;
            s.check_seq = pdus[c][j].start + pdus[c][j].length - 1;
            tr.snaps.push_back(s);
          end
          j++;
        end
      end

      timed = live && st.in_step && tr.snaps.size() == 0 && e.beat >= 0;

      for (int i = 0; i < n; i++) begin
        lanes[i].value = e.data[8 * (32 * half + i) +: 8];
        lanes[i].ring = 1;
        lanes[i].tag = 0;
        lanes[i].addr = 0;
        lanes[i].split_before = 0;
        lanes[i].split_after = 0;
        lanes[i].pdu = -1;
        lanes[i].end_index = -1;
        if (st.resume_at == base + i) begin
          st.resume_at = -1;
          st.resumed = base + i;
          st.in_step = 1;
          st.in_pdu = 0;
            st.count(COUNT_RESYNC_CONFIRMED, 1, 1);
          lanes[i].split_before = 1;
        end
        if (st.in_step) begin
          step_byte(c, tr, e, base + i, lanes[i], ends, end_count);
        end
      end

      // Runs and ring space
      runs = 0;
      run_start = 0;
      for (int i = 0; i <= n; i++) begin
        bit boundary;
        boundary = (i == n);
        if (!boundary && i > run_start) begin
          boundary = lanes[i].split_before || lanes[i - 1].split_after ||
                     lanes[i].ring != lanes[i - 1].ring ||
                     (!lanes[i].ring && lanes[i].tag != lanes[i - 1].tag);
        end
        if (boundary && i > run_start) begin
          runs += emit_run(c, tr, e, base, lanes, run_start, i, ends, run_dropped, timed, live);
          run_start = i;
        end
      end

      // Ring drop flag of the PDU still open at the end of the beat
      open_pdu = st.in_pdu ? st.pdu_id : -1;
      if (open_pdu >= 0 && run_dropped.exists(open_pdu)) st.dropped = 1;

      if (!timed && e.beat >= 0) beats[e.beat].timed = 0;
      return (runs == 0) ? 1 : runs;
    endfunction

    // Bytes [first, stop) of one run, split at the ring end
    function int emit_run(int c, conn_track tr, const ref input_t e, input longint base,
                          ref lane_t lanes [32], input int first, input int stop,
                          ref end_item_t ends [4], ref bit run_dropped [int], input bit timed,
                          input bit live);
      conn_state st;
      int        runs;
      int        i;
      st = tr.st;
      runs = 0;
      i = first;
      while (i < stop) begin
        int  take;
        bit  drop;
        if (lanes[i].ring) begin
          int size;
          int room;
          longint used;
          size = 1 << st.ring_bits();
          room = size - int'(st.producer & 24'(size - 1));
          take = stop - i;
          if (take > room) take = room;
          used = longint'(24'(st.producer - st.consumer));
          // A ring of 2^24 bytes keeps one byte free (interface 2.3)
          if (st.ring_bits() == 24) used++;
          drop = (longint'(take) > longint'(size) - used);
        end else begin
          take = stop - i;
          drop = 0;
        end
        runs++;
        if (drop) begin
          st.count(COUNT_RING_DROPS, 1, 1);
          if (lanes[i].pdu >= 0) run_dropped[lanes[i].pdu] = 1;
        end
        for (int k = i; k < i + take; k++) begin
          byte_item_t item;
          item.seq = base + k;
          item.value = lanes[k].value;
          item.tag = lanes[k].tag;
          item.beat = -1;
          if (!drop) begin
            if (lanes[k].ring) begin
              item.addr = st.ring_address(st.producer);
              st.producer = st.producer + 1;
              item.tag = 0;
            end else begin
              item.addr = lanes[k].addr;
            end
            if (timed) begin
              item.beat = e.beat;
              beats[e.beat].pending++;
            end
            if (lanes[k].ring) tr.ring.push_back(item);
            else tr.direct.push_back(item);
          end
          if (lanes[k].end_index >= 0) begin
            end_item_t en;
            en = ends[lanes[k].end_index];
            if (run_dropped.exists(lanes[k].pdu)) en.status[STATUS_RING_DROPPED] = 1;
            if (drop) begin
              en.last_seq = -1;
              en.line = st.ring_address(st.producer) >> 5;
            end else begin
              en.last_seq = item.seq;
            end
            tr.ends.push_back(en);
          end
        end
        i += take;
      end
      return runs;
    endfunction

    // The framing of one byte of a connection in step
    function void step_byte(int c, conn_track tr, const ref input_t e, input longint seq,
                            ref lane_t lane, ref end_item_t ends [4], ref int end_count);
      conn_state st;
      bit [7:0]  b;
      int        j;
      st = tr.st;
      b = lane.value;
      if (!st.in_pdu) begin
        st.in_pdu = 1;
        st.pdu_start = seq;
        st.pos = 0;
        st.region = 0;
        st.header_done = 0;
        st.status = st.iscsi ? 8'h40 : 8'h00;
        st.dropped = 0;
        st.crc = 32'hFFFF_FFFF;
        st.pdu_id++;
        j = find_pdu(c, seq);
        if (j < pdus[c].size() && pdus[c][j].start == seq && pdus[c][j].length < 28) half_starts++;
        st.direct = 0;
        st.data_pdu = 0;
        lane.split_before = 1;
      end
      lane.pdu = st.pdu_id;

      if (!st.header_done) begin
        st.header[st.pos] = b;
        if (st.header_digest) st.crc = crc32c_byte(st.crc, b);
        if (field_failed(st, int'(st.pos) + 1)) begin
          st.count(COUNT_FORMAT_ERRORS, 1, 1);
          lose_step_inside(c, tr, st.pdu_start);
          return;
        end
        if (!st.iscsi && st.pos == 0) st.region = nvme_header_length(b);
        if (st.iscsi && st.pos == 4) st.region = 48 + 4 * b;
        st.pos++;
        if (st.region > 0 && st.pos == st.region) begin
          header_complete(c, tr, e);
          if (st.hdgst_len == 0) begin
            st.crc = 32'hFFFF_FFFF;
            lane.split_after = 1;
          end
          if (st.pos == st.total) finish_pdu(c, tr, seq, lane, ends, end_count);
        end
        return;
      end

      if (st.pos < st.region + st.hdgst_len) begin
        st.digest[8 * (st.pos - st.region) +: 8] = b;
        st.pos++;
        if (st.pos == st.region + st.hdgst_len) begin
          lane.split_after = 1;
          if (st.digest != ~st.crc) begin
            end_item_t en;
            en = '{default: 0};
            en.status = (st.iscsi ? 8'h40 : 8'h00) | (st.dropped ? 8'h20 : 8'h00) | 8'h01;
            en.mask = 8'hF3;
            en.at_seq = seq;
            en.before_seq = -1;
            ends[end_count] = en;
            lane.end_index = end_count;
            end_count++;
            lose_step_inside(c, tr, seq + 1);
            return;
          end
          st.crc = 32'hFFFF_FFFF;
          if (st.pos == st.total) finish_pdu(c, tr, seq, lane, ends, end_count);
        end
        return;
      end

      if (st.pos >= st.data_start && st.pos < st.data_start + st.data_len && st.direct) begin
        lane.ring = 0;
        lane.tag = st.tag;
        lane.addr = st.direct_base + 40'(st.pos - st.data_start);
      end
      if (st.ddgst_len > 0) begin
        if (st.pos >= st.data_start && st.pos < st.cover_end) begin
          st.crc = crc32c_byte(st.crc, b);
        end else if (st.pos >= st.cover_end && st.pos < st.cover_end + st.ddgst_len) begin
          st.digest[8 * (st.pos - st.cover_end) +: 8] = b;
        end
      end
      st.pos++;
      if (st.pos == st.total) begin
        if (st.ddgst_len > 0 && st.digest != ~st.crc) st.status[STATUS_DATA_ERROR] = 1;
        finish_pdu(c, tr, seq, lane, ends, end_count);
      end
    endfunction

    function void finish_pdu(int c, conn_track tr, longint seq, ref lane_t lane,
                             ref end_item_t ends [4], ref int end_count);
      end_item_t en;
      conn_state st;
      st = tr.st;
      en = '{default: 0};
      en.status = st.status | (st.dropped ? 8'h20 : 8'h00);
      en.mask = 8'hFF;
      en.at_seq = seq;
      en.before_seq = -1;
      ends[end_count] = en;
      lane.end_index = end_count;
      lane.split_after = 1;
      end_count++;
      st.in_pdu = 0;
    endfunction

    function int nvme_header_length(bit [7:0] kind);
      case (kind)
        8'h01:   return 128;
        8'h03:   return 24;
        8'h05:   return 24;
        8'h07:   return 24;
        8'h09:   return 24;
        default: return 0;
      endcase
    endfunction

    function bit [31:0] le32(conn_state st, int at);
      return {st.header[at + 3], st.header[at + 2], st.header[at + 1], st.header[at]};
    endfunction

    function bit [31:0] be32(conn_state st, int at);
      return {st.header[at], st.header[at + 1], st.header[at + 2], st.header[at + 3]};
    endfunction

    // Field checks of the bytes received so far
    function bit field_failed(conn_state st, int have);
      bit [7:0] kind;
      bit [7:0] flags;
      bit [7:0] pdo;
      bit [31:0] plen;
      bit [31:0] datal;
      int hdgstf;
      int ddgstf;
      kind = st.header[0];
      if (st.iscsi) begin
        if (have >= 1) begin
          if (kind[7:6] != 0) return 1;
          case (kind[5:0])
            6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h31, 6'h32, 6'h3F: ;
            default: return 1;
          endcase
        end
        if (have >= 5 && st.header[4] > 32) return 1;
        if (have >= 8 && {st.header[5], st.header[6], st.header[7]} > 24'h0F_FFFF) return 1;
        return 0;
      end
      if (have >= 1 && nvme_header_length(kind) == 0) return 1;
      if (have < 2) return 0;
      flags = st.header[1];
      hdgstf = flags[0];
      ddgstf = flags[1];
      case (kind)
        8'h01, 8'h03: if (flags != 0) return 1;
        8'h05, 8'h09: if (flags[0] != st.header_digest || flags[1] != 0) return 1;
        8'h07:        if (flags[0] != st.header_digest || flags[1] != st.data_digest) return 1;
        default: ;
      endcase
      if (have >= 3 && st.header[2] != nvme_header_length(kind)) return 1;
      if (have < 4) return 0;
      pdo = st.header[3];
      if (kind == 8'h07) begin
        if (int'(pdo) < 24 + 4 * hdgstf) return 1;
      end else if (pdo != 0) begin
        return 1;
      end
      if (have < 8) return 0;
      plen = le32(st, 4);
      if (plen > 32'h0010_0000) return 1;
      case (kind)
        8'h01: if (plen != 128) return 1;
        8'h03: if (plen < 24 || plen > 152) return 1;
        8'h05, 8'h09: if (plen != 32'(24 + 4 * hdgstf)) return 1;
        default: ;
      endcase
      if (kind == 8'h07 && have >= 20) begin
        datal = le32(st, 16);
        if (datal == 0) return 1;
        if (longint'(plen) != longint'(pdo) + longint'(datal) + 4 * ddgstf) return 1;
      end
      return 0;
    endfunction

    // Layout and tag of a header that passed the field checks
    function void header_complete(int c, conn_track tr, const ref input_t e);
      conn_state st;
      longint offset;
      longint number;
      st = tr.st;
      st.header_done = 1;
      st.data_pdu = 0;
      st.direct = 0;
      st.data_len = 0;
      st.ddgst_len = 0;
      if (st.iscsi) begin
        longint dsl;
        longint pad;
        dsl = {st.header[5], st.header[6], st.header[7]};
        pad = (4 - (dsl % 4)) % 4;
        st.hdgst_len = st.header_digest ? 4 : 0;
        st.data_start = st.region + st.hdgst_len;
        st.data_len = dsl;
        st.cover_end = st.data_start + dsl + pad;
        st.ddgst_len = (st.data_digest && dsl > 0) ? 4 : 0;
        st.total = st.cover_end + st.ddgst_len;
        if (st.header[0][5:0] == 6'h25) begin
          st.data_pdu = 1;
          number = be32(st, 16);
          offset = be32(st, 40);
        end
      end else begin
        bit [7:0] kind;
        kind = st.header[0];
        st.hdgst_len = 4 * st.header[1][0];
        st.total = le32(st, 4);
        st.data_start = st.total;
        st.cover_end = st.total;
        if (kind == 8'h07) begin
          st.data_start = st.header[3];
          st.data_len = le32(st, 16);
          st.cover_end = st.data_start + st.data_len;
          st.ddgst_len = 4 * st.header[1][1];
          st.data_pdu = 1;
          number = {st.header[9], st.header[8]};
          offset = le32(st, 12);
        end
      end
      if (st.data_pdu) begin
        bit [63:0] entry;
        if (number >= 1024) begin
          st.status[STATUS_TAG_INVALID] = 1;
        end else begin
          entry = tag_lookup(int'(number), e.stamp);
          if (!entry[63]) begin
            st.status[STATUS_TAG_INVALID] = 1;
          end else if (offset + st.data_len > longint'(entry[62:40])) begin
            st.status[STATUS_BUFFER_OVERRUN] = 1;
          end else begin
            st.direct = 1;
            st.status[STATUS_DIRECT] = 1;
            st.tag = number[9:0];
            st.direct_base = entry[39:0] + 40'(offset);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Link side
    // ------------------------------------------------------------------------

    function void note_image(bit [39:0] addr, bit [7:0] value);
      bit [34:0] line;
      line = addr[39:5];
      if (!image.exists(line)) begin
        image[line] = 0;
        image_valid[line] = 0;
      end
      image[line][8 * addr[4:0] +: 8] = value;
      image_valid[line][addr[4:0]] = 1;
    endfunction

    function void byte_done(int c, conn_track tr, byte_item_t item, bit ring);
      if (ring && tr.snaps.size() > 0) history[c].push_back(item);
      if (item.beat >= 0) begin
        beats[item.beat].pending--;
        if (beats[item.beat].pending == 0 && beats[item.beat].complete && beats[item.beat].timed) begin
          beat_finished(item.beat);
        end
      end
      note_image(item.addr, item.value);
      // A truncated end goes before any byte of the segment after the loss
      for (int i = 0; i < tr.ends.size(); i++) begin
        if (tr.ends[i].before_seq >= 0 && item.seq >= tr.ends[i].before_seq) begin
          if (tr.ends[i].optional) begin
            tr.ends.delete(i);
            i--;
          end else begin
            fail($sformatf("conn %0d: byte of seq %0d sent before the truncated end of seq %0d",
                           c, item.seq, tr.ends[i].before_seq));
            tr.ends[i].before_seq = -1;
          end
        end
      end
      if (ring) begin
        foreach (tr.bounds[i]) begin
          if (item.seq > tr.bounds[i].bound_seq && item.seq < tr.bounds[i].until_seq) begin
            fail($sformatf("conn %0d: no resume after the loss at %0d by seq %0d, still out of step at %0d",
                           c, tr.bounds[i].loss, tr.bounds[i].bound_seq, item.seq));
            tr.bounds[i].bound_seq = NEVER;
          end
        end
        for (int i = 0; i < tr.snaps.size(); i++) begin
          if (item.seq > tr.snaps[i].check_seq) begin
            tr.snaps.delete(i);
            i--;
          end
        end
        if (tr.snaps.size() == 0) history[c].delete();
      end
    endfunction

    // The acceptance time is the first core edge after the MAC edge, and
    // now_cycles the edge at which the link beat is sampled.
    function void beat_finished(int b);
      int latency;
      latency = int'(now_cycles - beats[b].accepted);
      beats[b].finished = now_cycles;
      if (!beats[b].measure) return;
      timed_beats++;
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_beat = b;
      end
      if (beats[b].enforce && latency > beats[b].bound) begin
        latency_violations++;
        if (latency_violations <= 5) begin
          $display("LATENCY beat %0d of conn %0d: %0d cycles, bound %0d", b, beats[b].conn,
                   latency, beats[b].bound);
        end
      end
    endfunction

    function bit take_ring(int c, bit [39:0] addr, bit [7:0] value, output longint seq);
      conn_track tr;
      for (int attempt = 0; attempt < 2; attempt++) begin
        tr = track[c];
        if (tr.ring.size() > 0 && tr.ring[0].addr == addr && tr.ring[0].value == value) begin
          byte_item_t item;
          item = tr.ring.pop_front();
          seq = item.seq;
          byte_done(c, tr, item, 1);
          return 1;
        end
        if (attempt == 0 && resolve(c, EVENT_RING, 0, addr, value, 0, 0, 0, 1)) continue;
        break;
      end
      if (tr.ring.size() > 0) begin
        fail($sformatf("conn %0d: ring byte %02h at %010h, expected %02h at %010h (seq %0d)", c, value, addr,
                       tr.ring[0].value, tr.ring[0].addr, tr.ring[0].seq));
      end else begin
        fail($sformatf("conn %0d: ring byte %02h at %010h, none expected", c, value, addr));
      end
      seq = -2;
      return 0;
    endfunction

    function int find_direct(conn_track tr, bit [9:0] tag);
      foreach (tr.direct[i]) begin
        if (tr.direct[i].tag == tag) return i;
      end
      return -1;
    endfunction

    function bit take_direct(int c, bit [9:0] tag, bit [39:0] addr, bit [7:0] value, output longint seq);
      conn_track tr;
      int i;
      for (int attempt = 0; attempt < 2; attempt++) begin
        tr = track[c];
        i = find_direct(tr, tag);
        if (i >= 0 && tr.direct[i].addr == addr && tr.direct[i].value == value) begin
          byte_item_t item;
          item = tr.direct[i];
          tr.direct.delete(i);
          seq = item.seq;
          byte_done(c, tr, item, 0);
          return 1;
        end
        if (attempt == 0 && resolve(c, EVENT_DIRECT, tag, addr, value, 0, 0, 0, 0)) continue;
        break;
      end
      if (i >= 0) begin
        fail($sformatf("conn %0d: direct byte %02h at %010h tag %0d, expected %02h at %010h (seq %0d)", c, value,
                       addr, tag, tr.direct[i].value, tr.direct[i].addr, tr.direct[i].seq));
      end else begin
        fail($sformatf("conn %0d: direct byte %02h at %010h tag %0d, none expected", c, value, addr, tag));
      end
      seq = -2;
      return 0;
    endfunction

    function bit end_matches(end_item_t en, bit [7:0] status, longint last_seq, bit [34:0] line);
      if (((en.status ^ status) & en.mask) != 0) return 0;
      if (en.last_seq != last_seq) return 0;
      if (last_seq < 0 && en.line != line) return 0;
      return 1;
    endfunction

    function bit take_end(int c, bit [7:0] status, longint last_seq, bit [34:0] line, bit on_ring);
      conn_track tr;
      for (int attempt = 0; attempt < 2; attempt++) begin
        tr = track[c];
        while (tr.ends.size() > 0 && tr.ends[0].optional && !end_matches(tr.ends[0], status, last_seq, line)) begin
          void'(tr.ends.pop_front());
        end
        if (tr.ends.size() > 0 && end_matches(tr.ends[0], status, last_seq, line)) begin
          void'(tr.ends.pop_front());
          return 1;
        end
        if (attempt == 0 && resolve(c, EVENT_END, 0, 0, 0, status, last_seq, line, on_ring)) continue;
        break;
      end
      if (tr.ends.size() > 0) begin
        fail($sformatf("conn %0d: PDU end status %02h at seq %0d line %09h, expected %02h (mask %02h) at seq %0d line %09h",
                       c, status, last_seq, line, tr.ends[0].status, tr.ends[0].mask, tr.ends[0].last_seq,
                       tr.ends[0].line));
        void'(tr.ends.pop_front());
      end else begin
        fail($sformatf("conn %0d: PDU end status %02h at seq %0d, none expected", c, status, last_seq));
      end
      return 0;
    endfunction

    // A link event that the out-of-step expectation does not explain: find
    // the resume point that does.
    function bit resolve(int c, int kind, bit [9:0] tag, bit [39:0] addr, bit [7:0] value,
                         bit [7:0] status, longint last_seq, bit [34:0] line, bit on_ring);
      conn_track old;
      old = track[c];
      foreach (old.snaps[s]) begin
        snapshot   sn;
        conn_track trial;
        int        k0;
        bit        good;
        byte_item_t past [$];
        byte_item_t matched [$];
        sn = old.snaps[s];
        for (int h = 0; h < history[c].size(); h++) begin
          if (history[c][h].seq >= sn.half_seq) past.push_back(history[c][h]);
        end
        trial = new();
        trial.st = sn.st.copy();
        trial.st.resume_at = sn.resume;
        for (longint index = sn.log_index; index < log_base[c] + log[c].size(); index++) begin
          input_t e;
          e = log[c][index - log_base[c]];
          if (index == sn.log_index) process_entry(c, trial, e, index, sn.half, 0, 0);
          else process_entry(c, trial, e, index, 0, 1, 0);
        end
        k0 = past.size();
        good = (trial.ring.size() >= k0);
        for (int i = 0; good && i < k0; i++) begin
          if (trial.ring[i].addr != past[i].addr || trial.ring[i].value != past[i].value) good = 0;
        end
        if (!good) continue;
        // Items that came before the snapshot stay expected ahead of the trial's
        begin
          byte_item_t ring_items [$];
          byte_item_t direct_items [$];
          end_item_t  end_items [$];
          foreach (old.ring[i]) if (old.ring[i].seq < sn.half_seq) ring_items.push_back(old.ring[i]);
          for (int i = k0; i < trial.ring.size(); i++) ring_items.push_back(trial.ring[i]);
          foreach (old.direct[i]) if (old.direct[i].seq < sn.half_seq) direct_items.push_back(old.direct[i]);
          foreach (trial.direct[i]) direct_items.push_back(trial.direct[i]);
          foreach (old.ends[i]) if (old.ends[i].at_seq < sn.half_seq) end_items.push_back(old.ends[i]);
          foreach (trial.ends[i]) end_items.push_back(trial.ends[i]);
          case (kind)
            EVENT_RING: begin
              good = ring_items.size() > 0 && ring_items[0].addr == addr && ring_items[0].value == value;
            end
            EVENT_DIRECT: begin
              int at;
              at = -1;
              foreach (direct_items[i]) begin
                if (at < 0 && direct_items[i].tag == tag) at = i;
              end
              good = at >= 0 && direct_items[at].addr == addr && direct_items[at].value == value;
              for (int i = 0; good && i < at; i++) begin
                if (direct_items[i].seq < direct_items[at].seq - 64) good = 0;
              end
            end
            default: begin
              longint seq;
              int at;
              seq = last_seq;
              if (last_seq >= 0 && on_ring) seq = (k0 > 0) ? trial.ring[k0 - 1].seq : -3;
              at = 0;
              while (at < end_items.size() && end_items[at].optional &&
                     !end_matches(end_items[at], status, seq, line)) at++;
              good = at < end_items.size() && end_matches(end_items[at], status, seq, line);
            end
          endcase
          if (!good) continue;
          for (int i = 0; i < k0; i++) matched.push_back(trial.ring[i]);
          trial.ring = ring_items;
          trial.direct = direct_items;
          trial.ends = end_items;
        end
        // Adopt the trial
        begin
          byte_item_t kept [$];
          for (int h = 0; h < history[c].size(); h++) begin
            if (history[c][h].seq < sn.half_seq) kept.push_back(history[c][h]);
          end
          foreach (matched[i]) kept.push_back(matched[i]);
          history[c] = kept;
        end
        track[c] = trial;
        prune_log(c);
        return 1;
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // End of a run
    // ------------------------------------------------------------------------

    function void final_check(int c);
      conn_track tr;
      int        left;
      tr = track[c];
      if (tr.ring.size() > 0) begin
        fail($sformatf("conn %0d: %0d ring bytes never arrived, first seq %0d at %010h", c, tr.ring.size(),
                       tr.ring[0].seq, tr.ring[0].addr));
      end
      if (tr.direct.size() > 0) begin
        fail($sformatf("conn %0d: %0d direct bytes never arrived, first seq %0d tag %0d at %010h", c,
                       tr.direct.size(), tr.direct[0].seq, tr.direct[0].tag, tr.direct[0].addr));
      end
      left = 0;
      foreach (tr.ends[i]) if (!tr.ends[i].optional) left++;
      if (left > 0) begin
        fail($sformatf("conn %0d: %0d PDU ends never arrived, first at seq %0d status %02h", c, left,
                       tr.ends[0].at_seq, tr.ends[0].status));
      end
      foreach (tr.bounds[i]) begin
        if (tr.bounds[i].until_seq == NEVER && !tr.st.in_step) begin
          fail($sformatf("conn %0d: did not resynchronize after the loss at seq %0d (bound seq %0d)", c,
                         tr.bounds[i].loss, tr.bounds[i].bound_seq));
        end
      end
    endfunction

    function void counter_range(int k, output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      case (k)
        COUNT_PDUS, COUNT_HEADER_ERRORS, COUNT_DATA_ERRORS, COUNT_TAG_INVALID,
        COUNT_BUFFER_OVERRUNS, COUNT_DIRECT_BEATS, COUNT_RING_BEATS: begin
          lo = observed[k];
          hi = observed[k];
        end
        default: begin
          foreach (track[c]) begin
            lo += track[c].st.count_lo[k];
            hi += track[c].st.count_hi[k];
          end
          if (k == COUNT_RESYNC_CONFIRMED) begin
            foreach (track[c]) if (!track[c].st.in_step) hi++;
          end
          // An owner that does not confirm is released by the bounds, as
          // often as its beats and cycles allow, so only a run that knows
          // its releases checks the upper end
          if (k == COUNT_RESYNC_RELEASED) begin
            lo += released_lo;
            hi = released_exact ? hi + released_hi : 64'hFFFF_FFFF;
          end
        end
      endcase
    endfunction
  endclass

endpackage
