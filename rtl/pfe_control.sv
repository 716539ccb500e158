// ============================================================================
// pfe_control.sv : register decode and requests to the framer
// ============================================================================

module pfe_control (
  input  logic              clock,
  input  logic              reset,
  input  logic              fab_reset,
  input  logic              scan_en,

  input  logic              request_toggle,
  input  logic              request_write,
  input  logic [15:0]       request_address,
  input  logic [31:0]       request_write_data,
  output logic              reply_toggle,
  output logic              reply_error,
  output logic [31:0]       reply_read_data,

  input  logic              link_up,
  input  logic              owner_valid,
  input  logic [7:0]        owner_conn,
  input  logic [4:0]        queue_count,
  output logic [15:0]       bound_beats,
  output logic [23:0]       bound_cycles,
  input  logic [15:0][31:0] counter_value,
  output logic [15:0]       counter_clear,

  output logic              context_request,
  output logic              context_write,
  output logic [10:0]       context_address,
  output logic [31:0]       context_write_data,
  input  logic              context_acknowledge,
  input  logic [31:0]       context_read_data,

  output logic              tag_request,
  output logic              tag_write,
  output logic [10:0]       tag_address,
  output logic [31:0]       tag_write_data,
  input  logic              tag_acknowledge,
  input  logic [31:0]       tag_read_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_STATUS        = 16'h0004;
  localparam logic [15:0] ADDRESS_RESYNC_BEATS  = 16'h0008;
  localparam logic [15:0] ADDRESS_RESYNC_CYCLES = 16'h000C;
  localparam logic [15:0] ADDRESS_COUNTER       = 16'h0100;
  localparam logic [15:0] ADDRESS_COUNTER_CLEAR = 16'h0200;
  localparam logic [2:0]  REGION_CONTEXT        = 3'd1;
  localparam logic [2:0]  REGION_TAG            = 3'd2;

  localparam logic [15:0] RESET_RESYNC_BEATS    = 16'h0400;
  localparam logic [23:0] RESET_RESYNC_CYCLES   = 24'h01_0000;

  logic        is_status;
  logic        is_beats;
  logic        is_cycles;
  logic        is_counter;
  logic        is_clear;
  logic        is_context;
  logic        is_tag;
  logic [31:0] local_read_data;

  assign is_status  = request_address == ADDRESS_STATUS;
  assign is_beats   = request_address == ADDRESS_RESYNC_BEATS;
  assign is_cycles  = request_address == ADDRESS_RESYNC_CYCLES;
  assign is_counter = request_address[15:6] == ADDRESS_COUNTER[15:6];
  assign is_clear   = request_address == ADDRESS_COUNTER_CLEAR;
  assign is_context = request_address[15:13] == REGION_CONTEXT;
  assign is_tag     = request_address[15:13] == REGION_TAG;

  always_comb begin
    local_read_data = '0;
    if (is_status) begin
      local_read_data = {11'd0, queue_count, owner_conn, 6'd0, owner_valid, link_up};
    end else if (is_beats) begin
      local_read_data = {16'd0, bound_beats};
    end else if (is_cycles) begin
      local_read_data = {8'd0, bound_cycles};
    end else if (is_counter) begin
      local_read_data = counter_value[request_address[5:2]];
    end
  end

  // --------------------------------------------------------------------------
  // Request handling
  // --------------------------------------------------------------------------

  // The request registers of the fabric side are stable from the toggle to
  // the reply, and fab_clk is a synchronous half of core_clk, so they are
  // sampled here directly.
  logic        busy;
  logic        discard;
  logic        job_toggle;
  logic        job_write;
  logic [10:0] job_address;
  logic [31:0] job_write_data;
  logic        start;
  logic        finish;
  logic        toggle_q;
  logic [31:0] read_data_q;

  assign start  = (request_toggle != toggle_q) & ~busy & ~fab_reset;
  assign finish = (context_request & context_acknowledge) | (tag_request & tag_acknowledge);

  // A fabric reset drops the reply of a framer access in flight and
  // returns the reply toggle to 0 with the fabric side's request toggle.
  always_ff @(posedge clock) begin
    if (reset) begin
      toggle_q        <= 1'b0;
      busy            <= 1'b0;
      discard         <= 1'b0;
      context_request <= 1'b0;
      tag_request     <= 1'b0;
    end else begin
      if (start) begin
        if (is_context) begin
          busy            <= 1'b1;
          context_request <= 1'b1;
        end else if (is_tag) begin
          busy        <= 1'b1;
          tag_request <= 1'b1;
        end else begin
          toggle_q <= request_toggle;
        end
      end
      if (finish) begin
        busy            <= 1'b0;
        discard         <= 1'b0;
        context_request <= 1'b0;
        tag_request     <= 1'b0;
        if (!discard && !fab_reset) begin
          toggle_q <= job_toggle;
        end
      end else if (busy && fab_reset) begin
        discard <= 1'b1;
      end
      if (fab_reset) begin
        toggle_q <= 1'b0;
      end
    end
  end

  // Register bank clock gate
  logic job_clock;

  pfe_clock_gate u_job_clock_gate (
    .clock       (clock),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (job_clock)
  );

  always_ff @(posedge job_clock) begin
    job_toggle     <= request_toggle;
    job_write      <= request_write;
    job_address    <= request_address[12:2];
    job_write_data <= request_write_data;
  end

  // Read data
  logic local_read;
  logic context_read;
  logic tag_read;
  logic read_data_load;
  logic read_data_clock;

  assign local_read     = start & ~is_context & ~is_tag;
  assign context_read   = context_request & context_acknowledge;
  assign tag_read       = tag_request & tag_acknowledge;
  assign read_data_load = reset | local_read | context_read | tag_read;

  pfe_clock_gate u_read_data_clock_gate (
    .clock       (clock),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (reset) begin
      read_data_q <= '0;
    end else if (local_read) begin
      read_data_q <= local_read_data;
    end else if (context_read) begin
      read_data_q <= context_read_data;
    end else begin
      read_data_q <= tag_read_data;
    end
  end

  assign reply_toggle    = toggle_q;
  assign reply_error     = 1'b0;
  assign reply_read_data = read_data_q;

  assign context_write      = job_write;
  assign context_address    = job_address;
  assign context_write_data = job_write_data;
  assign tag_write          = job_write;
  assign tag_address        = job_address;
  assign tag_write_data     = job_write_data;

  // --------------------------------------------------------------------------
  // Local registers
  // --------------------------------------------------------------------------

  logic local_write;
  logic bound_beats_load;
  logic bound_cycles_load;
  logic bound_beats_clock;
  logic bound_cycles_clock;

  assign local_write       = start & request_write;
  assign bound_beats_load  = reset | (local_write & is_beats);
  assign bound_cycles_load = reset | (local_write & is_cycles);

  pfe_clock_gate u_bound_beats_clock_gate (
    .clock       (clock),
    .enable      (bound_beats_load),
    .test_enable (scan_en),
    .gated_clock (bound_beats_clock)
  );

  pfe_clock_gate u_bound_cycles_clock_gate (
    .clock       (clock),
    .enable      (bound_cycles_load),
    .test_enable (scan_en),
    .gated_clock (bound_cycles_clock)
  );

  always_ff @(posedge bound_beats_clock) begin
    if (reset) begin
      bound_beats <= RESET_RESYNC_BEATS;
    end else begin
      bound_beats <= request_write_data[15:0];
    end
  end

  always_ff @(posedge bound_cycles_clock) begin
    if (reset) begin
      bound_cycles <= RESET_RESYNC_CYCLES;
    end else begin
      bound_cycles <= request_write_data[23:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      counter_clear <= '0;
    end else begin
      counter_clear <= (local_write && is_clear) ? request_write_data[15:0] : '0;
    end
  end

endmodule
