// ============================================================================
// pfe_place.sv : host-alignment merge, credits and link register
// ============================================================================

module pfe_place
  import pfe_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  run_t         in_run,

  output logic         dma_valid,
  output logic [255:0] dma_data,
  output logic [31:0]  dma_strb,
  output logic [34:0]  dma_addr,
  output logic         dma_ring,
  output logic [7:0]   dma_conn,
  output logic [9:0]   dma_tag,
  output logic [1:0]   dma_end_valid,
  output logic [4:0]   dma_end_lane0,
  output logic [4:0]   dma_end_lane1,
  output logic [7:0]   dma_end_status0,
  output logic [7:0]   dma_end_status1,
  input  logic         dma_credit,
  output logic         dma_link_up,

  output logic [1:0]   event_pdus,
  output logic [1:0]   event_header_errors,
  output logic [1:0]   event_data_errors,
  output logic [1:0]   event_tag_invalid,
  output logic [1:0]   event_buffer_overruns,
  output logic         event_direct_beat,
  output logic         event_ring_beat,
  output logic         event_credit_wait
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

  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Run decode
  // --------------------------------------------------------------------------

  logic         take;
  logic [4:0]   start_lane;
  logic [5:0]   length;
  logic [5:0]   tail;
  logic [5:0]   last;
  logic [5:0]   end_last;
  logic [4:0]   shift;
  logic         byte_run;
  logic         status_run;
  logic         active;
  logic         completes;
  logic         spans;
  logic         end_spans;
  logic         first_end;
  logic         second_end;
  logic [9:0]   run_tag;
  logic [39:0]  next_address;
  logic [31:0]  first_mask;
  logic [31:0]  second_mask;
  logic [255:0] rotated;

  assign take       = in_valid && in_ready;
  assign start_lane = in_run.addr[4:0];
  assign length     = in_run.hi - {1'b0, in_run.lo};
  assign tail       = {1'b0, start_lane} + length;
  assign last       = tail - 6'd1;
  assign end_last   = {1'b0, start_lane} + in_run.end_hi - {1'b0, in_run.lo} - 6'd1;
  assign shift      = start_lane - in_run.lo;
  assign byte_run   = length != 6'd0;
  assign status_run = !byte_run && in_run.end_valid;
  assign active     = take && (byte_run || status_run);

  // A byte run that reaches lane 31 completes its first line, and one that
  // goes past it starts the next line. The PDU end lies in the line that
  // holds the end lane, which is the run's last lane unless a header follows.
  assign completes  = tail[5];
  assign spans      = last[5];
  assign end_spans  = end_last[5];
  assign first_end  = in_run.end_valid && !end_spans;
  assign second_end = in_run.end_valid && end_spans;

  assign run_tag      = in_run.ring ? 10'd0 : in_run.tag;
  assign next_address = in_run.addr + {34'd0, length};

  // Host lanes of the run in its first and second line
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      first_mask[lane]  = 6'(lane) >= {1'b0, start_lane} && 6'(lane) < tail;
      second_mask[lane] = spans && 5'(lane) < tail[4:0];
    end
  end

  // Rotate to host alignment, low shift bits first
  always_comb begin
    rotated = in_run.data;
    for (int step = 0; step < 5; step++) begin
      if (shift[step]) begin
        rotated = (rotated << (8 << step)) | (rotated >> (256 - (8 << step)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partial line
  // --------------------------------------------------------------------------

  logic         partial_valid;
  logic         partial_aged;
  link_beat_t   partial;
  logic [4:0]   partial_lane;
  logic         continues;
  logic [1:0]   base_ends;
  link_beat_t   first_line;
  link_beat_t   new_beat;
  logic         flush_old;
  logic         push_new;
  logic         queue_full;
  logic [COUNT_BITS-1:0] queue_count;

  // A third end in one beat cannot come from legal traffic, but it would
  // have no slot, so the partial line is sent first and the run starts anew
  assign continues = partial_valid && byte_run
                  && in_run.addr == {partial.line_address, partial_lane}
                  && in_run.ring == partial.ring
                  && in_run.conn == partial.conn
                  && run_tag == partial.tag
                  && !(partial.end_valid[1] && first_end);

  // First line of the run, merged onto the partial line when it continues it
  assign base_ends = continues ? partial.end_valid : 2'b00;

  always_comb begin
    first_line              = partial;
    first_line.line_address = in_run.addr[39:5];
    first_line.ring         = in_run.ring;
    first_line.conn         = in_run.conn;
    first_line.tag          = run_tag;
    first_line.strb         = (continues ? partial.strb : 32'd0) | first_mask;
    for (int lane = 0; lane < 32; lane++) begin
      if (first_mask[lane]) begin
        first_line.data[8*lane +: 8] = rotated[8*lane +: 8];
      end
    end
    first_line.end_valid = first_end ? {base_ends[0], 1'b1} : base_ends;
    if (!base_ends[0]) begin
      first_line.end_lane0   = end_last[4:0];
      first_line.end_status0 = in_run.end_status;
    end
    if (!base_ends[1]) begin
      first_line.end_lane1   = end_last[4:0];
      first_line.end_status1 = in_run.end_status;
    end
  end

  // Completed first line or status beat
  always_comb begin
    new_beat = first_line;
    if (status_run) begin
      new_beat.strb        = 32'd0;
      new_beat.ring        = 1'b1;
      new_beat.tag         = 10'd0;
      new_beat.end_valid   = 2'b01;
      new_beat.end_lane0   = start_lane;
      new_beat.end_status0 = in_run.end_status;
    end
  end

  assign queue_full = queue_count == COUNT_BITS'(DEPTH);
  assign flush_old  = partial_valid && (active ? !continues : partial_aged && !queue_full);
  assign push_new   = active && (status_run || completes || (continues && partial_aged));

  always_ff @(posedge clock) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_aged  <= 1'b0;
    end else if (active) begin
      partial_valid <= byte_run && (spans || !(completes || (continues && partial_aged)));
      partial_aged  <= continues && !completes;
    end else begin
      partial_valid <= partial_valid && !flush_old;
      partial_aged  <= partial_valid;
    end
  end

  // Partial line bank
  logic partial_select;
  logic partial_clock;

  assign partial_select = take && byte_run;

  pfe_clock_gate u_partial_clock_gate (
    .clock       (clock),
    .enable      (partial_select),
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
    partial.ring         <= in_run.ring;
    partial.conn         <= in_run.conn;
    partial.tag          <= run_tag;
    if (spans) begin
      partial.strb        <= second_mask;
      partial.end_valid   <= {1'b0, second_end};
      partial.end_lane0   <= end_last[4:0];
      partial.end_status0 <= in_run.end_status;
    end else begin
      partial.strb        <= first_line.strb;
      partial.end_valid   <= first_line.end_valid;
      partial.end_lane0   <= first_line.end_lane0;
      partial.end_lane1   <= first_line.end_lane1;
      partial.end_status0 <= first_line.end_status0;
      partial.end_status1 <= first_line.end_status1;
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  link_beat_t              queue [DEPTH];
  link_beat_t              head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] new_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    queue_empty;
  logic                    offered;
  logic                    bypass;
  logic                    send;
  logic                    queue_old;
  logic                    queue_new;
  logic [5:0]              credits;
  logic                    credit_pulse;

  // Two free places cover the worst run, a flush and a beat of its own
  assign in_ready = queue_count < COUNT_BITS'(DEPTH - 1);

  // With the queue empty the first beat of the cycle goes straight to the
  // link register, which keeps the two-cycle wait within the latency budget
  assign queue_empty = queue_count == '0;
  assign offered     = flush_old || push_new;
  assign bypass      = queue_empty && offered && credits != 6'd0;
  assign send        = (!queue_empty || offered) && credits != 6'd0;
  assign queue_old   = flush_old && !bypass;
  assign queue_new   = push_new && !(bypass && !flush_old);
  assign new_pointer = write_pointer + POINTER_BITS'(queue_old);

  // Queue entry banks
  logic [DEPTH-1:0] queue_select;
  logic [DEPTH-1:0] queue_clock;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue_entry
    assign queue_select[entry] = (queue_old && write_pointer == POINTER_BITS'(entry))
                              || (queue_new && new_pointer == POINTER_BITS'(entry));

    pfe_clock_gate u_queue_clock_gate (
      .clock       (clock),
      .enable      (queue_select[entry]),
      .test_enable (scan_en),
      .gated_clock (queue_clock[entry])
    );

    link_beat_t beat;

    always_ff @(posedge queue_clock[entry]) begin
      if (queue_old && write_pointer == POINTER_BITS'(entry)) begin
        beat <= partial;
      end else begin
        beat <= new_beat;
      end
    end

    assign queue[entry] = beat;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(queue_old) + POINTER_BITS'(queue_new);
      read_pointer  <= read_pointer + POINTER_BITS'(send && !bypass);
      queue_count   <= queue_count + COUNT_BITS'(queue_old) + COUNT_BITS'(queue_new)
                     - COUNT_BITS'(send && !bypass);
    end
  end

  // --------------------------------------------------------------------------
  // Credits and link start
  // --------------------------------------------------------------------------

  logic [4:0]   link_timer;

  always_ff @(posedge clock) begin
    if (reset) begin
      link_timer   <= 5'd0;
      dma_link_up  <= 1'b0;
      credit_pulse <= 1'b0;
      credits      <= 6'd0;
    end else begin
      if (!dma_link_up) begin
        link_timer  <= link_timer + 5'd1;
        dma_link_up <= &link_timer;
      end
      credit_pulse <= dma_credit && dma_link_up;
      credits      <= credits + 6'(credit_pulse) - 6'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------

  // The wait event is registered to keep the run input off the counters'
  // path, so it lags the wait by one cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      dma_valid         <= 1'b0;
      event_credit_wait <= 1'b0;
    end else begin
      dma_valid         <= send;
      event_credit_wait <= (!queue_empty || offered) && credits == 6'd0;
    end
  end

  always_comb begin
    if (!queue_empty) begin
      head = queue[read_pointer];
    end else if (flush_old) begin
      head = partial;
    end else begin
      head = new_beat;
    end
  end

  // Link register bank
  logic link_clock;

  pfe_clock_gate u_link_clock_gate (
    .clock       (clock),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clock (link_clock)
  );

  always_ff @(posedge link_clock) begin
    dma_data        <= head.data;
    dma_strb        <= head.strb;
    dma_addr        <= head.line_address;
    dma_ring        <= head.ring;
    dma_conn        <= head.conn;
    dma_tag         <= head.tag;
    dma_end_lane0   <= head.end_lane0;
    dma_end_lane1   <= head.end_lane1;
    dma_end_status0 <= head.end_status0;
    dma_end_status1 <= head.end_status1;
  end

  // End slots are low whenever no beat is sent, so that no control output
  // is left unknown after reset
  always_ff @(posedge clock) begin
    if (reset) begin
      dma_end_valid <= 2'b00;
    end else if (send) begin
      dma_end_valid <= head.end_valid;
    end else begin
      dma_end_valid <= 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic [1:0]   sent_ends;

  assign sent_ends = dma_valid ? dma_end_valid : 2'b00;

  function automatic logic [1:0] ends_with(input logic [1:0] valid, input logic flag0,
                                           input logic flag1);
    return 2'(valid[0] && flag0) + 2'(valid[1] && flag1);
  endfunction

  assign event_pdus            = ends_with(sent_ends, 1'b1, 1'b1);
  assign event_header_errors   = ends_with(sent_ends, dma_end_status0[STATUS_HEADER_ERROR],
                                           dma_end_status1[STATUS_HEADER_ERROR]);
  assign event_data_errors     = ends_with(sent_ends, dma_end_status0[STATUS_DATA_ERROR],
                                           dma_end_status1[STATUS_DATA_ERROR]);
  assign event_tag_invalid     = ends_with(sent_ends, dma_end_status0[STATUS_TAG_INVALID],
                                           dma_end_status1[STATUS_TAG_INVALID]);
  assign event_buffer_overruns = ends_with(sent_ends, dma_end_status0[STATUS_BUFFER_OVERRUN],
                                           dma_end_status1[STATUS_BUFFER_OVERRUN]);
  assign event_direct_beat     = dma_valid && !dma_ring;
  assign event_ring_beat       = dma_valid && dma_ring;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Off until reset has acted, since a four-state start leaves reset unknown

  queue_bound : assert property (@(posedge clock) disable iff (reset !== 1'b0)
    int'(queue_count) + int'(queue_old) + int'(queue_new) <= DEPTH)
    else $error("link queue overflow");

  credit_bound : assert property (@(posedge clock) disable iff (reset !== 1'b0)
    !(credits == 6'd63 && credit_pulse && !send))
    else $error("credit count overflow");

endmodule
