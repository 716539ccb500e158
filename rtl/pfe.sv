// ============================================================================
// pfe.sv : receive PDU framing and digest engine, top level
// ============================================================================

module pfe
  import pfe_pkg::*;
#(
  parameter int RESYNC_CHECKERS = 2
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         mac_rx_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         mac_rx_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic [511:0] mac_rx_tdata,
  input  logic [63:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic [7:0]   mac_rx_tid,
  input  logic         mac_rx_tuser,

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

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clock;
  logic fab_clock;
  logic mac_clock;
  logic core_reset;
  logic fab_reset;
  logic mac_reset;

  pfe_clock_mux u_core_clock_mux (
    .clock_in   (core_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (core_clock)
  );

  pfe_clock_mux u_fab_clock_mux (
    .clock_in   (fab_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (fab_clock)
  );

  pfe_clock_mux u_mac_clock_mux (
    .clock_in   (mac_rx_clk),
    .scan_clock (scan_clk),
    .scan_mode  (scan_mode),
    .clock_out  (mac_clock)
  );

  pfe_reset_sync u_core_reset_sync (
    .clock     (core_clock),
    .reset_n   (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  pfe_reset_sync u_fab_reset_sync (
    .clock     (fab_clock),
    .reset_n   (fab_rst_n),
    .scan_mode (scan_mode),
    .reset     (fab_reset)
  );

  pfe_reset_sync u_mac_reset_sync (
    .clock     (mac_clock),
    .reset_n   (mac_rx_rst_n),
    .scan_mode (scan_mode),
    .reset     (mac_reset)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Ingress FIFO
  // --------------------------------------------------------------------------

  logic             fifo_write_enable;
  logic [5:0]       fifo_write_address;
  logic [511:0]     fifo_write_data;
  logic [1:0]       fifo_read_enable;
  logic [1:0][5:0]  fifo_read_address;
  logic [511:0]     fifo_read_data;
  logic [64*17-1:0] fifo_sideband;
  logic [6:0]       write_gray;
  logic [6:0]       read_gray;
  logic             write_reset_request;
  logic             write_reset_acknowledge;
  logic             read_reset_request;
  logic             read_reset_acknowledge;

  pfe_ingress_write u_ingress_write (
    .clock                   (mac_clock),
    .reset                   (mac_reset),
    .scan_en                 (scan_en),
    .mac_rx_tvalid           (mac_rx_tvalid),
    .mac_rx_tready           (mac_rx_tready),
    .mac_rx_tdata            (mac_rx_tdata),
    .mac_rx_tkeep            (mac_rx_tkeep),
    .mac_rx_tlast            (mac_rx_tlast),
    .mac_rx_tid              (mac_rx_tid),
    .mac_rx_tuser            (mac_rx_tuser),
    .sram_write_enable       (fifo_write_enable),
    .sram_write_address      (fifo_write_address),
    .sram_write_data         (fifo_write_data),
    .sideband                (fifo_sideband),
    .write_gray              (write_gray),
    .read_gray               (read_gray),
    .own_reset_request       (write_reset_request),
    .own_reset_acknowledge   (read_reset_acknowledge),
    .other_reset_request     (read_reset_request),
    .other_reset_acknowledge (write_reset_acknowledge)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_fifo_sram
    pfe_sram_2clk_64x64 u_sram (
      .write_clock   (mac_clock),
      .write_enable  (fifo_write_enable),
      .write_address (fifo_write_address),
      .write_data    (fifo_write_data[64*bank +: 64]),
      .read_clock    (core_clock),
      .read_enable   (fifo_read_enable[bank / 4]),
      .read_address  (fifo_read_address[bank / 4]),
      .read_data     (fifo_read_data[64*bank +: 64])
    );
  end

  logic         ingress_valid;
  logic         ingress_ready;
  beat_t        ingress_beat;
  logic         fifo_flush;
  logic         fifo_stall;

  pfe_ingress_read u_ingress_read (
    .clock                   (core_clock),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .sram_read_enable        (fifo_read_enable),
    .sram_read_address       (fifo_read_address),
    .sram_read_data          (fifo_read_data),
    .sideband                (fifo_sideband),
    .write_gray              (write_gray),
    .read_gray               (read_gray),
    .own_reset_request       (read_reset_request),
    .own_reset_acknowledge   (write_reset_acknowledge),
    .other_reset_request     (write_reset_request),
    .other_reset_acknowledge (read_reset_acknowledge),
    .out_valid               (ingress_valid),
    .out_ready               (ingress_ready),
    .out_beat                (ingress_beat),
    .flush                   (fifo_flush),
    .stall                   (fifo_stall)
  );

  // --------------------------------------------------------------------------
  // Resync scanner
  // --------------------------------------------------------------------------

  logic         marked_valid;
  logic         marked_ready;
  marked_beat_t marked_beat;
  logic         marked_holding;
  logic         queued_valid;
  logic         queued_first;
  logic [7:0]   queued_conn;
  logic         want_valid;
  logic [7:0]   want_conn;
  logic         want_iscsi;
  logic         want_header_digest;
  logic         want_data_digest;
  logic         drop_valid;
  logic [7:0]   drop_conn;
  logic [15:0]  bound_beats;
  logic [23:0]  bound_cycles;
  logic         owner_valid;
  logic [7:0]   owner_conn;
  logic [4:0]   queue_count;
  logic         event_confirmed;
  logic         event_released;

  pfe_resync #(
    .CHECKERS (RESYNC_CHECKERS)
  ) u_resync (
    .clock              (core_clock),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .fifo_flush         (fifo_flush),
    .in_valid           (ingress_valid),
    .in_ready           (ingress_ready),
    .in_beat            (ingress_beat),
    .out_valid          (marked_valid),
    .out_ready          (marked_ready),
    .out_beat           (marked_beat),
    .holding            (marked_holding),
    .queued_valid       (queued_valid),
    .queued_first       (queued_first),
    .queued_conn        (queued_conn),
    .want_valid         (want_valid),
    .want_conn          (want_conn),
    .want_iscsi         (want_iscsi),
    .want_header_digest (want_header_digest),
    .want_data_digest   (want_data_digest),
    .drop_valid         (drop_valid),
    .drop_conn          (drop_conn),
    .bound_beats        (bound_beats),
    .bound_cycles       (bound_cycles),
    .owner_valid        (owner_valid),
    .owner_conn         (owner_conn),
    .queue_count        (queue_count),
    .event_confirmed    (event_confirmed),
    .event_released     (event_released)
  );

  // --------------------------------------------------------------------------
  // Framing, context and tags
  // --------------------------------------------------------------------------

  logic         run_valid;
  logic         run_ready;
  run_t         run;
  logic         context_request;
  logic         context_write;
  logic [10:0]  context_address;
  logic [31:0]  context_write_data;
  logic         context_acknowledge;
  logic [31:0]  context_read_data;
  logic         tag_request;
  logic         tag_write;
  logic [10:0]  tag_address;
  logic [31:0]  tag_write_data;
  logic         tag_acknowledge;
  logic [31:0]  tag_read_data;
  logic         event_segment;
  logic         event_ring_drop;
  logic [1:0]   event_lost_step;
  logic         event_format_error;
  logic         event_disabled_drop;

  pfe_framer u_framer (
    .clock               (core_clock),
    .reset               (core_reset),
    .flush               (fifo_flush),
    .scan_en             (scan_en),
    .in_valid            (marked_valid),
    .in_ready            (marked_ready),
    .in_beat             (marked_beat),
    .in_holding          (marked_holding),
    .queued_valid        (queued_valid),
    .queued_first        (queued_first),
    .queued_conn         (queued_conn),
    .out_valid           (run_valid),
    .out_ready           (run_ready),
    .out_run             (run),
    .want_valid          (want_valid),
    .want_conn           (want_conn),
    .want_iscsi          (want_iscsi),
    .want_header_digest  (want_header_digest),
    .want_data_digest    (want_data_digest),
    .drop_valid          (drop_valid),
    .drop_conn           (drop_conn),
    .context_request     (context_request),
    .context_write       (context_write),
    .context_address     (context_address),
    .context_write_data  (context_write_data),
    .context_acknowledge (context_acknowledge),
    .context_read_data   (context_read_data),
    .tag_request         (tag_request),
    .tag_write           (tag_write),
    .tag_address         (tag_address),
    .tag_write_data      (tag_write_data),
    .tag_acknowledge     (tag_acknowledge),
    .tag_read_data       (tag_read_data),
    .event_segment       (event_segment),
    .event_ring_drop     (event_ring_drop),
    .event_lost_step     (event_lost_step),
    .event_format_error  (event_format_error),
    .event_disabled_drop (event_disabled_drop)
  );

  // --------------------------------------------------------------------------
  // Placement link
  // --------------------------------------------------------------------------

  logic [1:0]   event_pdus;
  logic [1:0]   event_header_errors;
  logic [1:0]   event_data_errors;
  logic [1:0]   event_tag_invalid;
  logic [1:0]   event_buffer_overruns;
  logic         event_direct_beat;
  logic         event_ring_beat;
  logic         event_credit_wait;

  pfe_place u_place (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .in_valid              (run_valid),
    .in_ready              (run_ready),
    .in_run                (run),
    .dma_valid             (dma_valid),
    .dma_data              (dma_data),
    .dma_strb              (dma_strb),
    .dma_addr              (dma_addr),
    .dma_ring              (dma_ring),
    .dma_conn              (dma_conn),
    .dma_tag               (dma_tag),
    .dma_end_valid         (dma_end_valid),
    .dma_end_lane0         (dma_end_lane0),
    .dma_end_lane1         (dma_end_lane1),
    .dma_end_status0       (dma_end_status0),
    .dma_end_status1       (dma_end_status1),
    .dma_credit            (dma_credit),
    .dma_link_up           (dma_link_up),
    .event_pdus            (event_pdus),
    .event_header_errors   (event_header_errors),
    .event_data_errors     (event_data_errors),
    .event_tag_invalid     (event_tag_invalid),
    .event_buffer_overruns (event_buffer_overruns),
    .event_direct_beat     (event_direct_beat),
    .event_ring_beat       (event_ring_beat),
    .event_credit_wait     (event_credit_wait)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic              request_toggle;
  logic              request_write;
  logic [15:0]       request_address;
  logic [31:0]       request_write_data;
  logic              reply_toggle;
  logic              reply_error;
  logic [31:0]       reply_read_data;
  logic [15:0][1:0]  counter_add;
  logic [15:0]       counter_clear;
  logic [15:0][31:0] counter_value;

  pfe_ahb u_ahb (
    .clock              (fab_clock),
    .reset              (fab_reset),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .reply_toggle       (reply_toggle),
    .reply_error        (reply_error),
    .reply_read_data    (reply_read_data)
  );

  pfe_control u_control (
    .clock               (core_clock),
    .reset               (core_reset),
    .fab_reset           (fab_reset),
    .scan_en             (scan_en),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .reply_toggle        (reply_toggle),
    .reply_error         (reply_error),
    .reply_read_data     (reply_read_data),
    .link_up             (dma_link_up),
    .owner_valid         (owner_valid),
    .owner_conn          (owner_conn),
    .queue_count         (queue_count),
    .bound_beats         (bound_beats),
    .bound_cycles        (bound_cycles),
    .counter_value       (counter_value),
    .counter_clear       (counter_clear),
    .context_request     (context_request),
    .context_write       (context_write),
    .context_address     (context_address),
    .context_write_data  (context_write_data),
    .context_acknowledge (context_acknowledge),
    .context_read_data   (context_read_data),
    .tag_request         (tag_request),
    .tag_write           (tag_write),
    .tag_address         (tag_address),
    .tag_write_data      (tag_write_data),
    .tag_acknowledge     (tag_acknowledge),
    .tag_read_data       (tag_read_data)
  );

  // Counter events
  assign counter_add[COUNT_SEGMENTS]         = {1'b0, event_segment};
  assign counter_add[COUNT_PDUS]             = event_pdus;
  assign counter_add[COUNT_HEADER_ERRORS]    = event_header_errors;
  assign counter_add[COUNT_DATA_ERRORS]      = event_data_errors;
  assign counter_add[COUNT_TAG_INVALID]      = event_tag_invalid;
  assign counter_add[COUNT_BUFFER_OVERRUNS]  = event_buffer_overruns;
  assign counter_add[COUNT_RING_DROPS]       = {1'b0, event_ring_drop};
  assign counter_add[COUNT_LOST_STEP]        = event_lost_step;
  assign counter_add[COUNT_RESYNC_CONFIRMED] = {1'b0, event_confirmed};
  assign counter_add[COUNT_RESYNC_RELEASED]  = {1'b0, event_released};
  assign counter_add[COUNT_FORMAT_ERRORS]    = {1'b0, event_format_error};
  assign counter_add[COUNT_DISABLED_DROPS]   = {1'b0, event_disabled_drop};
  assign counter_add[COUNT_DIRECT_BEATS]     = {1'b0, event_direct_beat};
  assign counter_add[COUNT_RING_BEATS]       = {1'b0, event_ring_beat};
  assign counter_add[COUNT_STALL_CYCLES]     = {1'b0, fifo_stall};
  assign counter_add[COUNT_CREDIT_WAIT]      = {1'b0, event_credit_wait};

  pfe_counters u_counters (
    .clock (core_clock),
    .reset (core_reset),
    .add   (counter_add),
    .clear (counter_clear),
    .value (counter_value)
  );

endmodule
