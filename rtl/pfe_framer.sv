// ============================================================================
// pfe_framer.sv : framing core, from marked beats to runs
// ============================================================================

module pfe_framer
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
  output logic         drop_valid,
  output logic [7:0]   drop_conn,

  input  logic         context_request,
  input  logic         context_write,
  input  logic [10:0]  context_address,
  input  logic [31:0]  context_write_data,
  output logic         context_acknowledge,
  output logic [31:0]  context_read_data,

  input  logic         tag_request,
  input  logic         tag_write,
  input  logic [10:0]  tag_address,
  input  logic [31:0]  tag_write_data,
  output logic         tag_acknowledge,
  output logic [31:0]  tag_read_data,

  output logic         event_segment,
  output logic         event_ring_drop,
  output logic [1:0]   event_lost_step,
  output logic         event_format_error,
  output logic         event_disabled_drop
);

  // --------------------------------------------------------------------------
  // Aligner and context
  // --------------------------------------------------------------------------

  logic         read_request;
  logic [7:0]   read_conn;
  logic         read_grant;
  logic         next_valid;
  logic [255:0] next_context;
  logic         next_take;
  logic         active_valid;
  logic [7:0]   active_conn;
  logic         hold_segments;
  logic         writeback_ready;
  logic         writeback_valid;
  logic [7:0]   writeback_conn;
  logic [255:0] writeback_context;
  logic         complete_valid;
  logic [23:0]  complete_producer;
  logic [31:0]  complete_remainder;
  logic         complete_dropped;
  logic         complete_out_of_step;
  logic         setup_valid;
  logic [7:0]   setup_conn;

  logic         header_iscsi;
  logic         header_digest;
  logic         data_digest;
  logic         capture;
  logic [255:0] capture_data;
  logic [5:0]   capture_lo;
  logic [5:0]   capture_count;
  logic [7:0]   capture_offset;
  logic         restart;
  logic [4:0]   restart_lo;
  logic [5:0]   restart_count;
  logic [8:0]   restart_length;
  logic         fields_load;
  logic [98:0]  fields_loaded;
  logic [98:0]  fields;
  logic [98:0]  fields_now;
  logic [8:0]   header_length;
  logic         decode_ends;
  logic         decode_header_digest;
  logic [7:0]   decode_pad;
  logic [19:0]  decode_data;
  logic [1:0]   decode_tail_pad;
  logic         decode_data_digest;
  logic [9:0]   decode_tag;
  logic         decode_lookup;
  logic         decode_invalid;
  logic         decode_fire;
  logic         checked_pass;
  logic         tag_soon;
  logic         tag_done;
  logic         tag_direct;
  logic         tag_invalid;
  logic         tag_overrun;
  logic [39:0]  tag_base;
  logic         lookup_valid;
  logic [9:0]   lookup_tag;
  logic [63:0]  lookup_data;

  logic         prep_load;
  logic [255:0] prep_aligned;
  logic [5:0]   prep_count;
  logic         prep_active;
  logic         prep_init;
  logic         prep_first;
  logic [31:0]  prep_remainder;
  logic         prep_two;
  logic [4:0]   prep_split;
  logic [255:0] prep_data;
  logic         loop_fire;
  logic [31:0]  remainder;
  logic         residue_match;

  pfe_aligner u_aligner (
    .clock                (clock),
    .reset                (reset),
    .flush                (flush),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_beat              (in_beat),
    .in_holding           (in_holding),
    .queued_valid         (queued_valid),
    .queued_first         (queued_first),
    .queued_conn          (queued_conn),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_run              (out_run),
    .want_valid           (want_valid),
    .want_conn            (want_conn),
    .want_iscsi           (want_iscsi),
    .want_header_digest   (want_header_digest),
    .want_data_digest     (want_data_digest),
    .read_request         (read_request),
    .read_conn            (read_conn),
    .read_grant           (read_grant),
    .next_valid           (next_valid),
    .next_context         (next_context),
    .next_take            (next_take),
    .active_valid         (active_valid),
    .active_conn          (active_conn),
    .hold_segments        (hold_segments),
    .writeback_ready      (writeback_ready),
    .writeback_valid      (writeback_valid),
    .writeback_conn       (writeback_conn),
    .writeback_context    (writeback_context),
    .complete_valid       (complete_valid),
    .complete_producer    (complete_producer),
    .complete_remainder   (complete_remainder),
    .complete_dropped     (complete_dropped),
    .complete_out_of_step (complete_out_of_step),
    .setup_valid          (setup_valid),
    .setup_conn           (setup_conn),
    .header_iscsi         (header_iscsi),
    .header_digest        (header_digest),
    .data_digest          (data_digest),
    .capture              (capture),
    .capture_data         (capture_data),
    .capture_lo           (capture_lo),
    .capture_count        (capture_count),
    .capture_offset       (capture_offset),
    .restart              (restart),
    .restart_lo           (restart_lo),
    .restart_count        (restart_count),
    .restart_length       (restart_length),
    .fields_load          (fields_load),
    .fields_loaded        (fields_loaded),
    .fields               (fields),
    .fields_now           (fields_now),
    .header_length        (header_length),
    .decode_ends          (decode_ends),
    .decode_header_digest (decode_header_digest),
    .decode_pad           (decode_pad),
    .decode_data          (decode_data),
    .decode_tail_pad      (decode_tail_pad),
    .decode_data_digest   (decode_data_digest),
    .decode_tag           (decode_tag),
    .decode_lookup        (decode_lookup),
    .decode_invalid       (decode_invalid),
    .decode_fire          (decode_fire),
    .checked_pass         (checked_pass),
    .tag_soon             (tag_soon),
    .tag_done             (tag_done),
    .tag_direct           (tag_direct),
    .tag_invalid          (tag_invalid),
    .tag_overrun          (tag_overrun),
    .tag_base             (tag_base),
    .prep_load            (prep_load),
    .prep_aligned         (prep_aligned),
    .prep_count           (prep_count),
    .prep_active          (prep_active),
    .prep_init            (prep_init),
    .prep_first           (prep_first),
    .prep_remainder       (prep_remainder),
    .prep_two             (prep_two),
    .prep_split           (prep_split),
    .prep_data            (prep_data),
    .loop_fire            (loop_fire),
    .remainder            (remainder),
    .residue_match        (residue_match),
    .event_segment        (event_segment),
    .event_ring_drop      (event_ring_drop),
    .event_lost_step      (event_lost_step),
    .event_format_error   (event_format_error),
    .event_disabled_drop  (event_disabled_drop)
  );

  pfe_context u_context (
    .clock               (clock),
    .reset               (reset),
    .scan_en             (scan_en),
    .read_request        (read_request),
    .read_conn           (read_conn),
    .read_grant          (read_grant),
    .next_valid          (next_valid),
    .next_context        (next_context),
    .next_take           (next_take),
    .active_valid        (active_valid),
    .active_conn         (active_conn),
    .hold_segments       (hold_segments),
    .writeback_ready     (writeback_ready),
    .writeback_valid     (writeback_valid),
    .writeback_conn      (writeback_conn),
    .writeback_context   (writeback_context),
    .complete_valid      (complete_valid),
    .complete_producer   (complete_producer),
    .complete_remainder  (complete_remainder),
    .complete_dropped    (complete_dropped),
    .complete_out_of_step (complete_out_of_step),
    .setup_valid         (setup_valid),
    .setup_conn          (setup_conn),
    .context_request     (context_request),
    .context_write       (context_write),
    .context_address     (context_address),
    .context_write_data  (context_write_data),
    .context_acknowledge (context_acknowledge),
    .context_read_data   (context_read_data)
  );

  assign drop_valid = setup_valid;
  assign drop_conn  = setup_conn;

  // --------------------------------------------------------------------------
  // Header, tags and digest
  // --------------------------------------------------------------------------

  pfe_header u_header (
    .clock                (clock),
    .reset                (reset),
    .scan_en              (scan_en),
    .iscsi                (header_iscsi),
    .header_digest        (header_digest),
    .data_digest          (data_digest),
    .capture              (capture),
    .data                 (capture_data),
    .lo                   (capture_lo),
    .count                (capture_count),
    .offset               (capture_offset),
    .restart              (restart),
    .restart_lo           (restart_lo),
    .restart_count        (restart_count),
    .restart_length       (restart_length),
    .load                 (fields_load),
    .load_fields          (fields_loaded),
    .fields               (fields),
    .fields_now           (fields_now),
    .header_length        (header_length),
    .decode_ends          (decode_ends),
    .decode_header_digest (decode_header_digest),
    .decode_pad           (decode_pad),
    .decode_data          (decode_data),
    .decode_tail_pad      (decode_tail_pad),
    .decode_data_digest   (decode_data_digest),
    .decode_tag           (decode_tag),
    .decode_lookup        (decode_lookup),
    .decode_invalid       (decode_invalid),
    .decode_fire          (decode_fire),
    .checked_pass         (checked_pass),
    .lookup_valid         (lookup_valid),
    .lookup_tag           (lookup_tag),
    .lookup_data          (lookup_data),
    .tag_soon             (tag_soon),
    .tag_done             (tag_done),
    .tag_direct           (tag_direct),
    .tag_invalid          (tag_invalid),
    .tag_overrun          (tag_overrun),
    .tag_base             (tag_base)
  );

  pfe_tags u_tags (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_tag      (lookup_tag),
    .lookup_data     (lookup_data),
    .tag_request     (tag_request),
    .tag_write       (tag_write),
    .tag_address     (tag_address),
    .tag_write_data  (tag_write_data),
    .tag_acknowledge (tag_acknowledge),
    .tag_read_data   (tag_read_data)
  );

  pfe_data_digest u_data_digest (
    .clock          (clock),
    .scan_en        (scan_en),
    .prep_load      (prep_load),
    .prep_aligned   (prep_aligned),
    .prep_count     (prep_count),
    .prep_active    (prep_active),
    .prep_init      (prep_init),
    .prep_first     (prep_first),
    .prep_remainder (prep_remainder),
    .prep_two       (prep_two),
    .prep_split     (prep_split),
    .prep_data      (prep_data),
    .loop_fire      (loop_fire),
    .remainder      (remainder),
    .residue_match  (residue_match)
  );

endmodule
