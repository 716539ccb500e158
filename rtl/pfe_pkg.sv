// ============================================================================
// pfe_pkg.sv : shared types of the pfe pipeline
// ============================================================================

package pfe_pkg;

  // Beat after the FIFO read
  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   count;
    logic         first;
    logic         last;
    logic [7:0]   conn;
    logic         gap;
    logic         flush_mark;   // last beat kept at a FIFO reset
  } beat_t;

  // Beat after the scanner, with the resume mark of its connection
  typedef struct packed {
    beat_t        beat;
    logic         resume;
    logic [4:0]   resume_lane;
  } marked_beat_t;

  // Run from the aligner to placement. A PDU that ends in the run ends at
  // lane end_hi-1, which is the run's last lane unless a header follows it.
  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   lo;
    logic [5:0]   hi;
    logic         ring;
    logic [7:0]   conn;
    logic [9:0]   tag;
    logic [39:0]  addr;
    logic         end_valid;
    logic [5:0]   end_hi;
    logic [7:0]   end_status;
  } run_t;

  // Status bits of a PDU end
  localparam int STATUS_HEADER_ERROR   = 0;
  localparam int STATUS_DATA_ERROR     = 1;
  localparam int STATUS_TAG_INVALID    = 2;
  localparam int STATUS_BUFFER_OVERRUN = 3;
  localparam int STATUS_DIRECT         = 4;
  localparam int STATUS_RING_DROPPED   = 5;
  localparam int STATUS_ISCSI          = 6;
  localparam int STATUS_TRUNCATED      = 7;

  // Counter numbers
  localparam int COUNT_SEGMENTS        = 0;
  localparam int COUNT_PDUS            = 1;
  localparam int COUNT_HEADER_ERRORS   = 2;
  localparam int COUNT_DATA_ERRORS     = 3;
  localparam int COUNT_TAG_INVALID     = 4;
  localparam int COUNT_BUFFER_OVERRUNS = 5;
  localparam int COUNT_RING_DROPS      = 6;
  localparam int COUNT_LOST_STEP       = 7;
  localparam int COUNT_RESYNC_CONFIRMED = 8;
  localparam int COUNT_RESYNC_RELEASED = 9;
  localparam int COUNT_FORMAT_ERRORS   = 10;
  localparam int COUNT_DISABLED_DROPS  = 11;
  localparam int COUNT_DIRECT_BEATS    = 12;
  localparam int COUNT_RING_BEATS      = 13;
  localparam int COUNT_STALL_CYCLES    = 14;
  localparam int COUNT_CREDIT_WAIT     = 15;

endpackage
