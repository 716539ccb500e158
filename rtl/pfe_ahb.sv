// ============================================================================
// pfe_ahb.sv : AHB-Lite slave and request to the core
// ============================================================================

module pfe_ahb (
  input  logic        clock,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        reply_toggle,
  input  logic        reply_error,
  input  logic [31:0] reply_read_data
);

  localparam logic [31:0] VERSION = 32'h5046_4501;

  typedef enum logic [1:0] {
    READY,
    SEND,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        readyout_q;
  logic        response_q;
  logic [31:0] read_data_q;
  logic        toggle_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] write_data_q;
  logic        write_data_clock;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic take;
  logic malformed;
  logic version;

  assign take      = (state == READY) & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign malformed = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign version   = ahb_haddr[15:2] == '0;

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  // READY completes a transfer with hreadyout high, or ends the second
  // cycle of an ERROR response. SEND is the first data phase cycle, in
  // which the write data arrives. A core reset ends a waiting transfer with
  // ERROR, and the toggle restarts at 0 with the core's reply toggle.
  always_ff @(posedge clock) begin
    if (reset) begin
      state      <= READY;
      readyout_q <= 1'b1;
      response_q <= 1'b0;
    end else begin
      case (state)
        READY: begin
          readyout_q <= 1'b1;
          response_q <= 1'b0;
          if (take) begin
            if (malformed || (!version && core_reset)) begin
              state      <= ERROR;
              readyout_q <= 1'b0;
              response_q <= 1'b1;
            end else if (!version) begin
              state      <= SEND;
              readyout_q <= 1'b0;
            end
          end
        end
        SEND: begin
          if (core_reset) begin
            state      <= ERROR;
            response_q <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset || (reply_toggle == toggle_q && reply_error)) begin
            state      <= ERROR;
            response_q <= 1'b1;
          end else if (reply_toggle == toggle_q) begin
            state      <= READY;
            readyout_q <= 1'b1;
          end
        end
        ERROR: begin
          state      <= READY;
          readyout_q <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (reset || core_reset) begin
      toggle_q <= 1'b0;
    end else if (state == SEND) begin
      toggle_q <= ~toggle_q;
    end
  end

  // --------------------------------------------------------------------------
  // Request to the core
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (take) begin
      write_q   <= ahb_hwrite;
      address_q <= ahb_haddr;
    end
  end

  // Register bank clock gate
  pfe_clock_gate u_write_data_clock_gate (
    .clock       (clock),
    .enable      (state == SEND),
    .test_enable (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data_q <= ahb_hwdata;
  end

  assign request_toggle     = toggle_q;
  assign request_write      = write_q;
  assign request_address    = address_q;
  assign request_write_data = write_data_q;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      read_data_q <= '0;
    end else if (take && version && !malformed && !ahb_hwrite) begin
      read_data_q <= VERSION;
    end else if (state == WAIT && !core_reset && reply_toggle == toggle_q && !write_q) begin
      read_data_q <= reply_read_data;
    end
  end

  assign ahb_hreadyout = readyout_q;
  assign ahb_hresp     = response_q;
  assign ahb_hrdata    = read_data_q;

endmodule
