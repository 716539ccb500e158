// ============================================================================
// check_scan_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module check_scan_tb;

  import check_scan_chains::*;

  localparam real SCAN_PERIOD = 10.0;
  localparam int  EXTRA_BITS  = 128;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = (LENGTH[chain] > length) ? LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + EXTRA_BITS;

  // --------------------------------------------------------------------------
  // Shift mode: scan_clk alone, functional clocks still, resets released
  // --------------------------------------------------------------------------

  logic scan_clk = 1'b0;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mac_rx_tready;
  logic         dma_valid;
  logic [255:0] dma_data;
  logic [31:0]  dma_strb;
  logic [34:0]  dma_addr;
  logic         dma_ring;
  logic [7:0]   dma_conn;
  logic [9:0]   dma_tag;
  logic [1:0]   dma_end_valid;
  logic [4:0]   dma_end_lane0;
  logic [4:0]   dma_end_lane1;
  logic [7:0]   dma_end_status0;
  logic [7:0]   dma_end_status1;
  logic         dma_link_up;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  pfe dut (
    .core_clk        (1'b0),
    .fab_clk         (1'b0),
    .mac_rx_clk      (1'b0),
    .scan_clk        (scan_clk),
    .core_rst_n      (1'b1),
    .fab_rst_n       (1'b1),
    .mac_rx_rst_n    (1'b1),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mac_rx_tvalid   (1'b0),
    .mac_rx_tready   (mac_rx_tready),
    .mac_rx_tdata    ('0),
    .mac_rx_tkeep    ('0),
    .mac_rx_tlast    (1'b0),
    .mac_rx_tid      ('0),
    .mac_rx_tuser    (1'b0),
    .dma_valid       (dma_valid),
    .dma_data        (dma_data),
    .dma_strb        (dma_strb),
    .dma_addr        (dma_addr),
    .dma_ring        (dma_ring),
    .dma_conn        (dma_conn),
    .dma_tag         (dma_tag),
    .dma_end_valid   (dma_end_valid),
    .dma_end_lane0   (dma_end_lane0),
    .dma_end_lane1   (dma_end_lane1),
    .dma_end_status0 (dma_end_status0),
    .dma_end_status1 (dma_end_status1),
    .dma_credit      (1'b0),
    .dma_link_up     (dma_link_up),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  // --------------------------------------------------------------------------
  // Pattern and comparison
  // --------------------------------------------------------------------------

  // Bit t of a chain enters on rising edge t + 1 and leaves the last flop
  // after rising edge t + LENGTH, inverted once for each SDFH on the way.
  // Both sides are handled a nanosecond after the falling edge, once a
  // lock-up latch at the chain's end has opened.
  logic [15:0] pattern [CYCLES];
  int          compared   [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad  [CHAINS];
  int          failures = 0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = 16'($urandom);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0 || compared[chain] < EXTRA_BITS) begin
        $display("scan: FAIL chain %0d, %0d flops, %0d of %0d bits wrong, first in cycle %0d",
                 chain, LENGTH[chain], mismatches[chain], compared[chain], first_bad[chain]);
        failures++;
      end else begin
        $display("scan: pass chain %0d, %0d flops, %0d bits shifted through, inverted %0d",
                 chain, LENGTH[chain], compared[chain], INVERTS[chain]);
      end
    end

    if (failures > 0) begin
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
