// ============================================================================
// check_xprop_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module check_xprop_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FAB_PERIOD  = 2.0;
  localparam real MAC_PERIOD  = 2.56;
  localparam real SCAN_PERIOD = 10.0;

  // Reset held for eight cycles of the slowest clock, then this many core
  // cycles watched
  localparam int RESET_CYCLES  = 8;
  localparam int WATCH_CYCLES  = 400;
  localparam logic [31:0] VERSION = 32'h5046_4501;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic mac_rx_clk = 1'b0;
  logic scan_clk   = 1'b0;

  always #(CORE_PERIOD / 2) core_clk   = ~core_clk;
  always #(FAB_PERIOD / 2)  fab_clk    = ~fab_clk;
  always #(MAC_PERIOD / 2)  mac_rx_clk = ~mac_rx_clk;
  always #(SCAN_PERIOD / 2) scan_clk   = ~scan_clk;

  logic         core_rst_n   = 1'b0;
  logic         fab_rst_n    = 1'b0;
  logic         mac_rx_rst_n = 1'b0;
  logic         scan_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [15:0]  scan_in      = '0;
  logic [15:0]  scan_out;

  logic         mac_rx_tvalid = 1'b0;
  logic         mac_rx_tready;
  logic [511:0] mac_rx_tdata  = '0;
  logic [63:0]  mac_rx_tkeep  = '0;
  logic         mac_rx_tlast  = 1'b0;
  logic [7:0]   mac_rx_tid    = '0;
  logic         mac_rx_tuser  = 1'b0;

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
  logic         dma_credit = 1'b0;
  logic         dma_link_up;

  logic         ahb_hsel   = 1'b0;
  logic [15:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  pfe dut (.*);

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  logic [6:0] controls;
  assign controls = {mac_rx_tready, dma_valid, dma_end_valid, dma_link_up, ahb_hreadyout, ahb_hresp};

  string names [7] = '{"ahb_hresp", "ahb_hreadyout", "dma_link_up", "dma_end_valid[0]", "dma_end_valid[1]",
                       "dma_valid", "mac_rx_tready"};

  bit       watching = 1'b0;
  int       samples  = 0;
  int       unknown  [7];
  realtime  first    [7];
  bit       link_seen  = 1'b0;
  bit       ready_seen = 1'b0;

  // Sampled mid-cycle, away from every edge of the core clock
  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      for (int index = 0; index < 7; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            first[index] = $realtime;
          end
          unknown[index]++;
        end
      end
      link_seen  |= (dma_link_up === 1'b1);
      ready_seen |= (mac_rx_tready === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // AHB read
  // --------------------------------------------------------------------------

  // A transfer that is not done within its wait limit returns unknown data
  localparam int WAIT_LIMIT = 64;

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(posedge fab_clk);
    #(FAB_PERIOD / 4);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    @(posedge fab_clk);
    #(FAB_PERIOD / 4);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge fab_clk);
      #(FAB_PERIOD / 4);
      waited++;
    end
    data  = (waited < WAIT_LIMIT) ? ahb_hrdata : 'x;
    error = (waited < WAIT_LIMIT) ? ahb_hresp : 1'bx;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        read_error;
  int          failures = 0;

  initial begin
    // The design's assertions see unknown state until the reset has acted
    $assertoff(0, dut);
    repeat (RESET_CYCLES) @(posedge mac_rx_clk);
    @(negedge fab_clk);
    core_rst_n   = 1'b1;
    fab_rst_n    = 1'b1;
    mac_rx_rst_n = 1'b1;
    watching     = 1'b1;
    $asserton(0, dut);

    repeat (WATCH_CYCLES / 2) @(posedge core_clk);
    ahb_read(16'h0000, read_data, read_error);
    repeat (WATCH_CYCLES / 2) @(posedge core_clk);
    watching = 1'b0;

    $display("xprop: %0d samples of %0d control bits after reset", samples, 7);
    for (int index = 0; index < 7; index++) begin
      if (unknown[index] > 0) begin
        $display("xprop: FAIL %s unknown in %0d samples, first at %0.3f ns", names[index], unknown[index], first[index]);
        failures++;
      end else begin
        $display("xprop: pass %s known throughout", names[index]);
      end
    end

    // A design that never left reset would pass the lines above
    if (!link_seen) begin
      $display("xprop: FAIL dma_link_up never rose");
      failures++;
    end
    if (!ready_seen) begin
      $display("xprop: FAIL mac_rx_tready never rose");
      failures++;
    end
    if (read_data !== VERSION || read_error !== 1'b0) begin
      $display("xprop: FAIL VERSION read %h with hresp %b, expected %h", read_data, read_error, VERSION);
      failures++;
    end

    if (failures > 0) begin
      $error("xprop: %0d failed", failures);
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20 * WATCH_CYCLES * CORE_PERIOD);
    $fatal(1, "xprop: watchdog expired");
  end

endmodule
