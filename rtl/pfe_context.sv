// ============================================================================
// pfe_context.sv : context SRAMs, write-back buffer and AHB merge
// ============================================================================

module pfe_context (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  // Read-ahead of the next segment's context
  input  logic         read_request,
  input  logic [7:0]   read_conn,
  output logic         read_grant,
  output logic         next_valid,
  output logic [255:0] next_context,
  input  logic         next_take,

  // Connection whose segment the aligner stage holds
  input  logic         active_valid,
  input  logic [7:0]   active_conn,
  output logic         hold_segments,

  // Write-back: framing state at the end of a segment, late fields when its last run is done
  output logic         writeback_ready,
  input  logic         writeback_valid,
  input  logic [7:0]   writeback_conn,
  input  logic [255:0] writeback_context,
  input  logic         complete_valid,
  input  logic [23:0]  complete_producer,
  input  logic [31:0]  complete_remainder,
  input  logic         complete_dropped,
  input  logic         complete_out_of_step,

  output logic         setup_valid,
  output logic [7:0]   setup_conn,

  input  logic         context_request,
  input  logic         context_write,
  input  logic [10:0]  context_address,
  input  logic [31:0]  context_write_data,
  output logic         context_acknowledge,
  output logic [31:0]  context_read_data
);

  // Context bits: word w of the register map is bits 32w+31:32w. Bits 119:96 hold the
  // producer, 159:128 the digest remainder, 160 the ring drop flag of the open PDU and
  // 161 the out-of-step flag.
  // A setup write clears every bit that the register map does not name, and the producer.
  localparam logic [255:0] NAMED = {128'd0, 32'h0000_0000, 32'h00FF_FFFF, 32'h0FFF_FFFF, 32'h0000_01FF};

  // --------------------------------------------------------------------------
  // SRAMs, words 0-3 and 4-7
  // --------------------------------------------------------------------------

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;

  pfe_sram_256x128 u_sram_low (
    .clock      (clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[127:0]),
    .read_data  (sram_read_data[127:0])
  );

  pfe_sram_256x128 u_sram_high (
    .clock      (clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[255:128]),
    .read_data  (sram_read_data[255:128])
  );

  // --------------------------------------------------------------------------
  // Write-back buffer, entries in age order
  // --------------------------------------------------------------------------

  // Entries hold a segment's framing state from its end at the aligner stage until the
  // late fields arrive three cycles on and the SRAMs take the whole context. Four entries
  // cover one-beat segments at two cycles each.
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_complete;
  logic [ENTRIES-1:0][7:0]   entry_conn;
  logic [ENTRIES-1:0][255:0] entry_context;
  logic [1:0]                head;
  logic [1:0]                finish;
  logic [2:0]                occupancy;
  logic [1:0]                tail;

  assign tail            = head + occupancy[1:0];
  assign writeback_ready = (occupancy != 3'(ENTRIES));

  // Newest entry of a connection: {hit, index}
  function automatic logic [2:0] find(input logic [ENTRIES-1:0] valid, input logic [ENTRIES-1:0][7:0] conn,
                                      input logic [1:0] oldest, input logic [7:0] target);
    logic [2:0] result;
    logic [1:0] index;
    result = '0;
    for (int age = 0; age < ENTRIES; age++) begin
      index = oldest + 2'(age);
      if (valid[index] && conn[index] == target) begin
        result = {1'b1, index};
      end
    end
    return result;
  endfunction

  logic [7:0] port_conn;
  logic [2:0] word;
  logic [2:0] read_hit;
  logic [2:0] port_hit;
  logic       port_pending;

  assign port_conn = context_address[10:3];
  assign word      = context_address[2:0];
  assign read_hit  = find(entry_valid, entry_conn, head, read_conn);
  assign port_hit  = find(entry_valid, entry_conn, head, port_conn);

  always_comb begin
    port_pending = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && !entry_complete[index] && entry_conn[index] == port_conn) begin
        port_pending = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_READ,
    PORT_WRITE,
    PORT_DONE
  } port_state_e;

  typedef enum logic [1:0] {
    NEXT_EMPTY,
    NEXT_ARRIVE,
    NEXT_HOLD
  } next_state_e;

  port_state_e  port_state;
  logic [5:0]   port_wait;
  logic         urgent;
  logic         ignored;
  logic         live;
  logic         port_hazard;
  logic         setup_busy;
  logic         stage_target;
  logic         next_target;
  logic         held_write;
  logic         head_hit;
  logic         port_start;
  logic         port_quick;
  logic         port_sram;
  logic         port_keep;
  logic [23:0]  port_override;
  logic         stage_commit;
  logic         next_commit;
  logic         drain;
  logic         setup;
  logic [255:0] port_context;
  logic [255:0] merged;
  next_state_e  next_state;
  logic         next_busy;
  logic [7:0]   next_conn;
  logic         next_hit;
  logic [255:0] next_hold;
  logic         next_dirty;
  logic         active_drop;
  logic         stage_patched;
  logic         stage_stale;
  logic [23:0]  stage_consumer;
  logic         pending_valid;
  logic         pending_read;
  logic [7:0]   pending_conn;
  logic [23:0]  pending_consumer;
  logic         pending_load;
  logic         pending_other;
  logic         pending_free;
  logic         pending_go;

  // An access that has waited 32 cycles holds off new segments until it is done. A
  // consumer offset that the stage has not seen ends its segment at the next boundary,
  // so that the following segment loads the offset.
  assign urgent        = port_wait[5];
  assign hold_segments = urgent || stage_stale;
  assign next_busy = (next_state != NEXT_EMPTY);
  assign ignored   = context_write && (word >= 3'd3);
  assign setup     = context_write && (word == 3'd0 || word == 3'd1);

  // The address and enable follow the requests, not the grant, which comes late. A read
  // that is not granted reads in vain and leaves no state.
  logic drain_ready;
  logic drain_first;
  logic engine_first;

  assign drain_ready  = entry_valid[head] && entry_complete[head];
  assign drain_first  = drain_ready && (occupancy == 3'(ENTRIES));
  assign engine_first = read_request && !urgent;

  assign read_grant = engine_first && !drain_first && !next_busy && (port_state != PORT_WRITE) && !pending_read
                      && !(active_valid && active_conn == read_conn)
                      && !((port_state == PORT_READ) && context_write && port_conn == read_conn);

  // Reads and consumer offset writes go to the newest copy at once. Setup writes wait
  // until no copy of the connection is in flight.
  assign live         = !context_write || (word == 3'd2);
  assign port_hazard  = (read_grant && read_conn == port_conn)
                        || (next_state == NEXT_ARRIVE && !next_hit && next_conn == port_conn);
  assign setup_busy   = (active_valid && active_conn == port_conn) || port_pending
                        || (next_busy && next_conn == port_conn)
                        || (read_grant && read_conn == port_conn);
  assign stage_target = active_valid && active_conn == port_conn && !active_drop;
  assign next_target  = next_busy && next_conn == port_conn && next_hold[0];
  assign held_write   = context_write && (stage_target || next_target);
  assign head_hit     = drain_ready && (port_hit[1:0] == head);

  assign port_start = (port_state == PORT_IDLE) && context_request && !ignored
                      && (live ? !port_hazard : !setup_busy) && !pending_other;
  assign port_quick = port_start && ((port_hit[2] && !setup && !(context_write && head_hit)) || held_write);

  assign drain     = drain_ready && (port_state != PORT_WRITE) && !pending_read && (drain_first || !engine_first);
  assign port_sram = port_start && !port_hit[2] && !held_write && !engine_first && !drain_ready && !pending_valid;

  assign stage_commit = port_start && context_write && stage_target;
  assign next_commit  = port_start && context_write && next_target && !stage_target;

  // Consumer offset that a read takes from the stage's or the next-context copy
  always_comb begin
    port_keep     = 1'b0;
    port_override = next_hold[87:64];
    if (word == 3'd2 && stage_target && stage_patched) begin
      port_keep     = 1'b1;
      port_override = stage_consumer;
    end else if (word == 3'd2 && next_busy && next_conn == port_conn && next_dirty) begin
      port_keep = 1'b1;
    end
  end

  function automatic logic [255:0] merge(input logic [255:0] old, input logic is_setup, input logic [2:0] index,
                                         input logic [27:0] value);
    logic [255:0] result;
    result = old;
    if (is_setup) begin
      result = old & NAMED;
    end
    case (index)
      3'd0: result[8:0]   = value[8:0];
      3'd1: result[59:32] = value[27:0];
      3'd2: result[87:64] = value[23:0];
      default: ;
    endcase
    return result;
  endfunction

  assign merged = merge(port_context, setup, word, context_write_data[27:0]);

  always_comb begin
    sram_write_data = entry_context[head];
    if (pending_read) begin
      sram_write_data        = sram_read_data;
      sram_write_data[87:64] = pending_consumer;
    end
    if (port_state == PORT_WRITE) begin
      sram_write_data = merged;
    end
    sram_write  = (port_state == PORT_WRITE) || pending_read || drain;
    sram_enable = (port_state == PORT_WRITE) || pending_read || drain_ready || engine_first
                  || ((port_state == PORT_IDLE) && context_request) || pending_valid;
    if (port_state == PORT_WRITE) begin
      sram_address = port_conn;
    end else if (pending_read) begin
      sram_address = pending_conn;
    end else if (drain_first) begin
      sram_address = entry_conn[head];
    end else if (engine_first) begin
      sram_address = read_conn;
    end else if (drain_ready) begin
      sram_address = entry_conn[head];
    end else if (pending_valid) begin
      sram_address = pending_conn;
    end else begin
      sram_address = port_conn;
    end
  end

  // --------------------------------------------------------------------------
  // AHB access
  // --------------------------------------------------------------------------

  logic        acknowledge;
  logic [31:0] reply;

  always_ff @(posedge clock) begin
    if (reset) begin
      port_state  <= PORT_IDLE;
      port_wait   <= '0;
      acknowledge <= 1'b0;
      setup_valid <= 1'b0;
    end else begin
      acknowledge <= 1'b0;
      setup_valid <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (context_request && ignored) begin
            acknowledge <= 1'b1;
            port_state  <= PORT_DONE;
          end else if (port_quick) begin
            acknowledge <= 1'b1;
            setup_valid <= setup;
            port_state  <= PORT_DONE;
          end else if (port_sram) begin
            port_state <= PORT_READ;
          end
          if (context_request && !urgent) begin
            port_wait <= port_wait + 6'd1;
          end
        end
        PORT_READ: begin
          port_wait <= '0;
          if (context_write) begin
            port_state <= PORT_WRITE;
          end else begin
            acknowledge <= 1'b1;
            port_state  <= PORT_DONE;
          end
        end
        PORT_WRITE: begin
          acknowledge <= 1'b1;
          setup_valid <= setup;
          port_state  <= PORT_DONE;
        end
        default: begin
          port_wait  <= '0;
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Register bank clock gates
  logic port_context_clock;

  pfe_clock_gate u_port_context_clock_gate (
    .clock       (clock),
    .enable      (port_state == PORT_READ),
    .test_enable (scan_en),
    .gated_clock (port_context_clock)
  );

  always_ff @(posedge port_context_clock) begin
    port_context <= sram_read_data;
  end

  // Reply and setup connection
  logic reply_select;
  logic reply_clock;
  logic reply_kept;

  assign reply_select = ((port_state == PORT_READ) && !reply_kept) || port_start;

  pfe_clock_gate u_reply_clock_gate (
    .clock       (clock),
    .enable      (reply_select),
    .test_enable (scan_en),
    .gated_clock (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    if (port_state == PORT_READ) begin
      reply        <= sram_read_data[32*word +: 32];
    end else if (port_keep) begin
      reply        <= {8'd0, port_override};
    end else if (port_quick) begin
      reply        <= entry_context[port_hit[1:0]][32*word +: 32];
    end
    if (port_start) begin
      setup_conn <= port_conn;
      reply_kept <= port_keep;
    end
  end

  assign context_acknowledge = acknowledge;
  assign context_read_data   = reply;

  // --------------------------------------------------------------------------
  // Consumer offset store
  // --------------------------------------------------------------------------

  // A consumer offset write answered from a copy in flight is also stored in the SRAMs by a
  // read-modify-write of its own, in the first cycle that the engine and the drain leave
  // free. The write takes the read data in the next cycle, so no other write can come
  // between them. A write of another connection waits until the store is done.
  assign pending_load  = port_quick && context_write && !reset;
  assign pending_other = context_write && pending_valid && (pending_conn != port_conn);
  assign pending_free  = !engine_first && !drain_ready;
  assign pending_go    = pending_valid && !pending_read && pending_free;

  // The store must survive a core reset. In reset the valid bit clears only in a cycle in
  // which the read goes out or the write is done, and every other requester is idle from the
  // second cycle of a reset, which also gives the bit a value at power-up.
  always_ff @(posedge clock) begin
    pending_read <= pending_go;
    if (pending_load) begin
      pending_valid <= 1'b1;
    end else if (pending_read || (reset && pending_free)) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (pending_load) begin
      pending_conn     <= port_conn;
      pending_consumer <= context_write_data[23:0];
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid    <= '0;
      entry_complete <= '0;
      head           <= '0;
      finish         <= '0;
      occupancy      <= '0;
    end else begin
      if (drain) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (writeback_valid && writeback_ready) begin
        entry_valid[tail]    <= 1'b1;
        entry_complete[tail] <= 1'b0;
      end
      if (complete_valid) begin
        entry_complete[finish] <= 1'b1;
        finish <= finish + 2'd1;
      end
      occupancy <= occupancy + 3'(writeback_valid && writeback_ready) - 3'(drain);
    end
  end

  // Copy of the consumer offset for the connection in the stage. It is stale in the stage
  // when written after the take, and the write-back then takes it.
  logic         writeback_take;
  logic [255:0] writeback_patched;

  assign writeback_take = writeback_valid && writeback_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_patched <= 1'b0;
      stage_stale   <= 1'b0;
      next_dirty    <= 1'b0;
    end else begin
      if (writeback_take) begin
        stage_patched <= 1'b0;
        stage_stale   <= 1'b0;
      end
      if (next_commit) begin
        next_dirty <= 1'b1;
      end
      if (next_take) begin
        stage_patched <= next_dirty || next_commit;
        stage_stale   <= next_commit;
        next_dirty    <= 1'b0;
      end
      if (stage_commit && !writeback_take) begin
        stage_patched <= 1'b1;
        stage_stale   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (next_take) begin
      stage_consumer <= next_commit ? context_write_data[23:0] : next_hold[87:64];
      active_drop    <= !next_context[0];
    end
    if (stage_commit) begin
      stage_consumer <= context_write_data[23:0];
    end
  end

  always_comb begin
    writeback_patched = writeback_context;
    if (stage_commit) begin
      writeback_patched[87:64] = context_write_data[23:0];
    end else if (stage_stale) begin
      writeback_patched[87:64] = stage_consumer;
    end
  end

  // Each entry has two gates. The late fields (producer at 119:96, remainder and drop flag
  // at 160:128) also load at completion; the rest loads only at the write-back and the AHB
  // merge. The out-of-step flag at 161 is a bank of its own and keeps the ungated clock.
  // A consumer offset write merges into every entry of its connection, not only the newest,
  // so that no older entry can return an earlier offset to the SRAMs after the store.
  logic port_merge;

  assign port_merge = port_quick && context_write;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         tail_write;
    logic         finish_write;
    logic         port_write;
    logic         entry_select;
    logic         entry_late_select;
    logic         entry_step_select;
    logic         entry_clock;
    logic         entry_late_clock;
    logic [255:0] written;
    logic [197:0] early;
    logic [56:0]  late;
    logic         stepped;
    logic [7:0]   conn;

    assign tail_write   = writeback_valid && writeback_ready && (tail == 2'(index));
    assign finish_write = complete_valid && (finish == 2'(index));
    assign port_write   = port_merge && entry_valid[index] && (conn == port_conn);

    assign entry_select      = tail_write || port_write;
    assign entry_late_select = tail_write || finish_write || port_write;
    assign entry_step_select = tail_write || (finish_write && complete_out_of_step) || port_write;

    // Value of a load: the write-back or the AHB merge, then the completion's late fields
    always_comb begin
      written = writeback_patched;
      if (port_write) begin
        written        = entry_context[index];
        written[87:64] = context_write_data[23:0];
      end
      if (finish_write) begin
        written[119:96]  = complete_producer;
        written[159:128] = complete_remainder;
        written[160]     = complete_dropped;
        if (complete_out_of_step) begin
          written[161] = 1'b1;
        end
      end
    end

    pfe_clock_gate u_entry_clock_gate (
      .clock       (clock),
      .enable      (entry_select),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    pfe_clock_gate u_entry_late_clock_gate (
      .clock       (clock),
      .enable      (entry_late_select),
      .test_enable (scan_en),
      .gated_clock (entry_late_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (tail_write) begin
        conn <= writeback_conn;
      end
      early <= {written[255:162], written[127:120], written[95:0]};
    end

    always_ff @(posedge entry_late_clock) begin
      late <= {written[160:128], written[119:96]};
    end

    always_ff @(posedge clock) begin
      if (entry_step_select) begin
        stepped <= written[161];
      end
    end

    assign entry_conn[index]    = conn;
    assign entry_context[index] = {early[197:104], stepped, late[56:24], early[103:96], late[23:0], early[95:0]};
  end

  // --------------------------------------------------------------------------
  // Next context
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      next_state <= NEXT_EMPTY;
    end else begin
      case (next_state)
        NEXT_EMPTY:  if (read_grant) next_state <= NEXT_ARRIVE;
        NEXT_ARRIVE: next_state <= next_take ? NEXT_EMPTY : NEXT_HOLD;
        NEXT_HOLD:   if (next_take) next_state <= NEXT_EMPTY;
        default:     next_state <= NEXT_EMPTY;
      endcase
    end
  end

  // A read that finds its connection's entry before the late fields have come waits for
  // them, and takes them from the completion as the entry does
  logic       next_wait;
  logic [1:0] next_entry;
  logic       next_forward;
  logic       read_forward;

  assign read_forward = read_grant && read_hit[2] && complete_valid && (finish == read_hit[1:0]);
  assign next_forward = next_wait && complete_valid && (finish == next_entry);

  always_ff @(posedge clock) begin
    if (reset) begin
      next_wait <= 1'b0;
    end else if (read_grant) begin
      next_wait <= read_hit[2] && !entry_complete[read_hit[1:0]] && !read_forward;
    end else if (next_forward) begin
      next_wait <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (read_grant) begin
      next_entry <= read_hit[1:0];
    end
  end

  // Next context registers
  logic next_select;
  logic next_clock;

  assign next_select = read_grant || (next_state == NEXT_ARRIVE && !next_hit) || next_forward || next_commit;

  pfe_clock_gate u_next_clock_gate (
    .clock       (clock),
    .enable      (next_select),
    .test_enable (scan_en),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (read_grant) begin
      next_conn <= read_conn;
      next_hit  <= read_hit[2];
    end
    if (read_grant && read_hit[2]) begin
      next_hold <= entry_context[read_hit[1:0]];
    end else if (next_state == NEXT_ARRIVE && !next_hit) begin
      next_hold <= sram_read_data;
    end
    if (next_commit) begin
      next_hold[87:64] <= context_write_data[23:0];
    end
    if (read_forward || next_forward) begin
      next_hold[119:96]  <= complete_producer;
      next_hold[159:128] <= complete_remainder;
      next_hold[160]     <= complete_dropped;
      if (complete_out_of_step) begin
        next_hold[161] <= 1'b1;
      end
    end
  end

  // A completion in the cycle of the take passes straight to the stage. Its fields are
  // placed ahead of the SRAM select, so the SRAM read path keeps its depth.
  logic [255:0] next_held;

  always_comb begin
    next_held = next_hold;
    if (next_wait) begin
      next_held[119:96]  = complete_producer;
      next_held[159:128] = complete_remainder;
      next_held[160]     = complete_dropped;
      next_held[161]     = next_hold[161] || complete_out_of_step;
    end
  end

  assign next_valid   = next_busy && (!next_wait || next_forward);
  assign next_context = (next_state == NEXT_ARRIVE && !next_hit) ? sram_read_data : next_held;

endmodule
