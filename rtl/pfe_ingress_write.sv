// ============================================================================
// pfe_ingress_write.sv : ingress FIFO write side on mac_rx_clk
// ============================================================================

module pfe_ingress_write (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             mac_rx_tvalid,
  output logic             mac_rx_tready,
  input  logic [511:0]     mac_rx_tdata,
  input  logic [63:0]      mac_rx_tkeep,
  input  logic             mac_rx_tlast,
  input  logic [7:0]       mac_rx_tid,
  input  logic             mac_rx_tuser,

  output logic             sram_write_enable,
  output logic [5:0]       sram_write_address,
  output logic [511:0]     sram_write_data,
  output logic [64*17-1:0] sideband,

  output logic [6:0]       write_gray,
  input  logic [6:0]       read_gray,
  output logic             own_reset_request,
  input  logic             own_reset_acknowledge,
  input  logic             other_reset_request,
  output logic             other_reset_acknowledge
);

  // --------------------------------------------------------------------------
  // Sideband word of an entry
  // --------------------------------------------------------------------------

  localparam int SIDEBAND_BITS = 17;
  localparam int FIELD_CONN    = 0;
  localparam int FIELD_SIZE    = 8;
  localparam int FIELD_FIRST   = 15;
  localparam int FIELD_GAP     = 16;

  // Every beat but the last of a segment holds 64 bytes, so the size field
  // gives the byte count of a last beat and SIZE_MORE for any other beat.
  localparam logic [6:0] SIZE_MORE = 7'h7F;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int index = 5; index >= 0; index--) begin
      result[index] = result[index + 1] ^ value[index];
    end
    return result;
  endfunction

  function automatic logic [6:0] byte_count(input logic [63:0] keep);
    logic [6:0] count;
    count = '0;
    for (int lane = 0; lane < 64; lane++) begin
      if (keep[lane]) begin
        count = 7'(lane + 1);
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic [6:0] read_gray_seen;
  logic       request_seen;
  logic       acknowledge_seen;

  pfe_sync #(
    .WIDTH (7)
  ) u_read_gray_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  pfe_sync u_request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (other_reset_request),
    .data_out (request_seen)
  );

  pfe_sync u_acknowledge_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (own_reset_acknowledge),
    .data_out (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------

  logic request_q;
  logic open_q;
  logic acknowledge_q;
  logic acknowledge_seen_last;
  logic hold;

  // The acknowledge of the read side's request falls only once the read
  // pointer is seen at zero, so that the read side's clear has arrived
  // before this side uses the pointer again. Its own handshake closes on
  // two low samples of the acknowledge, which covers the skew between the
  // acknowledge and a new request when the read side is reset again.
  always_ff @(posedge clock) begin
    if (reset) begin
      request_q     <= 1'b1;
      open_q        <= 1'b1;
      acknowledge_q <= 1'b0;
    end else begin
      if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
      if (!request_q && !acknowledge_seen && !acknowledge_seen_last) begin
        open_q <= 1'b0;
      end
      acknowledge_q <= request_seen | (acknowledge_q & (read_gray_seen != '0));
    end
  end

  always_ff @(posedge clock) begin
    acknowledge_seen_last <= acknowledge_seen;
  end

  assign hold = open_q | acknowledge_q | request_seen;

  assign own_reset_request       = request_q;
  assign other_reset_acknowledge = acknowledge_q;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                     ready_q;
  logic                     accept;
  logic                     held_valid;
  logic [511:0]             held_data;
  logic [SIDEBAND_BITS-1:0] held_sideband;
  logic                     in_segment;
  logic                     segment_gap;
  logic                     first_now;
  logic                     gap_now;

  assign accept    = mac_rx_tvalid & ready_q;
  assign first_now = ~in_segment;
  assign gap_now   = first_now ? mac_rx_tuser : segment_gap;

  // An accepted beat is written in the next cycle, and the register is
  // needed for that cycle alone, so it loads on every edge.
  always_ff @(posedge clock) begin
    held_data                      <= mac_rx_tdata;
    held_sideband[FIELD_CONN +: 8] <= mac_rx_tid;
    held_sideband[FIELD_SIZE +: 7] <= mac_rx_tlast ? byte_count(mac_rx_tkeep) : SIZE_MORE;
    held_sideband[FIELD_FIRST]     <= first_now;
    held_sideband[FIELD_GAP]       <= gap_now;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept & ~hold;
    end
  end

  // Segment tracking. The rest of a segment cut by a FIFO reset starts a
  // new segment. The core marks every connection's next segment as one
  // after a loss when the reset handshake ends, which covers the cut one.
  always_ff @(posedge clock) begin
    if (reset || hold) begin
      in_segment <= 1'b0;
    end else if (accept) begin
      in_segment <= ~mac_rx_tlast;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      segment_gap <= gap_now;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write and write pointer
  // --------------------------------------------------------------------------

  logic [6:0]                     write_pointer;
  logic [6:0]                     write_gray_q;
  logic                           write_now;
  logic                           clear_pointer;

  // Each entry is written on its own gated clock. The entries keep the
  // names of one array, which the sign-off crossing list gives, so the
  // lint warning on several clocks driving one signal is waived here.
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0][SIDEBAND_BITS-1:0] sideband_q;
  /* verilator lint_on MULTIDRIVEN */

  assign write_now = held_valid & ~hold & ~reset;

  // The pointer is kept through a reset of this side and cleared only
  // while the read side holds, so the read side never samples a jump that
  // is not a Gray step.
  assign clear_pointer = request_seen | (request_q & acknowledge_seen);

  always_ff @(posedge clock) begin
    if (clear_pointer) begin
      write_pointer <= '0;
      write_gray_q  <= '0;
    end else if (write_now) begin
      write_pointer <= write_pointer + 7'd1;
      write_gray_q  <= to_gray(write_pointer + 7'd1);
    end
  end

  // Sideband entry clock gates
  logic [63:0] sideband_load;
  logic [63:0] sideband_clock;

  for (genvar entry = 0; entry < 64; entry++) begin : g_sideband
    assign sideband_load[entry] = write_now & (write_pointer[5:0] == 6'(entry));

    pfe_clock_gate u_sideband_clock_gate (
      .clock       (clock),
      .enable      (sideband_load[entry]),
      .test_enable (scan_en),
      .gated_clock (sideband_clock[entry])
    );

    always_ff @(posedge sideband_clock[entry]) begin
      sideband_q[entry] <= held_sideband;
    end
  end

  assign sram_write_enable  = write_now;
  assign sram_write_address = write_pointer[5:0];
  assign sram_write_data    = held_data;
  assign sideband           = sideband_q;
  assign write_gray         = write_gray_q;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Entries written or held, against the read pointer as last seen
  logic [6:0] fill;

  assign fill = write_pointer + {6'd0, held_valid} - from_gray(read_gray_seen);

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~hold & (accept ? (fill < 7'd63) : (fill < 7'd64));
    end
  end

  assign mac_rx_tready = ready_q;

endmodule
