// ============================================================================
// pfe_ingress_read.sv : ingress FIFO read side and 512 to 256-bit split
// ============================================================================

module pfe_ingress_read
  import pfe_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,

  output logic [1:0]       sram_read_enable,
  output logic [1:0][5:0]  sram_read_address,
  input  logic [511:0]     sram_read_data,
  input  logic [64*17-1:0] sideband,

  input  logic [6:0]       write_gray,
  output logic [6:0]       read_gray,
  output logic             own_reset_request,
  input  logic             own_reset_acknowledge,
  input  logic             other_reset_request,
  output logic             other_reset_acknowledge,

  output logic             out_valid,
  input  logic             out_ready,
  output beat_t            out_beat,
  output logic             flush,
  output logic             stall
);

  // --------------------------------------------------------------------------
  // Sideband word of an entry
  // --------------------------------------------------------------------------

  localparam int SIDEBAND_BITS = 17;
  localparam int FIELD_CONN    = 0;
  localparam int FIELD_SIZE    = 8;
  localparam int FIELD_FIRST   = 15;
  localparam int FIELD_GAP     = 16;

  localparam logic [6:0] SIZE_MORE = 7'h7F;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic [6:0] write_gray_seen;
  logic       request_seen;
  logic       acknowledge_seen;

  pfe_sync #(
    .WIDTH (7)
  ) u_write_gray_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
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
  logic own_done;
  logic other_done;
  logic flush_q;
  logic armed_q;

  // The acknowledge of the write side's request falls only once the write
  // pointer is seen at zero, so that the write side's clear has arrived
  // before this side reads again. The own handshake closes on two low
  // samples of the acknowledge, which covers the skew between the
  // acknowledge and a new request when the write side is reset again.
  always_ff @(posedge clock) begin
    if (reset) begin
      request_q     <= 1'b1;
      open_q        <= 1'b1;
      acknowledge_q <= 1'b0;
    end else begin
      if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
      if (own_done) begin
        open_q <= 1'b0;
      end
      acknowledge_q <= request_seen | (acknowledge_q & (write_gray_seen != '0));
    end
  end

  always_ff @(posedge clock) begin
    acknowledge_seen_last <= acknowledge_seen;
  end

  assign own_done   = open_q & ~request_q & ~acknowledge_seen & ~acknowledge_seen_last;
  assign other_done = acknowledge_q & ~request_seen & (write_gray_seen == '0);
  assign hold       = open_q | acknowledge_q | request_seen;

  // Flush on the close of a handshake of either side. The handshakes open at the release
  // of this side's reset close with no flush, because the reset itself puts every
  // connection after a loss, and software may set connections up before they close.
  always_ff @(posedge clock) begin
    if (reset) begin
      flush_q <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      flush_q <= (own_done | other_done) & armed_q;
      armed_q <= armed_q | ~hold;
    end
  end

  assign own_reset_request       = request_q;
  assign other_reset_acknowledge = acknowledge_q;
  assign flush                   = flush_q;

  // --------------------------------------------------------------------------
  // Read pointer and entry stage
  // --------------------------------------------------------------------------

  logic [6:0] read_pointer;
  logic [6:0] read_gray_q;
  logic [5:0] read_next;
  logic       clear_pointer;
  logic       available;
  logic       fetched;
  logic       upper_valid;
  logic       take;
  logic       upper_done;
  logic       read_lower;
  logic       push;
  logic       skid_valid;

  logic [SIDEBAND_BITS-1:0] side;
  logic [6:0]               side_size;
  logic                     side_last;
  logic [6:0]               side_count;
  logic                     side_two;

  assign side       = sideband[SIDEBAND_BITS * read_pointer[5:0] +: SIDEBAND_BITS];
  assign side_size  = side[FIELD_SIZE +: 7];
  assign side_last  = side_size != SIZE_MORE;
  assign side_count = side_last ? side_size : 7'd64;
  assign side_two   = side_count > 7'd32;

  // The SRAMs of the lower half read the entry at the read pointer on every
  // edge, before the synchronized pointer shows it as written. A pointer
  // that arrives at that edge then qualifies the data already in their
  // output register, which saves the cycle of a read issued after the
  // pointer is seen. The write side writes an entry at the edge that
  // advances its pointer, so the read that the pointer qualifies trails the
  // write by at least one core cycle. The SRAMs of the upper half read an
  // entry as its lower half leaves and keep it until the upper half has
  // left, so no read decision waits for the sideband word.
  assign available  = (write_gray_seen != read_gray_q) & ~hold & ~reset;
  assign take       = fetched & available & ~upper_valid & ~skid_valid;
  assign upper_done = upper_valid & ~skid_valid;
  assign push       = take | upper_done;
  assign read_lower = ~hold & ~reset;
  assign read_next  = read_pointer[5:0] + 6'd1;

  // The pointer is kept through a reset of this side and cleared only
  // while the write side holds, so the write side never samples a jump
  // that is not a Gray step.
  assign clear_pointer = request_seen | (request_q & acknowledge_seen);

  always_ff @(posedge clock) begin
    if (clear_pointer) begin
      read_pointer <= '0;
      read_gray_q  <= '0;
    end else if (take) begin
      read_pointer <= read_pointer + 7'd1;
      read_gray_q  <= to_gray(read_pointer + 7'd1);
    end
  end

  assign sram_read_enable[0]  = read_lower;
  assign sram_read_address[0] = take ? read_next : read_pointer[5:0];
  assign sram_read_enable[1]  = take;
  assign sram_read_address[1] = read_pointer[5:0];
  assign read_gray            = read_gray_q;

  always_ff @(posedge clock) begin
    if (reset || hold) begin
      fetched     <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      fetched     <= read_lower;
      upper_valid <= (take & side_two) | (upper_valid & ~upper_done);
    end
  end

  // Upper half fields, taken with the lower half. The data stays in the
  // output register of the SRAMs until the next read.
  logic       entry_clock;
  logic [5:0] entry_upper_count;
  logic       entry_last;
  logic [7:0] entry_conn;
  logic       entry_gap;

  pfe_clock_gate u_entry_clock_gate (
    .clock       (clock),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_upper_count <= 6'(side_count - 7'd32);
    entry_last        <= side_last;
    entry_conn        <= side[FIELD_CONN +: 8];
    entry_gap         <= side[FIELD_GAP];
  end

  beat_t half;

  always_comb begin
    if (upper_valid) begin
      half.data  = sram_read_data[511:256];
      half.count = entry_upper_count;
      half.first = 1'b0;
      half.last  = entry_last;
      half.conn  = entry_conn;
      half.gap   = entry_gap;
    end else begin
      half.data  = sram_read_data[255:0];
      half.count = side_two ? 6'd32 : side_count[5:0];
      half.first = side[FIELD_FIRST];
      half.last  = side_last & ~side_two;
      half.conn  = side[FIELD_CONN +: 8];
      half.gap   = side[FIELD_GAP];
    end
    half.flush_mark = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Output register and skid
  // --------------------------------------------------------------------------

  // The entry stage waits on the skid register alone, so out_ready reaches
  // neither the SRAM read nor the pointers. out_ready does load the output
  // register, whose beat leaves straight from its flops.
  logic  out_valid_q;
  beat_t out_q;
  beat_t skid_q;

  always_ff @(posedge clock) begin
    if (reset || hold) begin
      out_valid_q <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (!out_valid_q || out_ready) begin
      out_valid_q <= skid_valid | push;
      skid_valid  <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Both banks load only with a beat, since the lower half's fields come
  // straight from the sideband words, which only push qualifies.
  always_ff @(posedge clock) begin
    if ((!out_valid_q || out_ready) && (skid_valid || push)) begin
      out_q <= skid_valid ? skid_q : half;
    end
    if (!skid_valid && push) begin
      skid_q <= half;
    end
  end

  assign out_valid = out_valid_q;
  assign out_beat  = out_q;
  assign stall     = out_valid_q & ~out_ready;

endmodule
