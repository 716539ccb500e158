// ============================================================================
// pfe_tb.sv : self-checking top-level testbench of pfe
// ============================================================================

`timescale 1ns / 1ps

module pfe_tb;

  import pfe_model_pkg::*;
  import pfe_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic         core_clk = 0;
  logic         fab_clk = 0;
  logic         mac_rx_clk = 0;
  logic         scan_clk = 0;
  logic         core_rst_n = 0;
  logic         fab_rst_n = 0;
  logic         mac_rx_rst_n = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  logic         mac_rx_tvalid = 0;
  logic         mac_rx_tready;
  logic [511:0] mac_rx_tdata = 0;
  logic [63:0]  mac_rx_tkeep = 0;
  logic         mac_rx_tlast = 0;
  logic [7:0]   mac_rx_tid = 0;
  logic         mac_rx_tuser = 0;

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
  logic         dma_credit = 0;
  logic         dma_link_up;

  logic         ahb_hsel = 0;
  logic [15:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 2;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // A single slave: the bus is ready when the slave is
  assign ahb_hready = ahb_hreadyout;

  pfe dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .mac_rx_clk      (mac_rx_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .mac_rx_rst_n    (mac_rx_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mac_rx_tvalid   (mac_rx_tvalid),
    .mac_rx_tready   (mac_rx_tready),
    .mac_rx_tdata    (mac_rx_tdata),
    .mac_rx_tkeep    (mac_rx_tkeep),
    .mac_rx_tlast    (mac_rx_tlast),
    .mac_rx_tid      (mac_rx_tid),
    .mac_rx_tuser    (mac_rx_tuser),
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
    .dma_credit      (dma_credit),
    .dma_link_up     (dma_link_up),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  // --------------------------------------------------------------------------
  // Run settings and shared state
  // --------------------------------------------------------------------------

  string     test = "workload";
  longint    seed = 1;
  real       period_ns = 1.0;
  real       mac_phase_ns = 0.0;
  real       mac_stretch_ns = 0.0;
  rng        r;
  pfe_model  model;
  int        bench_errors = 0;
  longint    core_cycle = 0;
  bit        monitor_on = 0;

  localparam real MAC_PERIOD_NS = 2.56;
  localparam real SCAN_PERIOD_NS = 10.0;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("BENCH CHECK FAILED at %0t: %s", $time, text);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // fab_clk toggles at every core_clk rising edge, so its rising edges fall
  // on every other core edge in the same time step.
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        core_cycle++;
        core_clk = 1;
        fab_clk = ~fab_clk;
        #(period_ns / 2.0);
        core_clk = 0;
      end
      begin
        #(mac_phase_ns);
        forever begin
          mac_rx_clk = 1;
          #(MAC_PERIOD_NS / 2.0);
          mac_rx_clk = 0;
          #(MAC_PERIOD_NS / 2.0);
          // A low phase stretched once moves the MAC edges against core_clk
          if (mac_stretch_ns > 0.0) begin
            #(mac_stretch_ns);
            mac_stretch_ns = 0.0;
          end
        end
      end
      forever begin
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = ~scan_clk;
      end
    join_none
  endtask

  // First core edge strictly after the current time
  function automatic longint next_core_edge();
    return longint'($floor($realtime / period_ns + 0.5)) + 1;
  endfunction

  // --------------------------------------------------------------------------
  // MAC driver
  // --------------------------------------------------------------------------

  segment   mac_queue[$];
  segment   mac_segment;
  int       mac_offset = 0;
  bit       mac_presenting = 0;
  bit       mac_pause = 0;
  bit       mac_hold_segments = 0;
  bit       mac_restart = 0;
  bit       mac_abort = 0;
  int       mac_idle_percent = 0;
  longint   ingress_halves = 0;
  longint   tready_low_cycles = 0;
  bit       count_tready = 0;
  longint   mac_tready_low_run = 0;
  longint   stream_position [256];
  longint   segment_ends [256][$];
  real      server_finish = 0;
  real      short_burst_finish = 0;

  // Acceptance log for the throughput figure
  longint   accept_halves[$];
  longint   accept_edge[$];
  bit       log_acceptance = 0;

  task automatic mac_load_next();
    int count;
    int lanes;
    bit [511:0] data;
    if (mac_pause) begin
      mac_rx_tvalid <= 0;
      mac_presenting = 0;
      return;
    end
    if (mac_segment == null) begin
      if (mac_queue.size() == 0 || mac_hold_segments) begin
        mac_rx_tvalid <= 0;
        mac_presenting = 0;
        return;
      end
      mac_segment = mac_queue.pop_front();
      mac_offset = 0;
    end
    if (mac_idle_percent > 0 && r.chance(mac_idle_percent)) begin
      mac_rx_tvalid <= 0;
      mac_presenting = 0;
      return;
    end
    count = mac_segment.data.size() - mac_offset;
    if (count > 64) count = 64;
    if (count < 0) count = 0;
    data = 0;
    for (int i = 0; i < count; i++) data[8 * i +: 8] = mac_segment.data[mac_offset + i];
    lanes = count;
    mac_rx_tvalid <= 1;
    mac_rx_tdata <= data;
    mac_rx_tkeep <= (lanes == 64) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << lanes) - 1);
    mac_rx_tid <= 8'(mac_segment.conn);
    mac_rx_tuser <= (mac_offset == 0) ? mac_segment.gap : 1'b0;
    mac_rx_tlast <= (mac_offset + count >= mac_segment.data.size()) &&
                    !(mac_segment.empty_tail && count > 0);
    mac_presenting = 1;
  endtask

  task automatic mac_accepted();
    int         count;
    bit         first;
    bit         last;
    int         runs0;
    int         runs1;
    int         starts;
    int         index;
    longint     edge_index;
    real        arrival;
    real        excess;
    int         halves;
    bit [511:0] data;
    count = mac_segment.data.size() - mac_offset;
    if (count > 64) count = 64;
    if (count < 0) count = 0;
    first = (mac_offset == 0) || mac_restart;
    mac_restart = 0;
    last = mac_rx_tlast;
    for (int i = 0; i < 64; i++) data[8 * i +: 8] = (i < count) ? mac_segment.data[mac_offset + i] : 8'h00;
    edge_index = next_core_edge();
    index = model.accept_beat(mac_segment.conn, first, last, first && mac_segment.gap, mac_segment.bounded,
                              mac_segment.extra, mac_segment.vstart + mac_offset, count, data, edge_index,
                              runs0, runs1, starts);
    stream_position[mac_segment.conn] = mac_segment.vstart + mac_offset + count;
    if (trace_conn == mac_segment.conn) begin
      $display("TRACE %0t mac first %0d last %0d gap %0d at %0d count %0d runs %0d %0d data %0128h", $time, first,
               last, first && mac_segment.gap, mac_segment.vstart + mac_offset, count, runs0, runs1, data);
    end
    halves = (count + 31) / 32;
    ingress_halves += halves;
    if (log_acceptance) begin
      accept_halves.push_back(ingress_halves);
      accept_edge.push_back(edge_index);
    end

    // A beat is held to 24 cycles, except behind a 256-bit beat with two
    // header starts of PDUs shorter than 28 bytes. Such a backlog is
    // measured on an ideal engine of one run a cycle, and the bound of a
    // beat that waits behind it grows by the wait.
    arrival = real'(edge_index);
    if (server_finish < arrival) server_finish = arrival;
    server_finish += runs0 + (first ? 1 : 0);
    if (halves == 2) server_finish += runs1;
    if (starts >= 2) short_burst_finish = server_finish;
    excess = server_finish - arrival - ((halves == 2) ? 2.0 : 1.0);
    if (arrival < short_burst_finish && excess > 3.0) model.beats[index].bound = 24 + int'($ceil(excess - 3.0));

    mac_offset += 64;
    if (last) begin
      segment_ends[mac_segment.conn].push_back(mac_segment.vstart + mac_segment.data.size());
      mac_segment = null;
    end
  endtask

  always @(posedge mac_rx_clk) begin
    if (monitor_on) begin
      if (count_tready && mac_rx_tready !== 1'b1) tready_low_cycles++;
      if (mac_rx_tready !== 1'b1) mac_tready_low_run++;
      else mac_tready_low_run = 0;
      // A beat taken at this edge counts even when the MAC side is being
      // reset, since the input register may still take it
      if (mac_presenting && mac_rx_tready === 1'b1) begin
        mac_accepted();
        mac_presenting = 0;
      end
      if (mac_abort) begin
        mac_rx_tvalid <= 0;
        mac_presenting = 0;
        mac_segment = null;
      end else if (!mac_presenting) begin
        mac_load_next();
      end
    end
  end

  // The handle is tested on its own. Inside a longer condition the
  // cycle-based simulator dropped its comparison with null.
  function automatic bit mac_idle();
    if (mac_segment != null) return 0;
    return mac_queue.size() == 0 && !mac_presenting;
  endfunction

  // --------------------------------------------------------------------------
  // DMA engine and host memory
  // --------------------------------------------------------------------------

  int       dma_buffer = 16;
  int       dma_delay = 0;
  int       dma_delay_max = 0;
  int       dma_period = 1;
  bit       dma_hold = 0;
  int       dma_withhold = 0;
  int       dma_occupied = 0;
  longint   dma_drain[$];
  int       dma_to_grant = 0;
  bit       dma_link_seen = 0;
  longint   dma_last_credit = 0;

  int       credit_count = 0;
  longint   credit_low_cycles = 0;
  longint   credit_noise_until = 0;
  longint   last_link_edge = 0;
  int       last_link_conn = -1;
  longint   last_link_seq = -1;
  bit [23:0] ring_seen [256];
  longint   link_beats = 0;
  longint   link_edges[$];
  bit       log_link_edges = 0;
  bit [255:0] host_line [bit [34:0]];
  bit [31:0]  host_valid [bit [34:0]];

  always @(posedge core_clk) begin
    if (monitor_on) begin
      bit link;
      link = (dma_link_up === 1'b1);
      if (link && !dma_link_seen) begin
        dma_to_grant = dma_buffer - dma_occupied;
      end
      if (!link) begin
        dma_to_grant = 0;
        if (dma_link_seen && core_rst_n === 1'b1) bench_fail("dma_link_up fell without a core reset");
      end
      if (dma_valid === 1'b1) begin
        dma_occupied++;
        if (dma_occupied > dma_buffer) bench_fail($sformatf("DMA buffer overflow: %0d beats held", dma_occupied));
        dma_drain.push_back(core_cycle + dma_delay + ((dma_delay_max > dma_delay) ? r.range(0, dma_delay_max - dma_delay) : 0));
      end
      if (!dma_hold) begin
        while (dma_drain.size() > 0 && dma_drain[0] <= core_cycle) begin
          void'(dma_drain.pop_front());
          dma_occupied--;
          if (link) begin
            if (dma_withhold > 0) dma_withhold--;
            else dma_to_grant++;
          end
        end
      end
      // Credits offered while the link is down are stray pulses that the
      // block must ignore. They stop a few cycles before the link can rise,
      // since a pulse in the cycle in which it rises counts.
      if (link && dma_link_seen && dma_to_grant > 0 && core_cycle - dma_last_credit >= dma_period) begin
        dma_credit <= 1;
        dma_to_grant--;
        dma_last_credit = core_cycle;
      end else begin
        dma_credit <= !link && core_cycle < credit_noise_until && r.chance(80);
      end
      dma_link_seen = link;
    end else begin
      dma_credit <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Link monitor and scoreboard
  // --------------------------------------------------------------------------

  function automatic bit strobe_run(bit [31:0] strb);
    bit [32:0] x;
    if (strb == 0) return 1;
    x = {1'b0, strb} >> $clog2(strb & -strb);
    return ((x + 1) & x) == 0;
  endfunction

  int trace_conn = -1;
  int reset_order = -1;
  int release_sequence [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

  task automatic link_beat();
    bit [7:0]  conn;
    bit [34:0] line;
    longint    seq;
    bit [1:0]  endv;
    bit [4:0]  lane [2];
    bit [7:0]  status [2];
    conn = dma_conn;
    line = dma_addr;
    endv = dma_end_valid;
    lane[0] = dma_end_lane0;
    lane[1] = dma_end_lane1;
    status[0] = dma_end_status0;
    status[1] = dma_end_status1;

    if (trace_conn == int'(conn)) begin
      $display("TRACE %0t link %s tag %0d line %09h strb %08h ends %b %0d/%02h %0d/%02h data %064h", $time,
               dma_ring ? "ring" : "direct", dma_tag, line, dma_strb, endv, lane[0], status[0], lane[1], status[1],
               dma_data);
    end

    // Link rules of interface 1.3
    if ($isunknown({dma_strb, dma_addr, dma_ring, dma_conn, dma_tag, dma_end_valid})) begin
      bench_fail("link beat with unknown control bits");
      return;
    end
    if (dma_link_up !== 1'b1) bench_fail("link beat while dma_link_up is low");
    if (credit_count <= 0) bench_fail("link beat without a credit");
    else credit_count--;
    if (!strobe_run(dma_strb)) bench_fail($sformatf("strobes %08h are not one run", dma_strb));
    if (dma_ring && dma_tag != 0) bench_fail("ring beat with a nonzero tag");
    if (endv == 2'b10) bench_fail("end slot 1 used without slot 0");
    if (endv == 2'b11 && lane[0] >= lane[1]) bench_fail("end lanes out of order");
    if (dma_strb == 0) begin
      if (!dma_ring || endv != 2'b01) bench_fail("status-only beat must be a ring beat with one end");
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (endv[k] && !dma_strb[lane[k]]) bench_fail($sformatf("end lane %0d without a byte", lane[k]));
        if (endv[k] && $isunknown(status[k])) bench_fail("unknown end status");
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (dma_strb[i] && $isunknown(dma_data[8 * i +: 8])) bench_fail("unknown data byte on the link");
    end

    // Counters seen at the ports
    if (dma_ring) model.observed[COUNT_RING_BEATS]++;
    else model.observed[COUNT_DIRECT_BEATS]++;
    for (int k = 0; k < 2; k++) begin
      if (endv[k]) begin
        model.observed[COUNT_PDUS]++;
        if (status[k][STATUS_HEADER_ERROR]) model.observed[COUNT_HEADER_ERRORS]++;
        if (status[k][STATUS_DATA_ERROR]) model.observed[COUNT_DATA_ERRORS]++;
        if (status[k][STATUS_TAG_INVALID]) model.observed[COUNT_TAG_INVALID]++;
        if (status[k][STATUS_BUFFER_OVERRUN]) model.observed[COUNT_BUFFER_OVERRUNS]++;
      end
    end

    // Host memory
    if (dma_strb != 0) begin
      if (!host_line.exists(line)) begin
        host_line[line] = 0;
        host_valid[line] = 0;
      end
      for (int i = 0; i < 32; i++) begin
        if (dma_strb[i]) host_line[line][8 * i +: 8] = dma_data[8 * i +: 8];
      end
      host_valid[line] |= dma_strb;
    end

    // Bytes and ends against the model
    model.now_cycles = core_cycle;
    if (dma_strb == 0) begin
      void'(model.take_end(conn, status[0], -1, line, 1));
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (!dma_strb[i]) continue;
        if (dma_ring) void'(model.take_ring(conn, {line, 5'(i)}, dma_data[8 * i +: 8], seq));
        else void'(model.take_direct(conn, dma_tag, {line, 5'(i)}, dma_data[8 * i +: 8], seq));
        if (dma_ring) ring_seen[conn] = 24'({line, 5'(i)} - {setup_word1[conn][27:0], 12'd0}) + 24'd1;
        last_link_seq = seq;
        for (int k = 0; k < 2; k++) begin
          if (endv[k] && lane[k] == i) void'(model.take_end(conn, status[k], seq, line, dma_ring));
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (dma_link_up !== 1'b1) begin
        credit_count = 0;
      end else begin
        if (credit_count <= 2) credit_low_cycles++;
      end
      if (dma_valid === 1'b1) begin
        last_link_edge = core_cycle;
        last_link_conn = int'(dma_conn);
        link_beats++;
        if (log_link_edges) link_edges.push_back(core_cycle);
        link_beat();
      end else if (dma_valid !== 1'b0) begin
        bench_fail("dma_valid is unknown after reset");
      end else if (dma_end_valid !== 2'b00) begin
        bench_fail("dma_end_valid set without a link beat");
      end
      if (dma_link_up === 1'b1 && dma_credit === 1'b1) credit_count++;
      if (credit_count > 63) bench_fail("more than 63 credits granted");
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  bit        ahb_busy = 0;
  bit        ahb_abandon = 0;
  bit        ahb_request = 0;
  bit        ahb_done = 0;
  int        ahb_state = 0;
  bit        ahb_req_write = 0;
  bit [15:0] ahb_req_addr = 0;
  bit [31:0] ahb_req_wdata = 0;
  bit [2:0]  ahb_req_size = 2;
  bit [31:0] ahb_got_rdata = 0;
  bit        ahb_got_error = 0;
  bit        ahb_got_abandoned = 0;
  bit        ahb_error_first = 0;
  int        ahb_waits = 0;
  int        ahb_got_waits = 0;

  localparam int AHB_IDLE    = 0;
  localparam int AHB_ADDRESS = 1;
  localparam int AHB_DATA    = 2;

  // The master is a clocked process, so that it samples and drives the bus
  // like the slave's own registers in every simulator.
  always @(posedge fab_clk) begin
    case (ahb_state)
      AHB_IDLE: begin
        if (ahb_request && !ahb_done) begin
          if (ahb_abandon) begin
            ahb_got_abandoned = 1;
            ahb_done = 1;
          end else begin
            ahb_hsel <= 1;
            ahb_htrans <= 2'b10;
            ahb_haddr <= ahb_req_addr;
            ahb_hwrite <= ahb_req_write;
            ahb_hsize <= ahb_req_size;
            ahb_state = AHB_ADDRESS;
            ahb_waits = 0;
          end
        end
      end
      AHB_ADDRESS: begin
        if (ahb_abandon) begin
          ahb_hsel <= 0;
          ahb_htrans <= 2'b00;
          ahb_got_abandoned = 1;
          ahb_done = 1;
          ahb_state = AHB_IDLE;
        end else if (ahb_hready === 1'b1) begin
          ahb_hsel <= 0;
          ahb_htrans <= 2'b00;
          ahb_hwdata <= ahb_req_wdata;
          ahb_error_first = 0;
          ahb_waits = 0;
          ahb_state = AHB_DATA;
        end
      end
      default: begin
        if (ahb_abandon) begin
          ahb_got_abandoned = 1;
          ahb_done = 1;
          ahb_state = AHB_IDLE;
        end else if (ahb_hreadyout === 1'b1) begin
          ahb_got_error = (ahb_hresp === 1'b1);
          ahb_got_rdata = ahb_hrdata;
          ahb_got_waits = ahb_waits;
          if (ahb_got_error && !ahb_error_first) bench_fail($sformatf("AHB ERROR at %04h without its first cycle", ahb_req_addr));
          if (!ahb_got_error && ahb_error_first) bench_fail($sformatf("AHB ERROR first cycle at %04h ended OKAY", ahb_req_addr));
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) bench_fail("AHB response unknown");
          if (!ahb_req_write && !ahb_got_error && $isunknown(ahb_hrdata)) bench_fail($sformatf("AHB read of %04h unknown", ahb_req_addr));
          ahb_done = 1;
          ahb_state = AHB_IDLE;
        end else begin
          if (ahb_hresp === 1'b1) ahb_error_first = 1;
          ahb_waits++;
          if (ahb_waits > 400) begin
            bench_fail($sformatf("AHB access to %04h never completed", ahb_req_addr));
            ahb_got_error = 1;
            ahb_done = 1;
            ahb_state = AHB_IDLE;
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Bench state shared by the steps
  // --------------------------------------------------------------------------

  localparam bit [15:0] REG_VERSION       = 16'h0000;
  localparam bit [15:0] REG_STATUS        = 16'h0004;
  localparam bit [15:0] REG_RESYNC_BEATS  = 16'h0008;
  localparam bit [15:0] REG_RESYNC_CYCLES = 16'h000C;
  localparam bit [15:0] REG_COUNTER       = 16'h0100;
  localparam bit [15:0] REG_COUNTER_CLEAR = 16'h0200;

  // Idle context and tag accesses
  localparam int IDLE_ACCESS_WAITS = 5;
  localparam int IDLE_TAG          = 1023;

  // A busy stage takes at most one read and one write cycle of the context
  // SRAMs a segment, which costs an access at most one more wait state
  localparam int BUSY_ACCESS_WAITS = IDLE_ACCESS_WAITS + 1;

  longint counter_epoch = 0;
  bit     expect_stalls = 0;
  bit     expect_credit_wait = 0;
  bit [31:0] setup_word0 [256];
  bit [31:0] setup_word1 [256];
  bit [31:0] consumer_word [256];
  conn_stream streams [256];
  int next_tag = 0;
  int reset_conns [$];
  localparam int STRAY_CONN = 63;
  localparam int LANE_CONN  = 25;
  localparam int FLAGS_CONN = 26;
  bit consumer_writes = 0;

  // The steps and tests are methods of one class, so that the simulator
  // keeps each as one routine instead of copying it into every caller.
  class bench_steps;

    task ahb_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                              input bit [2:0] size, output bit [31:0] rdata, output bit error,
                              output bit abandoned);
      while (ahb_busy) @(posedge fab_clk);
      ahb_busy = 1;
      ahb_req_write = write;
      ahb_req_addr = addr;
      ahb_req_wdata = wdata;
      ahb_req_size = size;
      ahb_got_rdata = 0;
      ahb_got_error = 0;
      ahb_got_abandoned = 0;
      ahb_done = 0;
      ahb_request = 1;
      while (!ahb_done) @(posedge fab_clk);
      ahb_request = 0;
      ahb_done = 0;
      rdata = ahb_got_rdata;
      error = ahb_got_error;
      abandoned = ahb_got_abandoned;
      ahb_busy = 0;
    endtask

    task ahb_write(bit [15:0] addr, bit [31:0] data);
      bit [31:0] rdata;
      bit        error;
      bit        abandoned;
      ahb_access(1, addr, data, 2, rdata, error, abandoned);
      if (error) bench_fail($sformatf("AHB write of %04h ended with ERROR", addr));
    endtask

    task ahb_read(bit [15:0] addr, output bit [31:0] data);
      bit error;
      bit abandoned;
      ahb_access(0, addr, 0, 2, data, error, abandoned);
      if (error) bench_fail($sformatf("AHB read of %04h ended with ERROR", addr));
    endtask

    task ahb_expect(bit [15:0] addr, bit [31:0] mask, bit [31:0] value, string what);
      bit [31:0] data;
      ahb_read(addr, data);
      if ((data & mask) != (value & mask)) bench_fail($sformatf("%s: read %08h at %04h, expected %08h", what, data, addr, value & mask));
    endtask

    // --------------------------------------------------------------------------
    // Common steps
    // --------------------------------------------------------------------------


    function bit [15:0] context_addr(int c, int word);
      return 16'h2000 + 16'(32 * c + 4 * word);
    endfunction

    function bit [27:0] ring_base_of(int c);
      return 28'(c + 1) << 12;
    endfunction

    function bit [39:0] buffer_of(int t);
      return 40'h80_0000_0000 + (40'(t) << 17);
    endfunction



    // Connections of a run's second part, checked with the first part's
    int joined_conns [$];

    task start_clocks_and_reset();
      core_rst_n = 0;
      fab_rst_n = 0;
      mac_rx_rst_n = 0;
      repeat (8) @(posedge mac_rx_clk);
      // The three resets end in an order and at phases of the run's own:
      // 0 is mac_rx_rst_n, 1 core_rst_n and 2 fab_rst_n
      if (reset_order < 0 || reset_order > 5) reset_order = r.range(0, 5);
      $display("BENCH reset release order %0d", reset_order);
      for (int k = 0; k < 3; k++) begin
        #(r.range(0, 3000) * 0.001);
        case (release_sequence[reset_order][k])
          0: mac_rx_rst_n = 1;
          1: core_rst_n = 1;
          default: fab_rst_n = 1;
        endcase
      end
      // Judge nothing until every reset has acted and ended
      repeat (6) @(posedge fab_clk);
      monitor_on = 1;
      while (!(dma_link_up === 1'b1)) @(posedge core_clk);
      repeat (4) @(posedge core_clk);
      ahb_expect(REG_VERSION, 32'hFFFF_FFFF, 32'h5046_4501, "VERSION");
      ahb_expect(REG_STATUS, 32'h001F_FF03, 32'h0000_0001, "STATUS after reset");
      ahb_expect(REG_RESYNC_BEATS, 32'h0000_FFFF, 32'h0000_0400, "RESYNC_BEATS reset value");
      ahb_expect(REG_RESYNC_CYCLES, 32'h00FF_FFFF, 32'h0001_0000, "RESYNC_CYCLES reset value");
    endtask

    task setup_conn(int c, bit enable, bit iscsi, bit hd, bit dd, int ring_log2);
      bit [31:0] w0;
      w0 = {23'd0, 5'(ring_log2), dd, hd, iscsi, enable};
      setup_word1[c] = {4'd0, ring_base_of(c)};
      ahb_write(context_addr(c, 1), setup_word1[c]);
      model.context_write(c, 1, setup_word1[c]);
      consumer_word[c] = 0;
      ahb_write(context_addr(c, 2), 0);
      model.context_write(c, 2, 0);
      setup_word0[c] = w0;
      ahb_write(context_addr(c, 0), w0);
      model.context_write(c, 0, w0);
      if (streams[c] == null) streams[c] = new(c, model, r);
      else streams[c].skip_pending();
    endtask

    task set_consumer(int c, bit [23:0] value);
      consumer_word[c] = {8'd0, value};
      ahb_write(context_addr(c, 2), {8'd0, value});
      model.context_write(c, 2, {8'd0, value});
    endtask

    task post_tag(int t, bit valid, int length, bit [39:0] addr);
      bit [15:0] a;
      a = 16'h4000 + 16'(8 * t);
      ahb_write(a, addr[31:0]);
      model.tag_write(a, addr[31:0]);
      ahb_write(a + 4, {valid, 23'(length), addr[39:32]});
      model.tag_write(a + 4, {valid, 23'(length), addr[39:32]});
    endtask

    function void send(segment s);
      if (s != null) mac_queue.push_back(s);
      if (s != null && s.conn == trace_conn) $display("TRACE %0t queue segment at %0d size %0d gap %0d", $time, s.vstart, s.data.size(), s.gap);
    endfunction

    // Every connection's remaining bytes cut into segments, round robin
    function void send_interleaved(int conns [$], int length, int jitter = 0);
      bit more;
      do begin
        more = 0;
        foreach (conns[i]) begin
          conn_stream st;
          st = streams[conns[i]];
          if (st.available() > 0) begin
            send(st.cut(length - ((jitter > 0) ? r.range(0, jitter) : 0)));
            more = 1;
          end
        end
      end while (more);
    endfunction

    function int expected_left();
      int n;
      n = 0;
      for (int c = 0; c < 256; c++) begin
        n += model.track[c].ring.size() + model.track[c].direct.size();
        foreach (model.track[c].ends[i]) if (!model.track[c].ends[i].optional) n++;
      end
      return n;
    endfunction

    // Segments not yet sent are dropped. The next segment of each of their
    // connections then does not follow the previous one, so it carries the
    // loss flag. Without it a candidate that the engine confirmed ahead of
    // the hole marks a resume point across it.
    function void drop_queued();
      foreach (mac_queue[i]) streams[mac_queue[i].conn].gap = 1;
      mac_queue.delete();
    endfunction

    // Wait until the MAC has sent everything and the link has been quiet
    task drain(int quiet = 200, int limit = 400000);
      longint start;
      start = core_cycle;
      while (!(mac_idle())) @(posedge core_clk);
      forever begin
        @(posedge core_clk);
        if (core_cycle - last_link_edge > quiet && (expected_left() == 0 || core_cycle - last_link_edge > 4 * quiet)) break;
        if (core_cycle - start > limit) begin
          bench_fail("traffic did not drain");
          break;
        end
      end
    endtask

    task wait_cycles(int n);
      repeat (n) @(posedge core_clk);
    endtask

    task clear_counters(bit [15:0] mask);
      ahb_write(REG_COUNTER_CLEAR, {16'd0, mask});
      model.clear_counters(mask);
      if (mask[COUNT_STALL_CYCLES] || mask[COUNT_CREDIT_WAIT]) begin
        credit_low_cycles = 0;
        counter_epoch = core_cycle;
      end
    endtask

    task check_counters();
      bit [31:0] value;
      longint    lo;
      longint    hi;
      for (int k = 0; k < 16; k++) begin
        ahb_read(REG_COUNTER + 16'(4 * k), value);
        $display("BENCH COUNTER[%0d] %0d", k, value);
        case (k)
          COUNT_STALL_CYCLES: begin
            if (value > core_cycle - counter_epoch) bench_fail($sformatf("stall_cycles %0d over the run's %0d cycles", value, core_cycle - counter_epoch));
            if (expect_stalls && value == 0) bench_fail("stall_cycles is 0 although the FIFO filled");
          end
          COUNT_CREDIT_WAIT: begin
            if (longint'(value) > credit_low_cycles) bench_fail($sformatf("credit_wait_cycles %0d, but credits ran low in only %0d cycles", value, credit_low_cycles));
            if (expect_credit_wait && value == 0) bench_fail("credit_wait_cycles is 0 although credits were held");
          end
          default: begin
            model.counter_range(k, lo, hi);
            if (longint'(value) < lo || longint'(value) > hi) begin
              bench_fail($sformatf("COUNTER[%0d] is %0d, expected %0d to %0d", k, value, lo, hi));
            end
          end
        endcase
      end
    endtask

    // Producer offsets, context fields and tags read back, then the
    // scoreboard's own end checks and the host memory
    task final_checks(int conns [$]);
      foreach (conns[i]) begin
        int c;
        c = conns[i];
        ahb_expect(context_addr(c, 0), 32'h0000_01FF, setup_word0[c], $sformatf("conn %0d word 0", c));
        ahb_expect(context_addr(c, 1), 32'h0FFF_FFFF, setup_word1[c], $sformatf("conn %0d word 1", c));
        ahb_expect(context_addr(c, 2), 32'h00FF_FFFF, consumer_word[c], $sformatf("conn %0d word 2", c));
        if (model.track[c].st.enable) begin
          ahb_expect(context_addr(c, 3), 32'h00FF_FFFF, {8'd0, model.track[c].st.producer},
                     $sformatf("conn %0d producer offset", c));
        end
      end
      check_counters();
      for (int c = 0; c < 256; c++) model.final_check(c);
      foreach (model.image[line]) begin
        if (!host_line.exists(line)) begin
          bench_fail($sformatf("host line %09h never written", line));
          break;
        end
        if (((host_line[line] ^ model.image[line]) & mask_of(model.image_valid[line])) != 0 ||
            host_valid[line] != model.image_valid[line]) begin
          bench_fail($sformatf("host line %09h holds %064h, expected %064h", line, host_line[line], model.image[line]));
          break;
        end
      end
      if (host_line.num() != model.image.num()) bench_fail("host memory written outside the expected lines");
    endtask

    function bit [255:0] mask_of(bit [31:0] valid);
      bit [255:0] m;
      for (int i = 0; i < 32; i++) m[8 * i +: 8] = valid[i] ? 8'hFF : 8'h00;
      return m;
    endfunction

    // Scanner owner from STATUS, -1 when free
    task scanner_owner(output int owner, output int queued);
      bit [31:0] value;
      ahb_read(REG_STATUS, value);
      owner = value[1] ? int'(value[15:8]) : -1;
      queued = value[20:16];
    endtask

    // --------------------------------------------------------------------------
    // Stream helpers
    // --------------------------------------------------------------------------


    // Data PDU of connection c on a freshly posted tag
    task add_data_pdu(int c, int length, int corrupt = CORRUPT_NONE, int fill = FILL_RANDOM,
                                int tag_mode = 0);
      pdu_spec_t s;
      conn_state st;
      int        t;
      st = model.track[c].st;
      s = spec(st.iscsi, st.header_digest, st.data_digest, st.iscsi ? ISCSI_DATA_IN : NVME_C2H_DATA);
      s.length = length;
      s.corrupt = corrupt;
      s.fill = fill;
      t = next_tag;
      next_tag = (next_tag + 1) % 1024;
      s.tag = t;
      s.offset = r.range(0, 64) * 4;
      case (tag_mode)
        0: post_tag(t, 1, int'(s.offset) + length + r.range(0, 100), buffer_of(t));
        1: post_tag(t, 0, 65536, buffer_of(t));
        2: s.tag = st.iscsi ? 64'h0001_2345 : 64'(1024 + r.range(0, 60000));
        3: post_tag(t, 1, int'(s.offset) + length - r.range(1, 8), buffer_of(t));
        4: post_tag(t, 1, int'(s.offset) + length, buffer_of(t));
        5: post_tag(t, 1, int'(s.offset) + length - 1, buffer_of(t));
        default: ;
      endcase
      streams[c].add(s);
    endtask

    function void add_response(int c, int corrupt = CORRUPT_NONE);
      pdu_spec_t s;
      conn_state st;
      st = model.track[c].st;
      if (st.iscsi) begin
        int kinds [8] = '{ISCSI_RESPONSE, ISCSI_R2T, ISCSI_NOP_IN, ISCSI_TASK_RESP, ISCSI_TEXT_RESP,
                          ISCSI_LOGOUT_RESP, ISCSI_ASYNC, ISCSI_REJECT};
        s = spec(1, st.header_digest, st.data_digest, kinds[r.range(0, 7)]);
        s.length = r.chance(60) ? 0 : r.range(1, 80);
      end else begin
        s = spec(0, st.header_digest, st.data_digest, r.chance(50) ? NVME_CAPSULE_RESP : NVME_R2T);
      end
      s.corrupt = corrupt;
      streams[c].add(s);
    endfunction

    // --------------------------------------------------------------------------
    // Tests
    // --------------------------------------------------------------------------

    task run_test();
      case (test)
        "workload":          test_workload();
        "credit_15":         test_credit_15();
        "short_pdus":        test_short_pdus();
        "credits":           test_credits();
        "forwarding":        test_forwarding();
        "digests":           test_digests();
        "scanner":           test_scanner();
        "latency":           test_latency();
        "resets":            test_resets();
        "mac_reset_held":    test_mac_reset_held();
        "resync":            test_resync();
        "errors":            test_errors();
        "framing_corners":   test_framing_corners();
        "lost_step_pairs":   test_lost_step_pairs();
        "resync_bursts":     test_resync_bursts();
        "resync_bursts_digests": test_resync_bursts_digests();
        "resync_phases":     test_resync_phases();
        "context_reset":     test_context_reset();
        "context_port":      test_context_port();
        "latency_responses",
        "latency_responses_strict": test_latency_responses();
        "latency_bursts":    test_latency_bursts();
        "latency_data":      test_latency_data();
        "latency_data_aligned":   test_latency_data_offsets(1);
        "latency_data_unaligned": test_latency_data_offsets(0);
        "latency_random":    test_latency_random();
        default:             bench_fail($sformatf("unknown test %s", test));
      endcase
    endtask

    // ==========================================================================
    // Workload: 4 KiB data PDUs over 64 connections at line rate
    // ==========================================================================

    function real steady_rate();
      int n;
      int lo;
      int hi;
      n = accept_halves.size();
      if (n < 20) return 0.0;
      lo = n / 10;
      hi = n - n / 10;
      return real'(accept_halves[hi] - accept_halves[lo]) / real'(accept_edge[hi] - accept_edge[lo]);
    endfunction

    task add_workload_pdus(int conns [$], int per_conn, int first_tag);
      foreach (conns[i]) begin
        int c;
        c = conns[i];
        for (int k = 0; k < per_conn; k++) begin
          pdu_spec_t s;
          int        t;
          conn_state st;
          st = model.track[c].st;
          t = (first_tag + 4 * i + k / 2) % 1024;
          if (k % 2 == 0) post_tag(t, 1, 8192, buffer_of(t));
          s = spec(st.iscsi, 1, 1, st.iscsi ? ISCSI_DATA_IN : NVME_C2H_DATA);
          s.length = 4096;
          s.tag = t;
          s.offset = (k % 2) * 4096;
          if (!st.iscsi && k % 2 == 1) s.flags = 8'h04;
          streams[c].add(s);
        end
      end
    endtask

    task test_workload();
      int     conns [$];
      int     drain_conns [$];
      longint release_edge;
      longint last_done;
      int     phase_first;
      int     phase_last;
      int     open_beat;
      longint halves;
      real    engine_rate;
      longint start_edge;

      start_clocks_and_reset();
      for (int c = 0; c < 64; c++) begin
        setup_conn(c, 1, c % 2, 1, 1, 12 + (c % 13));
        conns.push_back(c);
      end
      add_workload_pdus(conns, 2, 0);
      clear_counters(16'hFFFF);

      // Steady line rate, credits at once
      start_edge = core_cycle;
      model.latency_check = 1;
      count_tready = 1;
      log_acceptance = 1;
      send_interleaved(conns, 1460);
      drain();
      count_tready = 0;
      log_acceptance = 0;
      model.latency_check = 0;
      $display("FIGURE beats_per_cycle %0.4f", steady_rate());
      $display("FIGURE latency_cycles %0d", model.worst_latency);
      $display("FIGURE tready_low_cycles %0d", tready_low_cycles);
      $display("FIGURE cycles %0d", core_cycle - start_edge);
      $display("BENCH %0d beats of latency checked, %0d ingress 256-bit beats", model.timed_beats, ingress_halves);

      // Engine rate: with credits held, the FIFO and the pipeline fill. The
      // MAC then stops, credits return at once, and the rate is the number of
      // 256-bit beats that were waiting over the cycles until the link has
      // carried the last of their bytes. The credit restart and the pipeline
      // tail are inside the window, so the figure is a little low.
      for (int c = 0; c < 16; c++) drain_conns.push_back(c);
      add_workload_pdus(drain_conns, 2, 512);
      phase_first = model.beats.size();
      dma_hold = 1;
      send_interleaved(drain_conns, 1460);
      while (!(mac_tready_low_run > 40)) @(posedge core_clk);
      mac_pause = 1;
      wait_cycles(20);
      release_edge = core_cycle;
      halves = 0;
      phase_last = model.beats.size();
      for (int b = phase_first; b < phase_last; b++) begin
        if (model.beats[b].finished < 0 && model.beats[b].timed) halves += model.beats[b].halves;
      end
      expect_stalls = 1;
      expect_credit_wait = 1;
      dma_hold = 0;
      last_done = release_edge;
      open_beat = phase_first;
      for (int guard = 0; guard < 20000 && open_beat < phase_last; guard++) begin
        @(posedge core_clk);
        while (open_beat < phase_last && (model.beats[open_beat].finished >= 0 || !model.beats[open_beat].timed)) begin
          if (model.beats[open_beat].finished > last_done) last_done = model.beats[open_beat].finished;
          open_beat++;
        end
      end
      if (open_beat < phase_last) bench_fail("the held beats did not drain");
      engine_rate = (last_done > release_edge) ? real'(halves) / real'(last_done - release_edge) : 0.0;
      $display("FIGURE engine_beats_per_cycle %0.4f", engine_rate);
      $display("BENCH engine drain: %0d beats in %0d cycles", halves, last_done - release_edge);
      mac_pause = 0;
      drain();
      final_checks(conns);
    endtask

    // ==========================================================================
    // R1: back-to-back responses of 24 and 28 bytes, two ends in a beat
    // ==========================================================================

    task test_short_pdus(bit alone = 1);
      int conns [$];
      if (alone) start_clocks_and_reset();
      setup_conn(1, 1, 0, 0, 0, 16);
      setup_conn(2, 1, 0, 1, 0, 16);
      setup_conn(3, 1, 1, 0, 0, 16);
      conns = '{1, 2, 3};
      model.latency_measure = 1;

      // 60 responses of 24 bytes and 52 of 28 bytes in a 1,460-byte segment,
      // the last header of each cut by the segment end
      for (int k = 0; k < 6 * 61; k++) add_response(1);
      for (int k = 0; k < 6 * 53; k++) add_response(2);
      for (int k = 0; k < 60; k++) begin
        pdu_spec_t s;
        s = spec(1, 0, 0, ISCSI_NOP_IN);
        s.length = (k % 3 == 0) ? r.range(1, 12) : 0;
        streams[3].add(s);
      end
      send_interleaved(conns, 1460);
      drain();
      $display("BENCH short responses: worst latency %0d cycles", model.worst_latency);
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    // ==========================================================================
    // R5: data digests of 33 to 37 bytes, segments of 1,441 to 1,443 bytes
    // ==========================================================================

    task test_digests();
      int conns [$];
      start_clocks_and_reset();
      setup_conn(4, 1, 0, 1, 1, 16);
      setup_conn(5, 1, 1, 1, 1, 16);
      setup_conn(6, 1, 0, 0, 1, 16);
      setup_conn(7, 1, 1, 0, 1, 16);
      conns = '{4, 5, 6, 7};
      for (int rep = 0; rep < 8; rep++) begin
        foreach (conns[i]) begin
          for (int length = 33; length <= 37; length++) begin
            add_data_pdu(conns[i], length, r.chance(35) ? CORRUPT_DATA_DIGEST : CORRUPT_NONE);
            if (r.chance(30)) add_response(conns[i]);
          end
          add_data_pdu(conns[i], r.range(1, 64), r.chance(35) ? CORRUPT_DATA_DIGEST : CORRUPT_NONE);
        end
      end
      send_interleaved(conns, 1443, 2);
      drain();
      final_checks(conns);
    endtask

    // ==========================================================================
    // R2: 32-byte data PDUs at lane 4 against a credit every other cycle;
    // credits stopped at random, so that the FIFO fills and its pointers wrap
    // ==========================================================================

    task test_credits();
      int conns [$];
      int group [$];
      start_clocks_and_reset();
      setup_conn(8, 1, 0, 0, 0, 16);
      for (int c = 0; c < 8; c++) begin
        setup_conn(100 + c, 1, c % 2, c % 3 != 0, 1, 16);
        conns.push_back(100 + c);
      end

      // A 36-byte PDU first puts every later start at lane 4
      begin
        pdu_spec_t s;
        int        t;
        t = next_tag;
        next_tag++;
        post_tag(t, 1, 12 + 8 * 500, buffer_of(t));
        s = spec(0, 0, 0, NVME_C2H_DATA);
        s.tag = t;
        s.length = 12;
        s.offset = 0;
        streams[8].add(s);
        for (int k = 0; k < 500; k++) begin
          s.length = 8;
          s.offset = 12 + 8 * k;
          if (k % 60 == 59) begin
            t = next_tag;
            next_tag++;
            post_tag(t, 1, 8, buffer_of(t));
            s.tag = t;
            s.offset = 0;
          end
          streams[8].add(s);
        end
      end
      dma_period = 2;
      group = '{8};
      send_interleaved(group, 1440);
      drain();
      dma_period = 1;

      expect_stalls = 1;
      expect_credit_wait = 1;
      dma_delay_max = 20;
      for (int burst = 0; burst < 5; burst++) begin
        foreach (conns[i]) add_mixed(conns[i], 2500);
        fork
          send_interleaved(conns, 1460, 1200);
        join_none
        for (int k = 0; k < 4; k++) begin
          dma_hold = 1;
          dma_period = r.range(1, 3);
          wait_cycles(r.range(100, 900));
          dma_hold = 0;
          wait_cycles(r.range(50, 400));
        end
        dma_period = 1;
        drain(100);
      end
      conns.push_back(8);
      final_checks(conns);
    endtask

    // ==========================================================================
    // R8: the workload shape at 16 and at 15 credits
    // ==========================================================================

    task test_credit_15();
      int conns [$];
      start_clocks_and_reset();
      for (int c = 0; c < 16; c++) begin
        setup_conn(100 + c, 1, c % 2, 1, 1, 16);
        conns.push_back(100 + c);
      end

      // The DMA engine frees a place 13 cycles after it takes a beat, which
      // with the bench's own 3 cycles makes the 16-cycle loop of spec 6.3
      dma_delay = 13;
      for (int credits = 16; credits >= 15; credits--) begin
        if (credits == 15) dma_withhold = 1;
        add_workload_pdus(conns, 4, 100 + 64 * (16 - credits));
        model.worst_latency = 0;
        model.latency_measure = 1;
        accept_halves.delete();
        accept_edge.delete();
        log_acceptance = 1;
        send_interleaved(conns, 1460);
        drain();
        log_acceptance = 0;
        model.latency_measure = 0;
        $display("FIGURE beats_per_cycle_%0d_credits %0.4f", credits, steady_rate());
        $display("FIGURE latency_cycles_%0d_credits %0d", credits, model.worst_latency);
      end
      final_checks(conns);
    endtask

    // ==========================================================================
    // R3: context forwarding, split headers, AHS, every PDU type
    // ==========================================================================

    task add_mixed(int c, int bytes);
      conn_state st;
      st = model.track[c].st;
      while (streams[c].available() < bytes) begin
        int pick;
        pick = r.range(0, 9);
        if (pick < 4) begin
          add_data_pdu(c, r.range(1, 700));
        end else if (pick < 7 || st.iscsi) begin
          add_response(c);
        end else begin
          pdu_spec_t s;
          s = spec(0, st.header_digest, st.data_digest, (pick == 7) ? NVME_ICRESP : NVME_TERM_REQ);
          s.length = r.range(0, 128);
          streams[c].add(s);
        end
      end
    endtask

    task test_forwarding();
      int conns [$];
      int a;
      int b;
      int c3;
      start_clocks_and_reset();
      for (int c = 10; c <= 18; c++) conns.push_back(c);
      setup_conn(10, 1, 0, 1, 1, 16);
      setup_conn(11, 1, 1, 1, 1, 16);
      setup_conn(12, 1, 0, 0, 0, 16);
      setup_conn(13, 1, 0, 1, 1, 16);
      setup_conn(14, 1, 1, 0, 1, 16);
      setup_conn(15, 1, 1, 1, 1, 16);
      setup_conn(16, 1, 0, 0, 1, 16);
      setup_conn(17, 1, 1, 1, 0, 16);
      setup_conn(18, 1, 0, 1, 0, 12);

      // R3: A B A and A B C A of 1 to 12 beats, back to back after a stall,
      // with a consumer offset write while A is processed
      for (int rep = 0; rep < 16; rep++) begin
        int order [$];
        int shift;
        bit [23:0] earlier;
        shift = rep % 3;
        a = 10 + shift;
        b = 10 + (shift + 1) % 3;
        c3 = 10 + (shift + 2) % 3;
        order = (rep % 2 == 0) ? '{a, b, a} : '{a, b, c3, a};
        earlier = model.track[a].st.producer;
        dma_hold = 1;
        foreach (order[i]) begin
          int beats_in;
          int length;
          beats_in = (rep < 4) ? 1 : r.range(1, 12);
          length = 64 * beats_in - r.range(0, 63);
          add_mixed(order[i], length);
          send(streams[order[i]].cut(length));
        end
        while (!(mac_idle())) @(posedge core_clk);
        wait_cycles(r.range(5, 40));
        dma_hold = 0;
        wait_cycles(r.range(0, 12));
        set_consumer(a, earlier - 24'(r.range(0, 64)));
        drain(60);
      end

      // A header split across two segments with other connections between
      for (int rep = 0; rep < 6; rep++) begin
        int  c;
        int  at;
        int  cut_at;
        pdu_info_t p;
        c = (rep % 2 == 0) ? 13 : 15;
        if (c == 15) begin
          pdu_spec_t s;
          s = spec(1, 1, 1, r.chance(50) ? ISCSI_RESPONSE : ISCSI_DATA_IN);
          s.ahs_words = r.range(1, 32);
          s.length = r.range(0, 300);
          if (s.kind == ISCSI_DATA_IN) begin
            s.tag = next_tag;
            post_tag(next_tag, 1, 400, buffer_of(next_tag));
            next_tag++;
          end
          streams[c].add(s);
        end else begin
          add_data_pdu(c, r.range(1, 300));
        end
        p = model.pdus[c][model.pdus[c].size() - 1];
        add_mixed(c, 200);
        cut_at = int'(p.start - streams[c].vnext) + r.range(1, (c == 15) ? 60 : 23);
        while (cut_at > 1460) begin
          send(streams[c].cut(1460));
          cut_at -= 1460;
        end
        if (cut_at > 0) send(streams[c].cut(cut_at));
        add_mixed(14, 300);
        send(streams[14].cut(r.range(100, 300)));
        add_mixed(16, 300);
        send(streams[16].cut(r.range(64, 300)));
        send(streams[c].cut(streams[c].available()));
        drain(60);
      end

      // Every PDU type, AHS, empty tail beats, padding before data
      for (int k = 0; k < 30; k++) begin
        pdu_spec_t s;
        s = spec(0, 0, 1, NVME_C2H_DATA);
        s.pad = r.range(0, 200);
        s.length = r.range(1, 500);
        s.tag = next_tag;
        s.flags = 8'(r.range(0, 3) << 2);
        post_tag(next_tag, 1, 600, buffer_of(next_tag));
        next_tag++;
        streams[16].add(s);
        add_mixed(16, streams[16].available() + 100);
        s = spec(1, 1, 0, (k % 2) ? ISCSI_DATA_IN : ISCSI_LOGIN_RESP);
        s.ahs_words = r.range(0, 32);
        s.length = r.range(0, 400);
        s.tag = next_tag;
        post_tag(next_tag, 1, 600, buffer_of(next_tag));
        next_tag++;
        streams[17].add(s);
        add_mixed(17, streams[17].available() + 60);
      end
      for (int k = 0; k < 12; k++) begin
        segment sg;
        int c;
        c = 16 + (k % 2);
        sg = streams[c].cut(64 * r.range(1, 6));
        if (sg != null) sg.empty_tail = (k % 3 != 2);
        send(sg);
      end
      begin
        int group [$];
        group = '{16, 17, 14};
        send_interleaved(group, 900, 800);
      end
      drain();

      // Ring wraps of a 4 KiB ring, the consumer following
      for (int burst = 0; burst < 6; burst++) begin
        int group [$];
        for (int k = 0; k < 40; k++) begin
          if (r.chance(50)) add_response(18);
          else add_data_pdu(18, r.range(20, 120), CORRUPT_NONE, FILL_RANDOM, 2);
        end
        group = '{18};
        send_interleaved(group, 1460, 1000);
        drain(60);
        set_consumer(18, model.track[18].st.producer);
      end
      test_context_port(0);
      conns = {conns, joined_conns};
      final_checks(conns);
    endtask

    // ==========================================================================
    // Resync: losses at every kind of place, false candidates, crowded beats
    // ==========================================================================

    // Segments of connection c up to stream position target
    function void send_until(int c, longint target, int length = 1460);
      while (streams[c].vnext < target) begin
        int n;
        n = int'(target - streams[c].vnext);
        if (n > length) n = r.range(length / 2, length);
        send(streams[c].cut(n));
      end
    endfunction

    // A lost segment that ends at target
    function void lose_until(int c, longint target);
      if (streams[c].vnext >= target) void'(streams[c].cut(1, 1));
      else void'(streams[c].cut(int'(target - streams[c].vnext), 1));
    endfunction

    task add_resync_traffic(int c, int count, int fill, int bad_at = -1, int longest = 900);
      conn_state st;
      st = model.track[c].st;
      for (int k = 0; k < count; k++) begin
        if (k == bad_at) begin
          add_response(c, CORRUPT_HEADER_DIGEST);
        end else if (r.chance(55)) begin
          add_data_pdu(c, r.range(longest / 3, longest), CORRUPT_NONE, fill);
        end else begin
          add_response(c);
        end
      end
    endtask

    // A pattern that makes every fourth offset a plausible iSCSI header
    function void crowd_pdu(int c);
      pdu_spec_t s;
      bytes_t    q;
      conn_state st;
      bit        good;
      int        at;
      st = model.track[c].st;
      s = spec(1, st.header_digest, st.data_digest, ISCSI_TEXT_RESP);
      s.length = 96;
      good = build_pdu(r, s, q);
      at = 48 + 4 * st.header_digest;
      for (int i = 0; i < 64; i++) q[at + 32 + i] = (i % 4 == 0) ? 8'h20 : 8'h00;
      if (st.data_digest) begin
        bit [31:0] d;
        d = crc32c(q, at, 96);
        for (int i = 0; i < 4; i++) q[at + 96 + i] = d[8 * i +: 8];
      end
      model.add_pdu(c, streams[c].vend, q.size(), good);
      foreach (q[i]) streams[c].pending.push_back(q[i]);
      streams[c].vend += q.size();
    endfunction

    task test_resync();
      int conns [$];
      start_clocks_and_reset();
      conns = '{20, 21, 22, 23};
      setup_conn(20, 1, 0, 1, 1, 16);
      setup_conn(21, 1, 1, 1, 1, 16);
      setup_conn(22, 1, 0, 0, 1, 16);
      setup_conn(23, 1, 1, 0, 0, 16);
      setup_conn(24, 1, 0, 1, 1, 16);
      setup_conn(LANE_CONN, 1, 0, 1, 0, 16);
      setup_conn(FLAGS_CONN, 1, 0, 0, 0, 20);

      foreach (conns[i]) begin
        int c;
        c = conns[i];
        add_resync_traffic(c, 4, FILL_RANDOM);
        send_until(c, streams[c].vend);
        for (int loss = 0; loss < 5; loss++) begin
          int        j0;
          longint    stop;
          longint    target;
          pdu_info_t p;
          j0 = model.pdus[c].size();
          add_resync_traffic(c, 3, FILL_FALSE);
          if (c == 21 && loss >= 3) begin
            crowd_pdu(c);
            crowd_pdu(c);
          end
          add_resync_traffic(c, 16, FILL_FALSE, (loss == 2 && model.track[c].st.header_digest) ? 1 : -1);
          if (c == 21 && loss >= 3) begin
            for (int k = 0; k < 6; k++) begin
              crowd_pdu(c);
              add_resync_traffic(c, 1, FILL_FALSE);
            end
            add_resync_traffic(c, 6, FILL_FALSE);
          end
          // Where the lost segment starts and where the next one starts
          p = model.pdus[c][j0];
          case (loss)
            0: stop = p.start + p.length / 2;
            1: stop = p.start + 6;
            default: stop = p.start;
          endcase
          p = model.pdus[c][j0 + 1];
          case (loss)
            0, 3: target = p.start + r.range(1, 40);
            1:    target = p.start + p.length / 2;
            default: target = p.start;
          endcase
          send_until(c, stop);
          lose_until(c, target);
          streams[c].bounded = 1;
          streams[c].extra = (c == 21 && loss >= 3) ? 6 : 2;
          send_until(c, streams[c].vend);
          streams[c].bounded = 0;
          // Other connections in step meanwhile
          add_mixed(24, 3000);
          begin
            int group [$];
            group = '{24};
            send_interleaved(group, 1460);
          end
          drain(100);
        end
      end

      // A second loss while the first is still being resynchronized
      begin
        int c;
        c = 22;
        add_resync_traffic(c, 30, FILL_FALSE);
        send_until(c, model.pdus[c][model.pdus[c].size() - 30].start + 100);
        lose_until(c, model.pdus[c][model.pdus[c].size() - 29].start + 50);
        send(streams[c].cut(400));
        lose_until(c, model.pdus[c][model.pdus[c].size() - 25].start + 7);
        streams[c].bounded = 1;
        streams[c].extra = 2;
        send_until(c, streams[c].vend);
        streams[c].bounded = 0;
        drain(100);
      end

      // True headers at the last lanes of the scanner's chunks, behind
      // false ones. The lost segment ends lane bytes before the second
      // pattern PDU, and every later segment is a whole number of chunks.
      for (int lane = 30; lane <= 31; lane++) begin
        int     c;
        int     j0;
        c = LANE_CONN;
        add_resync_traffic(c, 3, FILL_RANDOM);
        send_until(c, streams[c].vend);
        j0 = model.pdus[c].size();
        add_lane_pattern(c, lane, 30);
        add_resync_traffic(c, 6, FILL_RANDOM);
        lose_until(c, model.pdus[c][j0 + 1].start - lane);
        streams[c].bounded = 1;
        streams[c].extra = 2;
        while (streams[c].available() > 0) send(streams[c].cut(1440));
        streams[c].bounded = 0;
        drain(100);
      end

      // A false chain held by two checkers at once, the later one to be
      // freed before the true start, and chunks that only look like the
      // end of a short PDU between the true headers
      for (int variant = 0; variant < 2; variant++) begin
        int c;
        int j0;
        c = LANE_CONN;
        add_resync_traffic(c, 3, FILL_RANDOM);
        send_until(c, streams[c].vend);
        j0 = model.pdus[c].size();
        if (variant == 0) add_duplicate_pattern(c, 20);
        else add_short_lookalikes(c, 40);
        add_resync_traffic(c, 6, FILL_RANDOM);
        lose_until(c, model.pdus[c][j0].start + ((variant == 0) ? 104 : 64));
        streams[c].bounded = 1;
        streams[c].extra = 2;
        while (streams[c].available() > 0) send(streams[c].cut(1440));
        streams[c].bounded = 0;
        drain(100);
      end

      // False chains that fail the field checks only on HDGSTF or only on
      // HLEN, on a connection without header digests
      for (int kind = 0; kind < 4; kind++) begin
        int     c;
        int     at;
        longint first;
        c = FLAGS_CONN;
        add_resync_traffic(c, 3, FILL_RANDOM);
        send_until(c, streams[c].vend);
        at = streams[c].available();
        first = streams[c].vend + 24 + 200;
        add_data_pdu(c, 26000);
        near_miss_chains(c, at + 24 + 200, kind);
        add_resync_traffic(c, 16, FILL_RANDOM);
        lose_until(c, first - 160 - r.range(0, 20));
        streams[c].bounded = 1;
        streams[c].extra = 2;
        send_until(c, streams[c].vend);
        streams[c].bounded = 0;
        drain(100);
      end
      conns.push_back(24);
      conns.push_back(LANE_CONN);
      conns.push_back(FLAGS_CONN);
      test_resync_bursts(0);
      conns = {conns, joined_conns};
      test_resync_bursts_digests(0);
      conns = {conns, joined_conns};
      test_resync_phases(0);
      conns = {conns, joined_conns};
      final_checks(conns);
    endtask

    // Chains of false headers from pending byte at, on a connection without
    // digests, each near miss passing every field check but one. Kinds 0
    // and 1 are five C2HData of 160 bytes with HDGSTF set or with HLEN 28,
    // all at one lane of the scanner's chunks. Kinds 2 and 3 are CapsuleResp
    // with the same faults, each followed by a plausible C2HData of 168 bytes
    // that brings the next one back to that lane. A chain reaches past the
    // scanner's stages, so that a confirmation can be marked, and ends on a
    // bad type. The next chain starts one lane later, 32 in all, because a
    // checker of one lane may be the faulty one.
    function void near_miss_chains(int c, int at, int kind);
      for (int lane = 0; lane < 32; lane++) begin
        for (int k = 0; k < ((kind < 2) ? 5 : 6); k++) begin
          bytes_t h;
          bit     near;
          bit     data;
          int     step;
          near = (kind < 2) || (k % 2 == 0);
          data = (kind < 2) || !near;
          step = (kind < 2) ? 160 : (near ? 24 : 168);
          h = {};
          for (int i = 0; i < step; i++) h.push_back(8'(r.next()));
          h[0] = data ? 8'h07 : 8'h05;
          h[1] = (near && kind % 2 == 0) ? 8'h01 : 8'h00;
          h[2] = (near && kind % 2 == 1) ? 8'd28 : 8'd24;
          h[3] = data ? 8'd24 : 8'd0;
          put_le32(h, 4, 32'(step));
          if (data) put_le32(h, 16, 32'(step - 24));
          foreach (h[i]) streams[c].pending[at + i] = h[i];
          at += step;
        end
        streams[c].pending[at] = 8'hFF;
        at += 1;
      end
    endfunction

    // C2HData PDUs of 512 bytes, each starting at lane 24 of the scanner's
    // chunks when the first lies 104 bytes after a chunk start. Four chunks
    // before each next start, a false CapsuleResp at lane 4 takes the first
    // checker and a false C2HData at lane 12 the second, which follows it to
    // another false header in the next chunk. A false header two chunks
    // before the start then takes the first checker again and predicts the
    // same next header as the second with fewer headers accepted, so it must
    // be freed in time for the true start. The false chain ends on a bad
    // type 48 bytes into the next PDU.
    task add_duplicate_pattern(int c, int count);
      for (int k = 0; k < count; k++) begin
        int at;
        at = streams[c].available();
        add_data_pdu(c, 484);
        if (k > 0) streams[c].pending[at + 48] = 8'hFF;
        if (k < count - 1) begin
          false_header(c, at + 364, 8'h05, 28);
          false_header(c, at + 372, 8'h07, 40);
          false_header(c, at + 412, 8'h07, 148);
          false_header(c, at + 448, 8'h07, 112);
        end
      end
    endtask

    // C2HData PDUs of 128 bytes, each starting at lane 0 of the scanner's
    // chunks when the first lies 64 bytes after a chunk start. The third
    // chunk of each holds at lane 0 the fields of a PDU of 16 bytes, which
    // would end inside the chunk, and at lane 24 a CapsuleResp type byte. No
    // header is plausible there, so a candidate passes the chunk unchanged.
    task add_short_lookalikes(int c, int count);
      for (int k = 0; k < count; k++) begin
        int at;
        at = streams[c].available();
        add_data_pdu(c, 100);
        streams[c].pending[at + 64] = 8'hFF;
        for (int i = 0; i < 4; i++) streams[c].pending[at + 68 + i] = (i == 0) ? 8'd16 : 8'd0;
        streams[c].pending[at + 88] = 8'h05;
        streams[c].pending[at + 89] = 8'h00;
      end
    endtask

    // A false NVMe/TCP header with a good header digest at pending byte at,
    // for a connection with header digests and without data digests
    function void false_header(int c, int at, bit [7:0] kind, int length);
      bytes_t h;
      h = {};
      for (int i = 0; i < 28; i++) h.push_back(8'(r.next()));
      h[0] = kind;
      h[1] = 8'h01;
      h[2] = 8'd24;
      h[3] = (kind == 8'h07) ? 8'd28 : 8'd0;
      put_le32(h, 4, 32'(length));
      if (kind == 8'h07) put_le32(h, 16, 32'(length - 28));
      put_le32(h, 24, crc32c(h, 0, 24));
      foreach (h[i]) streams[c].pending[at + i] = h[i];
    endfunction

    // C2HData PDUs of 96 bytes, each starting at the given lane of the
    // scanner's chunks when the first lies there. The chunk that holds each
    // next start also holds a plausible false CapsuleResp at lane 8, which
    // takes the first free checker, and the byte at lane 29 is never zero.
    task add_lane_pattern(int c, int lane, int count);
      bit [7:0] fake [8] = '{8'h05, 8'h01, 8'h18, 8'h00, 8'h1C, 8'h00, 8'h00, 8'h00};
      for (int k = 0; k < count; k++) begin
        int at;
        at = streams[c].available();
        add_data_pdu(c, 68);
        foreach (fake[i]) streams[c].pending[at + 96 - lane + 8 + i] = fake[i];
        if (streams[c].pending[at + 96 - lane + 29] == 0) streams[c].pending[at + 96 - lane + 29] = 8'hA5;
      end
    endtask

    // ==========================================================================
    // R6: scanner release by RESYNC_CYCLES, by RESYNC_BEATS, by a setup write
    // ==========================================================================

    task wait_owner(int want, int limit, output longint at, output int queued);
      int owner;
      longint start;
      start = core_cycle;
      at = -1;
      queued = 0;
      while (core_cycle - start < limit) begin
        scanner_owner(owner, queued);
        if (owner == want) begin
          at = core_cycle;
          return;
        end
        wait_cycles(20);
      end
      bench_fail($sformatf("connection %0d did not own the scanner within %0d cycles", want, limit));
    endtask

    task wait_scanner_free(int limit);
      int     owner;
      int     queued;
      longint start;
      start = core_cycle;
      forever begin
        scanner_owner(owner, queued);
        if (owner < 0 && queued == 0) break;
        if (core_cycle - start > limit) begin
          bench_fail($sformatf("scanner still owned by conn %0d, %0d waiting", owner, queued));
          break;
        end
        wait_cycles(50);
      end
    endtask

    task test_scanner();
      int     conns [$];
      longint t3;
      longint t9;
      int     queued;
      int     owner;
      start_clocks_and_reset();
      model.released_exact = 1;
      conns = '{3, 9};
      for (int variant = 0; variant < 3; variant++) begin
        setup_conn(3, 1, 0, 1, 1, 16);
        setup_conn(9, 1, 1, 1, 1, 16);
        case (variant)
          0: begin
            ahb_write(REG_RESYNC_CYCLES, 3000);
            ahb_write(REG_RESYNC_BEATS, 16'hFFFF);
          end
          1: begin
            ahb_write(REG_RESYNC_CYCLES, 24'hFF_FFFF);
            ahb_write(REG_RESYNC_BEATS, 200);
          end
          default: begin
            ahb_write(REG_RESYNC_CYCLES, 24'hFF_FFFF);
            ahb_write(REG_RESYNC_BEATS, 16'hFFFF);
          end
        endcase

        // Connection 3 loses a segment and takes the scanner
        add_resync_traffic(3, 4, FILL_RANDOM);
        send_until(3, streams[3].vend);
        add_resync_traffic(3, 2, FILL_RANDOM);
        lose_until(3, streams[3].vend - 200);
        send(streams[3].cut(120));
        drain(50);
        wait_owner(3, 2000, t3, queued);

        // Connection 9 loses one and waits in the queue
        add_resync_traffic(9, 4, FILL_RANDOM);
        send_until(9, streams[9].vend);
        add_resync_traffic(9, 2, FILL_RANDOM);
        lose_until(9, model.pdus[9][model.pdus[9].size() - 1].start + 20);
        add_resync_traffic(9, 60, FILL_RANDOM, -1, 300);
        mac_idle_percent = 85;
        send(streams[9].cut(300));
        while (!(mac_idle())) @(posedge core_clk);
        wait_cycles(100);
        scanner_owner(owner, queued);
        if (owner != 3 || queued != 1) bench_fail($sformatf("STATUS owner %0d queue %0d, expected 3 and 1", owner, queued));
        fork
          send_until(9, streams[9].vend, 700);
        join_none
        // Consumer offset returns never release the scanner
        consumer_writes = 1;
        fork
          begin
            bit [23:0] value;
            value = consumer_word[9][23:0];
            while (consumer_writes) begin
              wait_cycles(150);
              if (consumer_writes) set_consumer(9, value);
            end
          end
        join_none

        case (variant)
          0: begin
            wait_owner(9, 4000, t9, queued);
            if (t9 - t3 > 3000 + 300) bench_fail($sformatf("scanner released %0d cycles after it was taken", t9 - t3));
            model.released_lo++;
            model.released_hi++;
          end
          1: begin
            streams[3].add_raw(8000);
            mac_idle_percent = 0;
            send_until(3, streams[3].vend, 600);
            mac_idle_percent = 85;
            wait_owner(9, 8000, t9, queued);
            model.released_lo++;
            model.released_hi++;
          end
          default: begin
            wait_cycles(400);
            ahb_write(context_addr(3, 0), setup_word0[3]);
            model.context_write(3, 0, setup_word0[3]);
            wait_owner(9, 1000, t9, queued);
          end
        endcase
        model.anchor_bound(9, stream_position[9], 1);
        while (!(mac_idle())) @(posedge core_clk);
        consumer_writes = 0;
        mac_idle_percent = 0;
        drain(100);

        // Connection 3 starts afresh and runs in step
        setup_conn(3, 1, 0, 1, 1, 16);
        add_resync_traffic(3, 6, FILL_RANDOM);
        send_until(3, streams[3].vend);
        drain(100);
        scanner_owner(owner, queued);
        if (owner != -1 || queued != 0) bench_fail($sformatf("scanner still busy: owner %0d queue %0d", owner, queued));
        check_counters();
      end
      scanner_queue_order(conns);
      case_begin();
      second_checker(12);
      case_end("true start on the second checker behind a long false header");
      conns.push_back(12);
      case_begin();
      duplicate_chain(13);
      case_end("false chain joined by a later false header on the first checker");
      conns.push_back(13);
      final_checks(conns);
    endtask

    // False C2HData header planted at a stream position of connection c
    function void plant_header(int c, longint at, longint plen);
      bytes_t h;
      h = {8'h07, 8'h00, 8'd24, 8'd24};
      for (int i = 0; i < 4; i++) h.push_back(8'(plen >> (8 * i)));
      foreach (h[i]) streams[c].pending[at - streams[c].vnext + i] = h[i];
      for (int i = 0; i < 4; i++) streams[c].pending[at - streams[c].vnext + 16 + i] = 8'((plen - 24) >> (8 * i));
    endfunction

    // A connection without digests, three PDUs sent in step, then a data
    // PDU of 1,200 bytes and forty more PDUs queued. first is the index of
    // the long PDU, truth the start of the first true header after it, and
    // stop the first PDU of 64 bytes or more that starts 2,400 bytes or more
    // past truth, where the false chains end.
    task false_chain_traffic(int c, output int first, output longint truth, output int stop);
      setup_conn(c, 1, 0, 0, 0, 16);
      wait_scanner_free(4000);
      ahb_write(REG_RESYNC_BEATS, 32'h0000_0400);
      ahb_write(REG_RESYNC_CYCLES, 32'h0001_0000);
      clear_counters(16'h0100);
      add_resync_traffic(c, 3, FILL_RANDOM);
      send_until(c, streams[c].vend);
      first = model.pdus[c].size();
      add_data_pdu(c, 1200);
      for (int k = 0; k < 40; k++) begin
        if (k % 3 == 2) add_response(c);
        else add_data_pdu(c, r.range(60, 200));
      end
      truth = model.pdus[c][first + 1].start;
      stop = first + 2;
      while (model.pdus[c][stop].start < truth + 2400 || model.pdus[c][stop].length < 64) stop++;
    endtask

    // The loss ends at after, and the rest goes in bounded segments. The
    // connection must then be confirmed once and give up the scanner.
    task false_chain_loss(int c, int first, longint after, int stop);
      int owner;
      int queued;
      send_until(c, model.pdus[c][first].start + 300);
      lose_until(c, after);
      streams[c].bounded = 1;
      streams[c].extra = 0;
      while (streams[c].available() > 0) send(streams[c].cut(1440));
      streams[c].bounded = 0;
      drain(100);

      if (model.track[c].st.in_step && model.track[c].st.resumed >= after) begin
        $display("BENCH conn %0d resumed at PDU start %0d after the loss, the false chains end at PDU start %0d", c,
                 model.find_pdu(c, model.track[c].st.resumed) - first, stop - first);
      end else begin
        $display("BENCH conn %0d still out of step after the loss", c);
      end
      expect_counter(COUNT_RESYNC_CONFIRMED, 1, $sformatf("resync_confirmed after the loss on conn %0d", c));
      scanner_owner(owner, queued);
      if (owner >= 0 || queued != 0) bench_fail($sformatf("scanner owner %0d with %0d queued after the loss on conn %0d", owner, queued, c));
    endtask

    // The scanned chunk that holds the first true header after the loss, at
    // lane 24 of the thirteenth chunk of the segment after the loss, past
    // the beats that go by before the take, also holds a plausible false
    // C2HData at lane 2 whose PLEN reaches a bad type byte at stop. The
    // false chain therefore holds the first checker well past the bound,
    // and the true chain must be confirmed on the second.
    task second_checker(int c);
      int     first;
      int     stop;
      longint truth;
      longint fake;
      false_chain_traffic(c, first, truth, stop);
      fake = truth - 22;
      plant_header(c, fake, model.pdus[c][stop].start + 32 - fake);
      streams[c].pending[model.pdus[c][stop].start + 32 - streams[c].vnext] = 8'hFF;
      false_chain_loss(c, first, truth - 32 * 12 - 24, stop);
    endtask

    // Chunks count from the segment after the loss, and about five go by
    // before the take. Chunk 8 holds E at lane 2, which dies on a bad type
    // byte in chunk 9, and F at lane 22, which goes on to F2 at lane 4 of
    // chunk 10. F2 points to a bad type byte at stop, past the first true
    // header at lane 24 of chunk 14. G at lane 8 of chunk 12 points to that
    // same byte, so it takes the first checker with one accepted header
    // against the second's two and must be freed at once. The first checker
    // then takes the true chain, which must resume within the bound.
    task duplicate_chain(int c);
      int     first;
      int     stop;
      longint truth;
      longint after;
      longint far;
      false_chain_traffic(c, first, truth, stop);
      after = truth - 32 * 14 - 24;
      far = model.pdus[c][stop].start + 32;
      plant_header(c, after + 32 * 8 + 2, 46);
      streams[c].pending[after + 32 * 9 + 16 - streams[c].vnext] = 8'hFF;
      plant_header(c, after + 32 * 8 + 22, 46);
      plant_header(c, after + 32 * 10 + 4, far - (after + 32 * 10 + 4));
      plant_header(c, after + 32 * 12 + 8, far - (after + 32 * 12 + 8));
      streams[c].pending[far - streams[c].vnext] = 8'hFF;
      false_chain_loss(c, first, after, stop);
    endtask

    // Eighteen connections go out of step one after the other while the
    // first holds the scanner. Sixteen wait in the queue, and the last finds
    // it full and asks again at its next segment. Setup writes then release
    // each owner in turn, and one drops a waiting connection from the
    // middle. STATUS must show the owners in arrival order and the length
    // of the queue.
    task scanner_queue_order(ref int conns [$]);
      int     order [$];
      int     expected [$];
      int     owner;
      int     queued;
      longint at;
      ahb_write(REG_RESYNC_CYCLES, 24'hFF_FFFF);
      ahb_write(REG_RESYNC_BEATS, 16'hFFFF);
      for (int k = 0; k < 18; k++) begin
        order.push_back(64 + (k * 7) % 32);
        setup_conn(order[k], 1, k % 2, 1, 1, 16);
        conns.push_back(order[k]);
      end
      queue_fill(order);

      // Releases in arrival order, the last connection asking again once
      // there is room
      for (int k = 1; k < 18; k++) expected.push_back(order[k]);
      for (int step = 0; expected.size() > 0; step++) begin
        int previous;
        scanner_owner(previous, queued);
        setup_conn(previous, 1, model.track[previous].st.iscsi, 1, 1, 16);
        wait_owner(expected[0], 1000, at, queued);
        void'(expected.pop_front());
        if (step == 0) begin
          send(streams[order[17]].cut(r.range(40, 80)));
          while (!mac_idle()) @(posedge core_clk);
          wait_cycles(60);
          scanner_owner(owner, queued);
        end
        if (step == 3) begin
          setup_conn(expected[5], 1, model.track[expected[5]].st.iscsi, 1, 1, 16);
          expected.delete(5);
          wait_cycles(20);
          scanner_owner(owner, queued);
        end
        if (queued != expected.size()) bench_fail($sformatf("STATUS queue %0d, expected %0d", queued, expected.size()));
      end
      scanner_owner(owner, queued);
      if (owner >= 0) setup_conn(owner, 1, model.track[owner].st.iscsi, 1, 1, 16);
      wait_scanner_free(200);

      // Releases by RESYNC_CYCLES, at an even and at an odd spacing. Bus
      // accesses come on fab_clk, so only these move the queue in cycles of
      // both parities.
      order.pop_back();
      for (int spacing = 300; spacing <= 301; spacing++) begin
        int seen [$];
        bit same;
        queue_fill(order);
        ahb_write(REG_RESYNC_CYCLES, spacing);
        for (int guard = 0; guard < 400; guard++) begin
          scanner_owner(owner, queued);
          if (owner < 0 && queued == 0) break;
          if (owner >= 0 && (seen.size() == 0 || seen[seen.size() - 1] != owner)) seen.push_back(owner);
          wait_cycles(20);
        end
        model.released_lo += order.size();
        model.released_hi += order.size();
        // The first owner has held the scanner past the bound already
        if (seen.size() > 0 && seen[0] == order[0]) void'(seen.pop_front());
        same = seen.size() == order.size() - 1;
        foreach (seen[i]) if (same && seen[i] != order[i + 1]) same = 0;
        if (!same) begin
          string text;
          text = "";
          foreach (seen[i]) text = {text, $sformatf(" %0d", seen[i])};
          bench_fail($sformatf("owners released by RESYNC_CYCLES %0d came in the order%s", spacing, text));
        end
        ahb_write(REG_RESYNC_CYCLES, 24'hFF_FFFF);
        foreach (order[i]) setup_conn(order[i], 1, model.track[order[i]].st.iscsi, 1, 1, 16);
      end
      drain(100);
    endtask

    // Each connection in turn loses a segment and sends the next, so that
    // the first takes the scanner and the others queue in that order
    task queue_fill(int order [$]);
      int     owner;
      int     queued;
      longint at;
      foreach (order[k]) begin
        int c;
        c = order[k];
        add_resync_traffic(c, 8, FILL_RANDOM, -1, 300);
        lose_until(c, model.pdus[c][model.pdus[c].size() - 7].start + 10);
        send(streams[c].cut(r.range(40, 80)));
        while (!mac_idle()) @(posedge core_clk);
        wait_cycles(60);
        if (k == 0) begin
          wait_owner(c, 2000, at, queued);
        end else begin
          scanner_owner(owner, queued);
          if (owner != order[0] || queued != ((k < 17) ? k : 16)) begin
            bench_fail($sformatf("STATUS owner %0d queue %0d after conn %0d went out of step, expected %0d and %0d",
                                 owner, queued, c, order[0], (k < 17) ? k : 16));
          end
        end
      end
    endtask

    // ==========================================================================
    // R7: latency at line rate, data end followed by two or eight responses
    // ==========================================================================

    task test_latency();
      int conns [$];
      start_clocks_and_reset();
      conns = '{30, 31};
      setup_conn(30, 1, 0, 1, 1, 16);
      setup_conn(31, 1, 1, 1, 1, 16);
      clear_counters(16'hFFFF);
      model.latency_check = 1;
      for (int variant = 0; variant < 4; variant++) begin
        int responses;
        int phase;
        responses = (variant < 2) ? 2 : 8;
        phase = variant % 2;
        for (int g = 0; g < 12; g++) begin
          foreach (conns[i]) begin
            int     c;
            int     fixed;
            int     length;
            longint end_at;
            c = conns[i];
            // Data end in the first or the second half of a MAC beat
            fixed = model.track[c].st.iscsi ? 48 + 4 + 4 : 24 + 4 + 4;
            end_at = streams[c].vend + fixed - 1;
            length = 1024 * r.range(1, 3);
            length += int'((64 + 32 * phase + r.range(0, 31) - ((end_at + length) % 64)) % 64);
            if (model.track[c].st.iscsi) length -= length % 4;
            add_data_pdu(c, length);
            for (int k = 0; k < responses; k++) begin
              pdu_spec_t s;
              s = spec(model.track[c].st.iscsi, 1, 1, model.track[c].st.iscsi ? ISCSI_RESPONSE : NVME_CAPSULE_RESP);
              streams[c].add(s);
            end
          end
        end
        send_interleaved(conns, 1408);
        drain(100);
        $display("BENCH latency variant %0d: worst %0d cycles so far", variant, model.worst_latency);
      end
      $display("FIGURE latency_cycles %0d", model.worst_latency);
      test_latency_responses(0);
      conns = {conns, joined_conns};
      test_short_pdus(0);
      conns = {conns, joined_conns};
      test_latency_bursts(0);
      conns = {conns, joined_conns};
      final_checks(conns);
    endtask

    // ==========================================================================
    // Errors: digests, tags, overruns, format, ring full, disabled connection
    // ==========================================================================

    task test_errors();
      int conns [$];
      int group [$];
      bit [31:0] value;
      start_clocks_and_reset();
      case_begin();
      mac_reset_before_traffic(100, 5);
      case_end("MAC reset before the first beat");
      conns = '{40, 41, 42, 43, 44, 45};
      setup_conn(40, 1, 0, 1, 1, 16);
      setup_conn(41, 1, 1, 1, 1, 16);
      setup_conn(42, 1, 0, 0, 0, 16);
      setup_conn(43, 1, 1, 1, 0, 16);
      setup_conn(44, 1, 0, 1, 0, 12);
      setup_conn(45, 0, 0, 1, 1, 16);

      // Every kind of error, each followed by good PDUs to resynchronize on
      for (int i = 0; i < 4; i++) begin
        int c;
        conn_state st;
        c = 40 + i;
        st = model.track[c].st;
        for (int round = 0; round < 9; round++) begin
          case (round)
            0: add_data_pdu(c, r.range(40, 600), CORRUPT_NONE, FILL_RANDOM, 1);
            1: add_data_pdu(c, r.range(40, 600), CORRUPT_NONE, FILL_RANDOM, 2);
            2: add_data_pdu(c, r.range(40, 600), CORRUPT_NONE, FILL_RANDOM, 3);
            3: add_data_pdu(c, r.range(40, 600), st.data_digest ? CORRUPT_DATA_DIGEST : CORRUPT_NONE);
            4: add_data_pdu(c, r.range(40, 600), CORRUPT_FIELD);
            5: add_data_pdu(c, r.range(40, 600), st.header_digest ? CORRUPT_HEADER_DIGEST : CORRUPT_FIELD);
            6: add_response(c, st.header_digest ? CORRUPT_HEADER_BYTE : CORRUPT_FIELD);
            // Data that ends exactly at the end of its buffer, and one byte past it
            7: add_data_pdu(c, r.range(40, 600), CORRUPT_NONE, FILL_RANDOM, 4);
            default: add_data_pdu(c, r.range(40, 600), CORRUPT_NONE, FILL_RANDOM, 5);
          endcase
          for (int k = 0; k < 14; k++) begin
            if (r.chance(50)) add_data_pdu(c, r.range(20, 500));
            else add_response(c);
          end
        end
        group.push_back(c);
      end
      add_mixed(45, 3000);
      group.push_back(45);
      send_interleaved(group, 1460, 1200);
      drain();
      check_counters();

      // Counter clear of some counters
      clear_counters(16'h0CF0);
      for (int k = 0; k < 16; k++) begin
        longint lo;
        longint hi;
        if (k == COUNT_STALL_CYCLES || k == COUNT_CREDIT_WAIT) continue;
        model.counter_range(k, lo, hi);
        ahb_read(REG_COUNTER + 16'(4 * k), value);
        if (longint'(value) < lo || longint'(value) > hi) bench_fail($sformatf("COUNTER[%0d] %0d after a partial clear, expected %0d to %0d", k, value, lo, hi));
      end

      // Ring full on a 4 KiB ring with the consumer at 0x800
      begin
        bit [23:0] fill_to;
        while (model.pdus[44].size() < 400 && streams[44].available() < 2600) begin
          if (r.chance(50)) add_response(44);
          else add_data_pdu(44, r.range(30, 200), CORRUPT_NONE, FILL_RANDOM, 2);
        end
        group = '{44};
        send_interleaved(group, 1460, 900);
        drain(60);
        set_consumer(44, 24'h800);
        while (streams[44].available() < 5200) begin
          if (r.chance(50)) add_response(44);
          else add_data_pdu(44, r.range(30, 200), CORRUPT_NONE, FILL_RANDOM, 2);
        end
        send_interleaved(group, 1460, 900);
        drain(60);
        set_consumer(44, model.track[44].st.producer);
        for (int k = 0; k < 20; k++) add_response(44);
        send_interleaved(group, 1460, 900);
        drain(60);
      end

      // Tag withdrawn between two PDUs that name it
      begin
        pdu_spec_t s;
        int t;
        t = 900;
        post_tag(t, 1, 4096, buffer_of(t));
        s = spec(0, 1, 1, NVME_C2H_DATA);
        s.tag = t;
        s.length = 300;
        streams[40].add(s);
        send_until(40, streams[40].vend);
        drain(60);
        post_tag(t, 0, 4096, buffer_of(t));
        streams[40].add(s);
        for (int k = 0; k < 4; k++) add_response(40);
        send_until(40, streams[40].vend);
        drain(60);
      end

      // The disabled connection enabled afresh
      setup_conn(45, 1, 0, 1, 1, 16);
      add_mixed(45, 3000);
      group = '{45};
      send_interleaved(group, 1460, 1000);
      drain();
      test_framing_corners(0);
      conns = {conns, joined_conns};
      test_lost_step_pairs(0);
      conns = {conns, joined_conns};
      final_checks(conns);
    endtask

    // ==========================================================================
    // R4: each reset alone in mid-traffic, an access right after each
    // ==========================================================================

    task reset_traffic_setup();
      for (int c = 50; c < 62; c++) begin
        setup_conn(c, 1, c % 2, (c % 3) != 0, (c % 4) != 0, 16);
        reset_conns.push_back(c);
      end
      setup_conn(STRAY_CONN, 1, 0, 1, 1, 16);
    endtask

    task reset_traffic(int bytes);
      foreach (reset_conns[i]) add_mixed(reset_conns[i], bytes);
      send_interleaved(reset_conns, 1460, 900);
    endtask

    // Stop the MAC between segments, or inside one, with the FIFO and the
    // pipeline still busy
    task stop_mac(bit cut_segment);
      wait_cycles(r.range(200, 600));
      if (cut_segment) begin
        while (!(mac_segment != null && mac_offset >= 128 && mac_offset + 64 < mac_segment.data.size())) @(posedge core_clk);
        mac_pause = 1;
        while (mac_presenting) @(posedge core_clk);
      end else begin
        mac_hold_segments = 1;
        while (mac_segment != null || mac_presenting) @(posedge core_clk);
      end
      wait_cycles(r.range(0, 30));
    endtask

    // After a core or FIFO reset: wait for quiet, then align the model with
    // the producer offsets that the context SRAMs kept
    task reset_barrier(bit clear_counts);
      bit [31:0] value;
      drop_queued();
      wait_cycles(300);
      for (int c = 0; c < 256; c++) begin
        bit found;
        found = 0;
        foreach (reset_conns[i]) if (reset_conns[i] == c) found = 1;
        if (found) begin
          ahb_read(context_addr(c, 3), value);
          model.reset_barrier(c, value[23:0], 0, clear_counts);
        end else begin
          model.reset_barrier(c, model.track[c].st.producer, 0, clear_counts);
        end
      end
    endtask

    // Each connection alone, so that the scanner is free for its loss. A
    // segment cut by the reset goes on first, as a segment after a loss.
    task resync_all();
      int order [$];
      if (mac_segment != null) begin
        order.push_back(mac_segment.conn);
        mac_segment.bounded = 1;
        mac_restart = 1;
      end
      foreach (reset_conns[i]) if (order.size() == 0 || reset_conns[i] != order[0]) order.push_back(reset_conns[i]);
      mac_pause = 0;
      mac_hold_segments = 0;
      foreach (order[i]) begin
        int c;
        c = order[i];
        if (i > 0) wait_scanner_free(3000);
        add_resync_traffic(c, 20, FILL_RANDOM);
        streams[c].bounded = 1;
        streams[c].extra = 1;
        send_until(c, streams[c].vend);
        streams[c].bounded = 0;
        drain(80);
      end
    endtask

    task core_reset_event(bit cut_segment);
      bit [31:0] value;
      bit        error;
      bit        abandoned;
      longint    rise_edge;
      ahb_write(REG_RESYNC_BEATS, 16'h0123);
      reset_traffic(6000);
      // Beats stay in the DMA buffer across the reset
      dma_delay = 40;
      stop_mac(cut_segment);
      #(r.range(0, 2559) * 0.001);
      credit_noise_until = NEVER;
      core_rst_n = 0;
      wait_cycles(4);
      if (dma_link_up !== 1'b0) bench_fail("dma_link_up still high four cycles into a core reset");
      ahb_access(0, REG_RESYNC_BEATS, 0, 2, value, error, abandoned);
      if (!error) bench_fail("AHB access to a core register during a core reset ended OKAY");
      ahb_expect(REG_VERSION, 32'hFFFF_FFFF, 32'h5046_4501, "VERSION during a core reset");
      @(posedge mac_rx_clk);
      if (mac_rx_tready !== 1'b0) bench_fail("mac_rx_tready high during a core reset");
      repeat (6) @(posedge mac_rx_clk);
      #(r.range(0, 2559) * 0.001);
      core_rst_n = 1;
      rise_edge = core_cycle;
      credit_noise_until = rise_edge + 28;
      // An access in the first cycle after the release
      ahb_access(0, REG_RESYNC_BEATS, 0, 2, value, error, abandoned);
      if (!error && value[15:0] != 16'h0400) bench_fail($sformatf("RESYNC_BEATS %04h right after a core reset", value[15:0]));
      while (dma_link_up !== 1'b1) @(posedge core_clk);
      if (core_cycle - rise_edge < 33 || core_cycle - rise_edge > 38) begin
        bench_fail($sformatf("dma_link_up rose %0d cycles after core_rst_n", core_cycle - rise_edge));
      end
      dma_delay = 0;
      reset_barrier(1);
      // The core reset cleared the counters, so nothing seen before counts
      model.clear_counters(16'hFFFF);
      ahb_expect(REG_RESYNC_BEATS, 32'hFFFF, 32'h0400, "RESYNC_BEATS after a core reset");
      ahb_expect(REG_COUNTER + 4 * COUNT_SEGMENTS, 32'hFFFF_FFFF, 0, "segments after a core reset");
      ahb_expect(REG_COUNTER + 4 * COUNT_PDUS, 32'hFFFF_FFFF, 0, "pdus after a core reset");
      clear_counters(16'hC000);
      resync_all();
      stray_credit_check();
    endtask

    // The stray credits of the reset must not have counted. With the DMA
    // engine holding every place, the block may send no more beats than the
    // credits granted since the link rose.
    task stray_credit_check();
      dma_hold = 1;
      add_mixed(STRAY_CONN, 1400);
      send(streams[STRAY_CONN].cut(1400));
      while (!mac_idle()) @(posedge core_clk);
      wait_cycles(300);
      dma_hold = 0;
      drain(100);
      // A fresh setup gives the scanner up for the next connection
      setup_conn(STRAY_CONN, 1, 0, 1, 1, 16);
      wait_scanner_free(3000);
    endtask

    task mac_reset_event(int kind);
      bit [31:0] value;
      int        low_run;
      reset_traffic(6000);
      case (kind)
        // A segment cut on the MAC side: the MAC drops the rest with it
        0: begin
          wait_cycles(r.range(200, 600));
          while (!(mac_segment != null && mac_offset > 64)) @(posedge core_clk);
          $display("BENCH the reset cuts a segment of conn %0d at byte %0d of %0d", mac_segment.conn, mac_offset,
                   mac_segment.data.size());
        end
        // Complete segments in the FIFO behind held credits
        1: begin
          stop_mac(0);
          wait_cycles(200);
          dma_hold = 1;
          mac_queue.delete();
          foreach (reset_conns[i]) begin
            if (i < 8) send(streams[reset_conns[i]].cut(64 * r.range(1, 4) - r.range(0, 40)));
          end
          mac_hold_segments = 0;
          while (!mac_idle()) @(posedge core_clk);
          wait_cycles(20);
        end
        // Credits held until the FIFO is full, so that the aligner waits
        // inside a segment with the beats behind it already read
        3: begin
          wait_cycles(r.range(200, 600));
          dma_hold = 1;
          while (mac_rx_tready === 1'b1) @(posedge core_clk);
          wait_cycles(r.range(20, 200));
        end
        default: stop_mac(1);
      endcase
      #(r.range(0, 2559) * 0.001);
      mac_rx_rst_n = 0;
      if (kind == 0 || kind == 3) mac_abort = 1;
      repeat (4) @(posedge mac_rx_clk);
      if (mac_rx_tready !== 1'b0) bench_fail("mac_rx_tready high during a MAC reset");
      repeat (2) @(posedge mac_rx_clk);
      mac_hold_segments = 1;
      #(r.range(0, 2559) * 0.001);
      mac_rx_rst_n = 1;
      // An access in the first cycle after the release
      ahb_expect(REG_VERSION, 32'hFFFF_FFFF, 32'h5046_4501, "VERSION right after a MAC reset");
      ahb_read(REG_COUNTER + 4 * COUNT_SEGMENTS, value);
      mac_abort = 0;
      dma_hold = 0;
      low_run = 0;
      while (mac_rx_tready !== 1'b1 && low_run < 200) begin
        @(posedge mac_rx_clk);
        low_run++;
      end
      if (low_run >= 200) bench_fail("mac_rx_tready stayed low after a MAC reset");
      if (dma_link_up !== 1'b1) bench_fail("dma_link_up fell in a MAC reset");
      reset_barrier(0);
      clear_counters(16'hFFFF);
      resync_all();
    endtask

    // Accesses 0 and 1 write and read a local register, access 2 writes a
    // consumer offset, which the core carries out in the framer. A write that
    // reached the core completes there, and the first accesses after the
    // release must return their own data, never a reply left from before.
    task fab_reset_event(int index);
      bit [31:0] value;
      bit        error;
      bit        abandoned;
      bit [15:0] address;
      bit [31:0] mask;
      bit [31:0] old_value;
      bit [31:0] new_value;
      address = (index == 2) ? context_addr(STRAY_CONN, 2) : REG_RESYNC_BEATS;
      mask = (index == 2) ? 32'h00FF_FFFF : 32'h0000_FFFF;
      ahb_read(address, value);
      old_value = value & mask;
      new_value = old_value ^ (32'h000F_0F0F & mask);
      reset_traffic(4000);
      wait_cycles(r.range(100, 500));
      // An access in progress when the reset comes is abandoned
      fork
        begin
          bit [31:0] d;
          bit        e;
          bit        a;
          ahb_access(index != 1, address, new_value, 2, d, e, a);
        end
      join_none
      wait_cycles(r.range(0, 12));
      #(r.range(0, 1999) * 0.001);
      fab_rst_n = 0;
      ahb_abandon = 1;
      repeat (6) @(posedge fab_clk);
      while (ahb_busy) @(posedge core_clk);
      #(r.range(0, 1999) * 0.001);
      fab_rst_n = 1;
      ahb_abandon = 0;
      // The synchronizer ends the reset within three cycles
      repeat (3) @(posedge fab_clk);
      ahb_access(0, address, 0, 2, value, error, abandoned);
      if (error) bench_fail("AHB access right after a fabric reset ended with ERROR");
      if ((value & mask) != old_value && (value & mask) != new_value) begin
        bench_fail($sformatf("%04h holds %08h after an abandoned write of %08h over %08h", address, value & mask,
                             new_value, old_value));
      end
      if (index == 2 && (value & mask) == new_value) begin
        consumer_word[STRAY_CONN] = new_value;
        model.context_write(STRAY_CONN, 2, new_value);
      end
      ahb_expect(context_addr(reset_conns[index], 0), 32'h0000_01FF, setup_word0[reset_conns[index]],
                 "context word 0 after a fabric reset");
      drain(100);
    endtask

    // Connection of a segment of which the MAC has sent just two beats, with
    // at least 20 more to come, else -1
    function int long_segment_conn();
      if (mac_segment == null) return -1;
      if (mac_offset != 128 || mac_segment.data.size() <= 1300) return -1;
      return mac_segment.conn;
    endfunction

    // A context read of the connection whose segment is being framed can
    // wait at the core until the segment ends, so the fabric reset may come
    // and go while the core still carries it out. Its reply must then be
    // dropped, and the next accesses return their own data.
    task fab_reset_in_access();
      bit [31:0] value;
      bit [31:0] beats;
      ahb_read(REG_RESYNC_BEATS, beats);
      for (int k = 0; k < 10; k++) begin
        int c;
        // The request toggle restarts at 0 with each reset, so every other
        // round makes one more access first to try both phases
        if (k % 2 == 1) ahb_read(REG_RESYNC_BEATS, value);
        wait_cycles(r.range(50, 200));
        c = -1;
        for (int guard = 0; c < 0 && guard < 20000; guard++) begin
          if (mac_queue.size() < 4) reset_traffic(3000);
          @(posedge core_clk);
          c = long_segment_conn();
        end
        if (c < 0) begin
          bench_fail("no long segment to access during a fabric reset");
          break;
        end
        fork
          begin
            bit [31:0] d;
            bit        e;
            bit        a;
            ahb_access(0, context_addr(c, 1), 0, 2, d, e, a);
          end
        join_none
        wait_cycles(r.range(10, 14));
        fab_rst_n = 0;
        ahb_abandon = 1;
        repeat (5) @(posedge fab_clk);
        while (ahb_busy) @(posedge core_clk);
        fab_rst_n = 1;
        ahb_abandon = 0;
        repeat (3) @(posedge fab_clk);
        ahb_expect(REG_RESYNC_BEATS, 32'hFFFF_FFFF, beats, "first read after a fabric reset");
        ahb_expect(context_addr(reset_conns[k], 0), 32'h0000_01FF, setup_word0[reset_conns[k]],
                   "context word 0 after a fabric reset");
        ahb_expect(context_addr(reset_conns[k + 2], 1), 32'h0FFF_FFFF, setup_word1[reset_conns[k + 2]],
                   "context word 1 after a fabric reset");
      end
      drain(100);
    endtask

    // Most wait states of an access with the core idle, as the first access
    // after a fabric reset (0) and in steady state (1)
    int idle_waits [2];

    task timed_access(bit write, bit [15:0] address, bit [31:0] data, bit first, output bit [31:0] value);
      bit    error;
      bit    abandoned;
      string what;
      what = $sformatf("read of %04h", address);
      if (write) what = $sformatf("write of %04h", address);
      if (first) what = {what, " as the first access after a fabric reset"};
      else what = {what, " in steady state"};
      ahb_access(write, address, data, 2, value, error, abandoned);
      if (error) bench_fail($sformatf("AHB %s ended with ERROR", what));
      if (ahb_got_waits > idle_waits[!first]) idle_waits[!first] = ahb_got_waits;
      if (ahb_got_waits > IDLE_ACCESS_WAITS) begin
        bench_fail($sformatf("AHB %s took %0d wait states with the core idle, more than %0d", what, ahb_got_waits,
                             IDLE_ACCESS_WAITS));
      end
    endtask

    // Kinds 0 to 3 are a context read, a context write, a tag read and a tag
    // write. The writes store the values already held, so the model is left
    // as it is.
    task idle_access(int kind, int c, bit first);
      bit [31:0] value;
      bit [15:0] tag_address;
      bit [39:0] buffer;
      tag_address = 16'h4000 + 16'(8 * IDLE_TAG);
      buffer = buffer_of(IDLE_TAG);
      case (kind)
        0: begin
          timed_access(0, context_addr(c, 0), 0, first, value);
          if ((value & 32'h0000_01FF) != setup_word0[c]) bench_fail($sformatf("conn %0d word 0 reads %08h", c, value));
        end
        1: timed_access(1, context_addr(c, 2), consumer_word[c], first, value);
        2: begin
          timed_access(0, tag_address, 0, first, value);
          if (value != buffer[31:0]) bench_fail($sformatf("tag %0d low word reads %08h", IDLE_TAG, value));
        end
        default: begin
          timed_access(1, tag_address, buffer[31:0], first, value);
          timed_access(1, tag_address + 4, {24'd0, buffer[39:32]}, 0, value);
        end
      endcase
    endtask

    // Fabric resets with the core idle, at random phases, each followed by
    // an access of the next kind and then one of every kind
    task idle_access_times();
      idle_waits = '{0, 0};
      post_tag(IDLE_TAG, 0, 0, buffer_of(IDLE_TAG));
      for (int k = 0; k < 8; k++) begin
        int c;
        c = reset_conns[r.range(0, reset_conns.size() - 1)];
        wait_cycles(r.range(0, 20));
        #(r.range(0, 1999) * 0.001);
        fab_rst_n = 0;
        repeat (r.range(5, 8)) @(posedge fab_clk);
        #(r.range(0, 1999) * 0.001);
        fab_rst_n = 1;
        repeat (r.range(3, 5)) @(posedge fab_clk);
        idle_access(k % 4, c, 1);
        for (int kind = 0; kind < 4; kind++) idle_access(kind, c, 0);
      end
      $display("BENCH idle access wait states: %0d first after a fabric reset, %0d in steady state", idle_waits[0],
               idle_waits[1]);
    endtask

    // Responses of the AHB slave to refused and unmapped accesses, and the
    // staging of a tag's low word
    task ahb_responses();
      bit [31:0] value;
      bit        error;
      bit        abandoned;
      bit [15:0] unmapped [7] = '{16'h0010, 16'h00FC, 16'h0140, 16'h0204, 16'h1FFC, 16'h6000, 16'hFFFC};
      ahb_access(0, REG_VERSION, 0, 0, value, error, abandoned);
      if (!error) bench_fail("byte read ended OKAY");
      ahb_access(1, REG_RESYNC_BEATS, 7, 1, value, error, abandoned);
      if (!error) bench_fail("halfword write ended OKAY");
      ahb_access(0, 16'h0002, 0, 2, value, error, abandoned);
      if (!error) bench_fail("misaligned read ended OKAY");
      ahb_access(1, 16'h200A, 0, 2, value, error, abandoned);
      if (!error) bench_fail("misaligned write ended OKAY");
      ahb_expect(REG_RESYNC_BEATS, 32'hFFFF, 32'h0400, "RESYNC_BEATS after refused writes");
      foreach (unmapped[i]) begin
        ahb_write(unmapped[i], 32'hFFFF_FFFF);
        ahb_expect(unmapped[i], 32'hFFFF_FFFF, 0, "unmapped address");
      end
      ahb_write(context_addr(50, 3), 32'h00AB_CDEF);
      ahb_expect(context_addr(50, 3), 32'h00FF_FFFF, 0, "producer offset after a write");
      post_tag(700, 1, 1000, buffer_of(700));
      ahb_write(16'h4000 + 8 * 700, 32'h1234_5678);
      ahb_expect(16'h4000 + 8 * 700, 32'hFFFF_FFFF, buffer_of(700) & 32'hFFFF_FFFF, "staged tag low word");
      ahb_write(16'h4004 + 8 * 700, 32'h8000_1080);
      model.tag_write(16'h4000 + 8 * 700, 32'h1234_5678);
      model.tag_write(16'h4004 + 8 * 700, 32'h8000_1080);
      ahb_expect(16'h4000 + 8 * 700, 32'hFFFF_FFFF, 32'h1234_5678, "tag low word");
      ahb_expect(16'h4004 + 8 * 700, 32'hFFFF_FFFF, 32'h8000_1080, "tag high word");
      ahb_write(REG_RESYNC_CYCLES, 32'hFFFF_FFFF);
      ahb_expect(REG_RESYNC_CYCLES, 32'hFFFF_FFFF, 32'h00FF_FFFF, "RESYNC_CYCLES width");
      ahb_write(REG_RESYNC_CYCLES, 32'h0001_0000);
    endtask

    task test_resets();
      int conns [$];
      start_clocks_and_reset();
      reset_traffic_setup();
      ahb_responses();
      for (int k = 0; k < 2; k++) begin
        $display("BENCH core reset %0d at %0t", k, $time);
        core_reset_event(k);
        check_counters();
      end
      for (int k = 0; k < 3; k++) begin
        $display("BENCH MAC reset %0d at %0t", k, $time);
        mac_reset_event(k);
        check_counters();
      end
      for (int k = 0; k < 3; k++) begin
        $display("BENCH fabric reset %0d at %0t", k, $time);
        fab_reset_event(k);
      end
      fab_reset_in_access();
      idle_access_times();

      // The context reset part's core resets clear the counters
      check_counters();
      test_context_reset(0);
      conns = {reset_conns, joined_conns};
      final_checks(conns);
      shift_mode_resets();
    endtask

    // MAC resets with credits held until the FIFO is full, each cutting the
    // segment that the MAC is sending
    task test_mac_reset_held();
      start_clocks_and_reset();
      reset_traffic_setup();
      for (int k = 0; k < 6; k++) begin
        $display("BENCH MAC reset with credits held %0d at %0t", k, $time);
        mac_reset_event(3);
        check_counters();
      end
      final_checks(reset_conns);
    endtask

    // In scan mode the synchronized resets are inactive whatever the reset
    // pins do, so the link timer runs and the FIFO handshake ends on scan_clk
    // alone. scan_en stays low: in the netlist, whose chains are stitched,
    // it would shift every flop instead of letting the timer count. The
    // check comes last, since it leaves no usable state.
    task shift_mode_resets();
      monitor_on = 0;
      core_rst_n = 0;
      fab_rst_n = 0;
      mac_rx_rst_n = 0;
      repeat (8) @(posedge mac_rx_clk);
      if (dma_link_up !== 1'b0 || mac_rx_tready !== 1'b0) bench_fail("link up or tready high in a reset before scan mode");
      scan_mode = 1;
      repeat (60) @(posedge scan_clk);
      if (dma_link_up !== 1'b1) bench_fail("dma_link_up low in scan mode with core_rst_n held low");
      if (mac_rx_tready !== 1'b1) bench_fail("mac_rx_tready low in scan mode with the resets held low");
      scan_mode = 0;
    endtask

    // ==========================================================================
    // Helpers of the directed cases
    // ==========================================================================

    // Raw bytes appended to a stream as one PDU of the model's list
    function void add_bytes(int c, bytes_t q, bit good, bit field_bad);
      model.add_pdu(c, streams[c].vend, q.size(), good, field_bad);
      foreach (q[i]) streams[c].pending.push_back(q[i]);
      streams[c].vend += q.size();
    endfunction

    // Data PDU of the connection's protocol on a given tag and offset
    function void add_tagged(int c, int tag, int offset, int length, int corrupt = CORRUPT_NONE, int pad = 0);
      pdu_spec_t s;
      conn_state st;
      st = model.track[c].st;
      s = spec(st.iscsi, st.header_digest, st.data_digest, st.iscsi ? ISCSI_DATA_IN : NVME_C2H_DATA);
      s.tag = tag;
      s.offset = offset;
      s.length = length;
      s.corrupt = corrupt;
      s.pad = pad;
      s.fill = FILL_QUIET;
      streams[c].add(s);
    endfunction

    // PDU without data of the connection's protocol
    function void add_kind(int c, int kind, int corrupt = CORRUPT_NONE);
      pdu_spec_t s;
      conn_state st;
      st = model.track[c].st;
      s = spec(st.iscsi, st.header_digest, st.data_digest, kind);
      s.corrupt = corrupt;
      s.fill = FILL_QUIET;
      streams[c].add(s);
    endfunction

    // Errors found by each case, so that a miss of one does not hide another
    int case_model_errors;
    int case_bench_errors;
    int case_messages = 0;

    // Each case may print as many model errors as a whole run
    function void case_begin();
      if (case_messages == 0) case_messages = model.max_messages;
      model.max_messages = model.errors + case_messages;
      case_model_errors = model.errors;
      case_bench_errors = bench_errors;
    endfunction

    function void case_end(string name);
      $display("BENCH case %s: %0d model errors, %0d bench errors", name, model.errors - case_model_errors,
               bench_errors - case_bench_errors);
    endfunction

    // What never arrived fails the case that left it, and is dropped so
    // that the next case on the connection starts clean
    function void settle(int c);
      model.final_check(c);
      model.track[c].ring.delete();
      model.track[c].direct.delete();
      model.track[c].ends.delete();
      model.track[c].bounds.delete();
    endfunction

    task expect_counter(int k, bit [31:0] value, string what);
      ahb_expect(REG_COUNTER + 16'(4 * k), 32'hFFFF_FFFF, value, what);
    endtask

    // ==========================================================================
    // Framing corners: losses and header errors at segment, ring and header
    // limits, and a full ring of 2^24 bytes
    // ==========================================================================

    // A MAC reset with no beat framed since the core reset
    task mac_reset_before_traffic(int c, int tag);
      post_tag(tag, 1, 4096, buffer_of(tag));
      setup_conn(c, 1, 0, 0, 0, 16);
      mac_rx_rst_n = 0;
      #12.0;
      mac_rx_rst_n = 1;
      for (int k = 0; k < 256; k++) model.reset_barrier(k, model.track[k].st.producer, 0, 0);
      repeat (2) @(posedge mac_rx_clk);
      while (mac_rx_tready !== 1'b1) @(posedge mac_rx_clk);
      add_tagged(c, tag, 0, 64);
      send(streams[c].cut(streams[c].available()));
      drain(100);
      expect_counter(COUNT_DIRECT_BEATS, 0, "direct beats of the first segment after a MAC reset");
      settle(c);
      setup_conn(c, 1, 0, 0, 0, 16);
    endtask

    // An iSCSI basic header with the given TotalAHSLength, and quiet bytes
    // after it
    function void add_long_ahs(int c, int words, int after);
      bytes_t    q;
      pdu_spec_t s;
      s = spec(1, 0, 0, ISCSI_RESPONSE);
      s.fill = FILL_QUIET;
      q = {};
      for (int i = 0; i < 48 + after; i++) q.push_back(fill_byte(r, s));
      q[0] = ISCSI_RESPONSE;
      q[1] = 8'h80;
      q[4] = 8'(words);
      q[5] = 0;
      q[6] = 0;
      q[7] = 0;
      add_bytes(c, q, 0, 1);
    endfunction

    // TotalAHSLength above 32 on a connection without header digests, alone
    // in a segment and cut by a loss
    task long_ahs_cases(int c, int tag);
      int words [2] = '{57, 250};
      int        owner;
      int        queued;
      int        j0;
      bit [31:0] confirmed;
      post_tag(tag, 1, 8192, buffer_of(tag));
      foreach (words[w]) begin
        setup_conn(c, 1, 1, 0, 0, 16);
        clear_counters(16'hFFFF);
        for (int k = 0; k < 3; k++) add_kind(c, ISCSI_RESPONSE);
        add_long_ahs(c, words[w], 76);
        add_kind(c, ISCSI_RESPONSE);
        add_tagged(c, tag, 0, 4442);
        send(streams[c].cut(streams[c].available()));
        add_kind(c, ISCSI_RESPONSE);
        send(streams[c].cut(streams[c].available()));
        drain(100);
        expect_counter(COUNT_FORMAT_ERRORS, 1, $sformatf("format_errors after TotalAHSLength %0d", words[w]));
        expect_counter(COUNT_LOST_STEP, 1, $sformatf("lost_step after TotalAHSLength %0d", words[w]));
        expect_counter(COUNT_PDUS, 3, $sformatf("PDU ends around TotalAHSLength %0d", words[w]));
        // The three PDUs behind the header may already have confirmed a
        // candidate, which releases the scanner
        scanner_owner(owner, queued);
        ahb_read(REG_COUNTER + 4 * COUNT_RESYNC_CONFIRMED, confirmed);
        if (owner != c && confirmed == 0) begin
          bench_fail($sformatf("conn %0d asked for no resync after TotalAHSLength %0d (scanner owner %0d)", c, words[w], owner));
        end
        settle(c);
      end

      setup_conn(c, 1, 1, 0, 0, 16);
      clear_counters(16'hFFFF);
      for (int k = 0; k < 3; k++) add_kind(c, ISCSI_RESPONSE);
      j0 = model.pdus[c].size();
      add_long_ahs(c, 40, 200);
      for (int k = 0; k < 2; k++) add_kind(c, ISCSI_RESPONSE);
      send_until(c, model.pdus[c][j0].start + 100);
      lose_until(c, model.pdus[c][j0].start + 140);
      send(streams[c].cut(streams[c].available()));
      drain(100);
      expect_counter(COUNT_FORMAT_ERRORS, 1, "format_errors after TotalAHSLength 40 cut by a loss");
      expect_counter(COUNT_PDUS, 3, "PDU ends around TotalAHSLength 40 cut by a loss");
      settle(c);
      setup_conn(c, 1, 1, 0, 0, 16);
    endtask

    // A header digest error at a chosen lane, followed by the header of a
    // data PDU and a few of its data bytes, where the segment ends. The next
    // segment brings the rest, with or without the loss flag.
    task digest_error_at_segment_end(int c, bit iscsi, int tag);
      int lanes [$];
      lanes = iscsi ? '{20, 28} : '{15, 28};
      post_tag(tag, 1, 1000000, buffer_of(tag));
      foreach (lanes[l]) begin
        for (int held = 0; held <= 4; held += (held == 1) ? 3 : 1) begin
          int        stretch;
          int        length;
          pdu_info_t p;
          setup_conn(c, 1, iscsi, 1, 0, 16);
          // Three data PDUs of 456 bytes (iSCSI) or 384 bytes put the next
          // header at the lane
          if (iscsi) begin
            stretch = lanes[l] - 8;
            add_tagged(c, tag, 0, 100 + stretch);
            add_tagged(c, tag, 100 + stretch, 100);
            add_tagged(c, tag, 200 + stretch, 100);
            add_kind(c, ISCSI_RESPONSE, CORRUPT_HEADER_DIGEST);
            add_tagged(c, tag, 300 + stretch, 100);
          end else begin
            add_tagged(c, tag, 0, 100, CORRUPT_NONE, lanes[l]);
            add_tagged(c, tag, 100, 100);
            add_tagged(c, tag, 200, 100);
            add_kind(c, NVME_R2T, CORRUPT_HEADER_DIGEST);
            add_tagged(c, tag, 300, 100);
          end
          p = model.pdus[c][model.pdus[c].size() - 1];
          length = int'(p.start - streams[c].vnext) + (iscsi ? 52 : 28) + held;
          send(streams[c].cut(length));
          if (held == 1) streams[c].gap = 1;
          send(streams[c].cut(streams[c].available()));
          drain(100);
          settle(c);
        end
      end
      setup_conn(c, 1, iscsi, 1, 0, 16);
    endtask

    // A data PDU naming a valid tag with a wrong header digest that ends k
    // bytes before the end of a 4 KiB ring, after ring bytes alone. The
    // segment of the header starts so that its digest ends at lane 4, and
    // the run behind it wraps inside the beat.
    task digest_error_at_ring_end(int c, bit iscsi, int tag);
      int gaps [$];
      int header;
      gaps = iscsi ? '{4, 12, 20} : '{3, 9, 21};
      header = iscsi ? 52 : 28;
      post_tag(tag, 1, 8192, buffer_of(tag));
      foreach (gaps[g]) begin
        int k;
        int lead;
        int group [$];
        k = gaps[g];
        group = '{c};
        setup_conn(c, 1, iscsi, 1, 0, 12);
        lead = 2048 + (60 - k) % 32;
        add_tagged(c, 2000, 0, lead - header);
        send_interleaved(group, 1460);
        drain(100);
        set_consumer(c, model.track[c].st.producer);
        add_tagged(c, 2000, 0, 4096 - k - 2 * header - lead);
        add_tagged(c, tag, 5000, 100, CORRUPT_HEADER_DIGEST);
        add_kind(c, iscsi ? ISCSI_R2T : NVME_R2T);
        add_kind(c, iscsi ? ISCSI_R2T : NVME_R2T);
        send(streams[c].cut(streams[c].available()));
        drain(100);
        settle(c);
      end
      setup_conn(c, 1, iscsi, 1, 0, 12);
    endtask

    // A ring of 2^24 bytes holds at most 2^24 - 1 unread bytes. With 24
    // bytes between producer and consumer both responses are dropped; with
    // 25 the first fills the ring and the second is dropped.
    task full_large_ring(int c);
      setup_conn(c, 1, 0, 0, 0, 24);
      set_consumer(c, 24);
      clear_counters(16'hFFFF);
      add_kind(c, NVME_CAPSULE_RESP);
      send(streams[c].cut(streams[c].available()));
      drain(100);
      add_kind(c, NVME_CAPSULE_RESP);
      send(streams[c].cut(streams[c].available()));
      drain(100);
      expect_counter(COUNT_RING_DROPS, 2, "ring runs dropped on a ring of 2^24 bytes with 24 bytes free");
      ahb_expect(context_addr(c, 3), 32'h00FF_FFFF, 0, "producer offset of a ring of 2^24 bytes with 24 bytes free");
      settle(c);
      set_consumer(c, 25);
      clear_counters(16'hFFFF);
      add_kind(c, NVME_CAPSULE_RESP);
      send(streams[c].cut(streams[c].available()));
      drain(100);
      add_kind(c, NVME_CAPSULE_RESP);
      send(streams[c].cut(streams[c].available()));
      drain(100);
      expect_counter(COUNT_RING_DROPS, 1, "ring runs dropped on a full ring of 2^24 bytes");
      ahb_expect(context_addr(c, 3), 32'h00FF_FFFF, 24, "producer offset of a full ring of 2^24 bytes");
      settle(c);
    endtask

    task test_framing_corners(bit alone = 1);
      int conns [$];
      if (alone) start_clocks_and_reset();
      conns = '{100, 64, 60, 61, 62, 63, 65};
      // A MAC reset before any beat must come first in its run
      if (alone) begin
        case_begin();
        mac_reset_before_traffic(100, 5);
        case_end("MAC reset before the first beat");
      end
      case_begin();
      long_ahs_cases(64, 30);
      case_end("iSCSI TotalAHSLength above 32");
      case_begin();
      digest_error_at_segment_end(60, 0, 21);
      digest_error_at_segment_end(61, 1, 22);
      case_end("header digest error at a segment end");
      case_begin();
      digest_error_at_ring_end(62, 0, 49);
      digest_error_at_ring_end(63, 1, 50);
      case_end("header digest error before the ring end");
      case_begin();
      full_large_ring(65);
      case_end("full ring of 2^24 bytes");
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    // ==========================================================================
    // Two connections out of step in one cycle
    // ==========================================================================

    localparam int PAIR_FIELD_LOSS   = 0;
    localparam int PAIR_DIGEST_LOSS  = 1;
    localparam int PAIR_DIGEST_FIELD = 2;

    function string pair_name(int kind);
      case (kind)
        PAIR_FIELD_LOSS:  return "field check and loss";
        PAIR_DIGEST_LOSS: return "header digest and loss";
        default:          return "header digest and field check";
      endcase
    endfunction

    // An iSCSI basic header with opcode 0x05, outside the table, and four
    // digest bytes
    function void add_bad_opcode(int c);
      bytes_t    q;
      pdu_spec_t s;
      s = spec(1, 1, 0, ISCSI_RESPONSE);
      s.fill = FILL_QUIET;
      void'(build_pdu(r, s, q));
      q[0] = 8'h05;
      add_bytes(c, q, 0, 1);
    endfunction

    // Connection a's header fails and connection b goes out of step: a's
    // field checks against b's segment after a loss, a's header digest
    // against b's segment after a loss, or a's header digest against b's
    // field checks at b's first header. a's segment ends the given number
    // of bytes after the failing header, and b's follows it. Credits are
    // held until the filler's segment and both others wait in the FIFO, so
    // that b's segment opens as soon as a's ends, whatever the MAC phase.
    // Returns the lost_step value read, which the caller checks.
    task lost_step_pair(int kind, int a, int b, int filler, int after, output bit [31:0] lost);
      longint cut_at;
      string  what;
      setup_conn(a, 1, 1, 1, 0, 16);
      setup_conn(b, 1, 1, 1, 0, 16);
      clear_counters((16'd1 << COUNT_LOST_STEP) | (16'd1 << COUNT_FORMAT_ERRORS) | (16'd1 << COUNT_HEADER_ERRORS));
      add_tagged(filler, 980, 0, 1400);
      if (kind == PAIR_FIELD_LOSS) add_bad_opcode(a);
      else add_kind(a, ISCSI_RESPONSE, CORRUPT_HEADER_DIGEST);
      cut_at = streams[a].vend + after;
      add_kind(a, ISCSI_RESPONSE);
      add_kind(a, ISCSI_RESPONSE);
      if (kind == PAIR_DIGEST_FIELD) add_bad_opcode(b);
      add_kind(b, ISCSI_RESPONSE);
      add_kind(b, ISCSI_RESPONSE);

      dma_hold = 1;
      send(streams[filler].cut(streams[filler].available()));
      send(streams[a].cut(int'(cut_at - streams[a].vnext)));
      if (kind != PAIR_DIGEST_FIELD) streams[b].gap = 1;
      send(streams[b].cut(streams[b].available()));
      while (!mac_idle()) @(posedge core_clk);
      wait_cycles(20);
      dma_hold = 0;
      drain(40);

      what = $sformatf("%s with %0d bytes after the header", pair_name(kind), after);
      ahb_read(REG_COUNTER + 4 * COUNT_LOST_STEP, lost);
      expect_counter(COUNT_FORMAT_ERRORS, (kind == PAIR_DIGEST_LOSS) ? 0 : 1, $sformatf("format_errors, %s", what));
      expect_counter(COUNT_HEADER_ERRORS, (kind == PAIR_FIELD_LOSS) ? 0 : 1, $sformatf("header_errors, %s", what));
      settle(a);
      settle(b);
    endtask

    // Every value of the bytes after the header, up to past the point where
    // the judgement of a's header and the opening of b's segment fall in one
    // cycle. A header digest is judged later than the field checks, so a's
    // digest failure against b's loss needs more bytes.
    task test_lost_step_pairs(bit alone = 1);
      int    last [3] = '{40, 104, 40};
      int    step [3] = '{1, 4, 1};
      int    conns [$];
      if (alone) start_clocks_and_reset();
      conns = '{66, 67, 68};
      setup_conn(68, 1, 1, 1, 0, 16);
      post_tag(980, 1, 4096, buffer_of(980));
      // The values that fail are listed in one error, since the bench
      // prints only its first 20 and the run's final checks come after
      for (int kind = 0; kind < 3; kind++) begin
        string     wrong;
        int        count;
        int        values;
        bit [31:0] low;
        bit [31:0] high;
        wrong = "";
        count = 0;
        values = 0;
        low = 32'hFFFF_FFFF;
        high = 0;
        case_begin();
        for (int after = 0; after <= last[kind]; after += step[kind]) begin
          bit [31:0] lost;
          lost_step_pair(kind, 66, 67, 68, after, lost);
          values++;
          if (lost != 2) begin
            wrong = {wrong, $sformatf(" %0d", after)};
            count++;
            if (lost < low) low = lost;
            if (lost > high) high = lost;
          end
        end
        if (count > 0) begin
          bench_fail($sformatf("lost_step pairs, %s: lost_step read %0s, expected 2, at %0d of %0d values of the bytes after the header:%s",
                               pair_name(kind), (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high),
                               count, values, wrong));
        end
        case_end($sformatf("lost_step pairs, %s", pair_name(kind)));
      end
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    // ==========================================================================
    // Resync after losses followed by bursts of PDUs of up to about a beat
    // ==========================================================================

    function void add_burst_pdu(int c, int kind, int tag, int k);
      case (kind)
        NVME_C2H_DATA: add_tagged(c, tag, 8 * k, 5);
        ISCSI_DATA_IN: add_tagged(c, tag, 12 * k, 12);
        NVME_CAPSULE_RESP: add_kind(c, r.chance(50) ? NVME_CAPSULE_RESP : NVME_R2T);
        default: add_kind(c, kind);
      endcase
    endfunction

    // Four losses, each inside a data PDU and followed by 40 PDUs of one
    // kind in 1,460-byte segments at line rate, with the scanner free. The
    // segment after each loss starts 4 bytes later in its PDU than the last.
    task burst_losses(int c, bit iscsi, bit hd, int kind, int tag);
      setup_conn(c, 1, iscsi, hd, 0, 16);
      post_tag(tag, 1, 65536, buffer_of(tag));
      for (int loss = 0; loss < 4; loss++) begin
        int j0;
        wait_scanner_free(4000);
        j0 = model.pdus[c].size();
        add_tagged(c, tag, 1024, 200);
        for (int k = 0; k < 40; k++) add_burst_pdu(c, kind, tag, k);
        send_until(c, model.pdus[c][j0].start + 60);
        lose_until(c, model.pdus[c][j0].start + 128 + 4 * loss);
        streams[c].bounded = 1;
        streams[c].extra = 0;
        while (streams[c].available() > 0) send(streams[c].cut(1460));
        streams[c].bounded = 0;
        drain(100);
      end
    endtask

    task test_resync_bursts(bit alone = 1);
      int conns [$];
      if (alone) start_clocks_and_reset();
      // An owner that never confirms is released soon, so that the next
      // loss finds the scanner free
      ahb_write(REG_RESYNC_CYCLES, 1200);
      conns = '{70, 73, 75};
      case_begin();
      burst_losses(70, 0, 0, NVME_CAPSULE_RESP, 70);
      case_end("24-byte responses and R2Ts");
      case_begin();
      burst_losses(73, 1, 1, ISCSI_RESPONSE, 73);
      case_end("52-byte SCSI Responses with header digests");
      case_begin();
      burst_losses(75, 0, 1, NVME_CAPSULE_RESP, 75);
      case_end("28-byte responses and R2Ts with header digests");
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    // Bursts whose header digest regions end in the chunk of the next start
    task test_resync_bursts_digests(bit alone = 1);
      int conns [$];
      if (alone) start_clocks_and_reset();
      ahb_write(REG_RESYNC_CYCLES, 1200);
      conns = '{71, 72, 74};
      case_begin();
      burst_losses(71, 0, 1, NVME_CAPSULE_RESP, 71);
      case_end("28-byte responses and R2Ts with header digests");
      case_begin();
      burst_losses(72, 0, 1, NVME_C2H_DATA, 72);
      case_end("33-byte C2HData with header digests");
      case_begin();
      burst_losses(74, 1, 1, ISCSI_DATA_IN, 74);
      case_end("64-byte Data-In with header digests");
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    // ==========================================================================
    // Resync after one loss before a burst, at each PDU phase
    // ==========================================================================

    // Four PDUs of one kind in step, then a lost segment of the first bytes
    // of the fifth, then forty more in 1,460-byte segments at line rate. The
    // scanner is free and the RESYNC registers keep their reset values, so
    // the loss is bounded and must be confirmed once, after which the owner
    // leaves STATUS. A setup write at the end gives the scanner up for the
    // next case whatever the outcome.
    task phase_loss(int c, bit iscsi, int kind, int tag, int lost);
      int     j0;
      int     owner;
      int     queued;
      longint after;
      setup_conn(c, 1, iscsi, 1, 0, 16);
      wait_scanner_free(4000);
      clear_counters(16'h0100);
      j0 = model.pdus[c].size();
      for (int k = 0; k < 45; k++) add_burst_pdu(c, kind, tag, k);
      send(streams[c].cut(int'(model.pdus[c][j0 + 4].start - streams[c].vnext)));
      void'(streams[c].cut(lost, 1));
      after = streams[c].vnext;
      streams[c].bounded = 1;
      streams[c].extra = 0;
      while (streams[c].available() > 0) send(streams[c].cut(1460));
      streams[c].bounded = 0;
      drain(100);

      if (model.track[c].st.in_step && model.track[c].st.resumed >= after) begin
        $display("BENCH conn %0d resumed at PDU start %0d after %0d bytes lost", c,
                 model.find_pdu(c, model.track[c].st.resumed) - model.find_pdu(c, after) + 1, lost);
      end else begin
        $display("BENCH conn %0d still out of step after %0d bytes lost", c, lost);
      end
      expect_counter(COUNT_RESYNC_CONFIRMED, 1, $sformatf("resync_confirmed after %0d bytes lost on conn %0d", lost, c));
      scanner_owner(owner, queued);
      if (owner >= 0 || queued != 0) begin
        bench_fail($sformatf("scanner owner %0d with %0d queued after %0d bytes lost on conn %0d", owner, queued, lost, c));
      end
      settle(c);
      setup_conn(c, 1, iscsi, 1, 0, 16);
    endtask

    task test_resync_phases(bit alone = 1);
      int conns [$];
      int lost [4] = '{4, 6, 8, 10};
      if (alone) begin
        start_clocks_and_reset();
      end else begin
        // The burst parts before this one shorten RESYNC_CYCLES
        wait_scanner_free(4000);
        ahb_write(REG_RESYNC_BEATS, 32'h0000_0400);
        ahb_write(REG_RESYNC_CYCLES, 32'h0001_0000);
      end
      conns = '{76, 77, 78};
      post_tag(78, 1, 65536, buffer_of(78));
      foreach (lost[i]) begin
        case_begin();
        phase_loss(76, 0, NVME_CAPSULE_RESP, 0, lost[i]);
        case_end($sformatf("28-byte responses and R2Ts, %0d bytes lost", lost[i]));
      end
      foreach (lost[i]) begin
        case_begin();
        phase_loss(77, 1, ISCSI_RESPONSE, 0, lost[i]);
        case_end($sformatf("52-byte SCSI Responses, %0d bytes lost", lost[i]));
      end
      foreach (lost[i]) begin
        case_begin();
        phase_loss(78, 1, ISCSI_DATA_IN, 78, lost[i]);
        case_end($sformatf("64-byte Data-In, %0d bytes lost", lost[i]));
      end
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    // ==========================================================================
    // Context port: accesses while the stage is busy, one-beat segments
    // ==========================================================================

    bit port_done;
    bit port_stop;
    int port_worst;
    int port_count;
    int port_slow;

    function void port_begin();
      port_worst = 0;
      port_count = 0;
      port_slow = 0;
    endfunction

    function void port_end(string what);
      $display("BENCH %0d %s, worst %0d wait states", port_count, what, port_worst);
      if (port_slow > 0) begin
        bench_fail($sformatf("%0d of %0d %s took more than %0d wait states, worst %0d", port_slow, port_count, what,
                             BUSY_ACCESS_WAITS, port_worst));
      end
    endfunction

    task busy_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] value, output bit error);
      bit abandoned;
      ahb_access(write, address, data, 2, value, error, abandoned);
      if (error) bench_fail($sformatf("AHB %s of %04h ended with ERROR", write ? "write" : "read", address));
      port_count++;
      if (ahb_got_waits > port_worst) port_worst = ahb_got_waits;
      if (ahb_got_waits > BUSY_ACCESS_WAITS) port_slow++;
    endtask

    // Fills the FIFO behind held credits with segments of one long data PDU
    task hold_backlog(int c, int length);
      int group [$];
      group = '{c};
      add_tagged(c, c, 0, length);
      dma_hold = 1;
      send_interleaved(group, 1460);
      while (!(mac_tready_low_run > 40)) @(posedge core_clk);
    endtask

    // Producer reads of a connection whose segment waits for credits
    task access_with_credits_held(int c);
      bit [31:0] value;
      setup_conn(c, 1, 0, 1, 0, 16);
      post_tag(c, 1, 65536, buffer_of(c));
      hold_backlog(c, 20000);
      wait_cycles(50);
      port_begin();
      for (int k = 0; k < 3; k++) begin
        longint start;
        port_done = 0;
        fork
          begin
            bit [31:0] d;
            bit        e;
            busy_access(0, context_addr(c, 3), 0, d, e);
            if (!e && d[23:0] > model.track[c].st.producer) bench_fail($sformatf("conn %0d producer offset %0h ahead of the bytes sent", c, d[23:0]));
            port_done = 1;
          end
        join_none
        start = core_cycle;
        while (!port_done && core_cycle - start < 200) @(posedge core_clk);
        if (!port_done) begin
          bench_fail($sformatf("read of conn %0d producer offset unanswered for 200 cycles with credits held", c));
          dma_hold = 0;
          while (!port_done) @(posedge core_clk);
          break;
        end
      end
      port_end($sformatf("reads of conn %0d producer offset with credits held", c));
      dma_hold = 0;
      drain(100);
    endtask

    // Link rate of a drained backlog, with or without back-to-back reads of
    // the connection's producer offset
    task backlog_rate(int c, bit reads, output real rate);
      longint count;
      longint first;
      bit [23:0] previous;
      hold_backlog(c, 12000);
      port_begin();
      mac_pause = 1;
      wait_cycles(20);
      count = link_beats;
      first = -1;
      port_stop = 0;
      port_done = !reads;
      previous = 0;
      dma_hold = 0;
      if (reads) begin
        fork
          begin
            bit [31:0] d;
            bit        e;
            while (!port_stop) begin
              busy_access(0, context_addr(c, 3), 0, d, e);
              if (!e && d[23:0] < previous) bench_fail($sformatf("conn %0d producer offset went back from %0h to %0h", c, previous, d[23:0]));
              if (!e) previous = d[23:0];
            end
            port_done = 1;
          end
        join_none
      end
      forever begin
        @(posedge core_clk);
        if (first < 0 && link_beats > count) first = last_link_edge;
        if (first >= 0 && core_cycle - last_link_edge > 30) break;
      end
      // The MAC resumes first, since a read may wait for the open segment
      rate = real'(link_beats - count) / real'(last_link_edge - first + 1);
      port_stop = 1;
      mac_pause = 0;
      while (!port_done) @(posedge core_clk);
      if (reads) port_end($sformatf("back-to-back reads of conn %0d producer offset in a backlog", c));
      drain(100);
    endtask

    // Software returns the producer offset as the consumer offset every 300
    // cycles while one connection streams 9,000-byte segments into a
    // 64 KiB ring
    task consumer_follows(int c);
      int     group [$];
      longint next_at;
      group = '{c};
      setup_conn(c, 1, 0, 0, 0, 16);
      clear_counters(16'hFFFF);
      for (int k = 0; k < 24; k++) add_tagged(c, 2000, 0, 8000);
      send_interleaved(group, 9000);
      next_at = core_cycle;
      port_begin();
      while (!mac_idle()) begin
        bit [31:0] value;
        bit [31:0] ignored;
        bit        error;
        while (core_cycle < next_at) @(posedge core_clk);
        next_at += 300;
        busy_access(0, context_addr(c, 3), 0, value, error);
        if (error) continue;
        busy_access(1, context_addr(c, 2), {8'd0, value[23:0]}, ignored, error);
        consumer_word[c] = {8'd0, value[23:0]};
        model.context_write(c, 2, {8'd0, value[23:0]});
      end
      port_end($sformatf("producer reads and consumer writes of conn %0d while it streams", c));
      drain(100);
      expect_counter(COUNT_RING_DROPS, 0, "ring runs dropped with the consumer offset returned every 300 cycles");
    endtask

    // One-beat segments of two connections in turn behind a full FIFO: the
    // run of segments that leaves once credits return
    task alternating_segments(int a, int b);
      longint cycles;
      setup_conn(a, 1, 0, 0, 0, 16);
      setup_conn(b, 1, 0, 0, 0, 16);
      add_tagged(a, 2000, 0, 32 * 60 - 24);
      add_tagged(b, 2000, 0, 32 * 60 - 24);
      dma_hold = 1;
      for (int k = 0; k < 60; k++) begin
        send(streams[a].cut(32));
        send(streams[b].cut(32));
      end
      while (!(mac_tready_low_run > 40)) @(posedge core_clk);
      mac_pause = 1;
      wait_cycles(20);
      link_edges.delete();
      log_link_edges = 1;
      dma_hold = 0;
      while (link_edges.size() < 60) @(posedge core_clk);
      log_link_edges = 0;
      cycles = link_edges[56] - link_edges[8];
      $display("FIGURE cycles_per_segment %0.3f", real'(cycles) / 48.0);
      if (cycles > 2 * 48 + 2) bench_fail($sformatf("48 one-beat segments of conns %0d and %0d took %0d cycles, more than %0d", a, b, cycles, 2 * 48 + 2));
      mac_pause = 0;
      drain(100);
    endtask

    task test_context_port(bit alone = 1);
      int  conns [$];
      real quiet_rate;
      real read_rate;
      if (alone) start_clocks_and_reset();
      conns = '{3, 4, 5, 6, 7};
      case_begin();
      access_with_credits_held(3);
      case_end("producer reads with credits held");
      case_begin();
      setup_conn(4, 1, 0, 0, 0, 16);
      post_tag(4, 1, 65536, buffer_of(4));
      backlog_rate(4, 0, quiet_rate);
      backlog_rate(4, 1, read_rate);
      $display("FIGURE backlog_beats_per_cycle %0.4f", quiet_rate);
      $display("FIGURE backlog_beats_per_cycle_reads %0.4f", read_rate);
      if (read_rate < quiet_rate - 0.02) bench_fail($sformatf("producer reads lowered the link from %0.3f to %0.3f beats a cycle", quiet_rate, read_rate));
      case_end("producer reads in a backlog");
      case_begin();
      consumer_follows(7);
      case_end("consumer offset returned every 300 cycles");
      case_begin();
      alternating_segments(5, 6);
      case_end("one-beat segments of two connections in turn");
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    // ==========================================================================
    // Consumer offset writes held in the stage, the next-context register and
    // write-back entries across a core reset
    // ==========================================================================

    // The write must end OKAY within the wait states of a busy stage and
    // read back at once
    task held_consumer_write(int c, bit [23:0] value);
      bit [31:0] data;
      bit        error;
      bit        abandoned;
      ahb_access(1, context_addr(c, 2), {8'd0, value}, 2, data, error, abandoned);
      if (error) bench_fail($sformatf("consumer offset write of conn %0d ended with ERROR", c));
      if (ahb_got_waits > BUSY_ACCESS_WAITS) begin
        bench_fail($sformatf("consumer offset write of conn %0d took %0d wait states", c, ahb_got_waits));
      end
      consumer_word[c] = {8'd0, value};
      model.context_write(c, 2, {8'd0, value});
      ahb_expect(context_addr(c, 2), 32'h00FF_FFFF, {8'd0, value}, $sformatf("conn %0d consumer offset before the reset", c));
    endtask

    // Core reset of 11 to 15 ns. The DMA engine frees its places while the
    // link is down and grants them afresh when dma_link_up rises.
    task short_core_reset();
      core_rst_n = 0;
      #(11.0 + r.range(0, 4000) * 0.001);
      core_rst_n = 1;
      dma_hold = 0;
      while (dma_link_up !== 1'b1) @(posedge core_clk);
      wait_cycles(20);
      drop_queued();
      for (int c = 0; c < 256; c++) model.reset_barrier(c, model.track[c].st.producer, 0, 1);
      clear_counters(16'hFFFF);
    endtask

    // A setup write ends the reset's effect, so the next segment of each
    // connection follows in step
    task restart_conns(int conns [$]);
      foreach (conns[i]) begin
        setup_conn(conns[i], 1, model.track[conns[i]].st.iscsi, model.track[conns[i]].st.header_digest,
                   model.track[conns[i]].st.data_digest, 16);
        streams[conns[i]].gap = 0;
        ring_seen[conns[i]] = 0;
      end
    endtask

    // One 1,460-byte segment of ring bytes waits in the stage for credits
    task offset_in_stage(int c);
      int group [$];
      group = '{c};
      setup_conn(c, 1, 0, 0, 0, 16);
      dma_hold = 1;
      add_tagged(c, 2000, 0, 1460 - 24);
      send(streams[c].cut(1460));
      while (!mac_idle()) @(posedge core_clk);
      wait_cycles(200);
      held_consumer_write(c, 24'h000100);
      short_core_reset();
      ahb_expect(context_addr(c, 2), 32'h00FF_FFFF, 32'h0000_0100, $sformatf("conn %0d consumer offset after a core reset", c));
      restart_conns(group);
    endtask

    // One-beat segments of five connections in turn behind stopped credits.
    // Where the pipeline stops, one connection is in the stage, the next in
    // the next-context register, and the three before it in write-back
    // entries whose last runs have not left the aligner.
    task offsets_in_flight(int conns [$]);
      foreach (conns[i]) begin
        setup_conn(conns[i], 1, 0, 0, 0, 16);
        add_tagged(conns[i], 2000, 0, 32 * 12 - 24);
      end
      dma_hold = 1;
      for (int k = 0; k < 12; k++) foreach (conns[i]) send(streams[conns[i]].cut(32));
      while (!mac_idle()) @(posedge core_clk);
      wait_cycles(200);
      foreach (conns[i]) held_consumer_write(conns[i], 24'h000040 + 24'(i));
      short_core_reset();
      foreach (conns[i]) begin
        ahb_expect(context_addr(conns[i], 2), 32'h00FF_FFFF, consumer_word[conns[i]],
                   $sformatf("conn %0d consumer offset after a core reset", conns[i]));
      end
      restart_conns(conns);
    endtask

    // Bytes of connection c's segment that follow stream byte seq, or -1
    function longint segment_rest(int c, longint seq);
      foreach (segment_ends[c][i]) if (segment_ends[c][i] > seq) return segment_ends[c][i] - seq - 1;
      return -1;
    endfunction

    // Mixed traffic of 1,460-byte segments against a DMA engine that frees
    // a place 80 cycles after it takes a beat, so that the link carries 0.2
    // beats a cycle and the FIFO stays full. The MAC stops between segments.
    // The write goes to the connection of a link beat with 900 bytes of its
    // segment still to come, so the stage still holds that segment when the
    // core reset comes 70 ns after the write ended. It returns the ring
    // bytes that the link has carried, as software would.
    task offsets_in_traffic(int conns [$], int rounds);
      dma_delay = 80;
      foreach (conns[i]) begin
        setup_conn(conns[i], 1, i % 2, i % 3 != 0, i % 4 != 0, 16);
        ring_seen[conns[i]] = 0;
      end
      for (int round = 0; round < rounds; round++) begin
        int c;
        foreach (conns[i]) add_mixed(conns[i], 8000);
        send_interleaved(conns, 1460);
        wait_cycles(r.range(1200, 2400));
        mac_hold_segments = 1;
        while (mac_segment != null || mac_presenting) @(posedge core_clk);

        c = -1;
        for (int guard = 0; c < 0 && guard < 4000; guard++) begin
          @(posedge core_clk);
          if (last_link_conn inside {conns} && segment_rest(last_link_conn, last_link_seq) >= 900 &&
              ring_seen[last_link_conn] != consumer_word[last_link_conn][23:0]) begin
            c = last_link_conn;
          end
        end
        if (c < 0) begin
          bench_fail($sformatf("no link beat with 900 bytes of its segment to come before core reset %0d", round));
        end else begin
          held_consumer_write(c, ring_seen[c]);
          #70.0;
          $display("BENCH core reset %0d: conn %0d consumer offset %06h", round, c, consumer_word[c][23:0]);
        end
        short_core_reset();
        foreach (conns[i]) begin
          ahb_expect(context_addr(conns[i], 2), 32'h00FF_FFFF, consumer_word[conns[i]],
                     $sformatf("conn %0d consumer offset after core reset %0d", conns[i], round));
        end
        restart_conns(conns);
        mac_hold_segments = 0;
      end
      dma_delay = 0;
      drain(100);
    endtask

    task test_context_reset(bit alone = 1);
      int conns [$];
      int turn [$];
      int traffic [$];
      if (alone) start_clocks_and_reset();
      turn = '{31, 32, 33, 34, 35};
      traffic = '{40, 41, 42, 43, 44, 45, 46, 47};
      conns = {30, turn, traffic};
      case_begin();
      offset_in_stage(30);
      case_end("consumer offset held in the stage");
      case_begin();
      offsets_in_flight(turn);
      case_end("consumer offsets held in the next-context register and write-back entries");
      case_begin();
      offsets_in_traffic(traffic, 6);
      case_end("consumer offsets written 70 ns before a core reset in traffic");
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    // ==========================================================================
    // Latency: data ends followed by eight responses, and 96-byte data PDUs
    // ==========================================================================

    // The data PDU of connection i ends at byte 1,290 + 16i + round of its
    // 1,460-byte segment, so that its responses cross into the next segment
    task test_latency_responses(bit alone = 1);
      int conns [$];
      if (alone) start_clocks_and_reset();
      for (int c = 80; c < 88; c++) begin
        setup_conn(c, 1, 0, 1, 1, 16);
        conns.push_back(c);
      end
      model.latency_check = 1;
      for (int round = 0; round < 8; round++) begin
        foreach (conns[i]) begin
          add_data_pdu(conns[i], 1460 * (round % 2) + 1290 + 16 * i + round - 32);
          for (int k = 0; k < 8; k++) add_kind(conns[i], NVME_CAPSULE_RESP);
        end
        send_interleaved(conns, 1460);
        drain(100);
        $display("BENCH round %0d worst %0d", round, model.worst_latency);
        mac_stretch_ns = 0.36;
      end
      model.latency_check = 0;
      $display("FIGURE latency_cycles %0d", model.worst_latency);
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    task test_latency_data();
      int conns [$];
      start_clocks_and_reset();
      for (int c = 90; c < 98; c++) begin
        setup_conn(c, 1, 0, 1, 1, 16);
        post_tag(c, 1, 65536, buffer_of(c));
        conns.push_back(c);
      end
      model.latency_check = 1;
      foreach (conns[i]) for (int k = 0; k < 30; k++) add_tagged(conns[i], conns[i], 64 * k, 64);
      send_interleaved(conns, 1460);
      drain(100);
      model.latency_check = 0;
      $display("FIGURE latency_cycles %0d", model.worst_latency);
      final_checks(conns);
    endtask

    // ==========================================================================
    // Latency behind response bursts of two connections back to back
    // ==========================================================================

    // MAC edges moved so that the edge that takes the first beat queued
    // from now on comes the given time after a core rising edge
    task mac_align(real phase);
      real at;
      real shift;
      mac_hold_segments = 1;
      @(posedge mac_rx_clk);
      // The driver presents that beat at the next edge, which the stretch
      // moves, and the beat is taken one MAC period later
      at = $realtime + 2.0 * MAC_PERIOD_NS - period_ns / 2.0;
      shift = phase - (at - period_ns * $floor(at / period_ns));
      while (shift < 0.01) shift += period_ns;
      mac_stretch_ns = shift;
      @(negedge mac_rx_clk);
      mac_hold_segments = 0;
    endtask

    // Bytes of the worst beat, counted from the start of its segment
    longint burst_first [2];
    int     burst_conn [2];

    function string worst_beat_place();
      beat_record_t b;
      b = model.beats[model.worst_beat];
      for (int k = 0; k < 2; k++) begin
        if (b.conn == burst_conn[k] && b.vstart >= burst_first[k] && b.vstart < burst_first[k] + 1460) begin
          return $sformatf("conn %0d, bytes %0d to %0d of its segment", b.conn, b.vstart - burst_first[k],
                           b.vstart - burst_first[k] + b.count - 1);
        end
      end
      return $sformatf("conn %0d, stream bytes %0d to %0d", b.conn, b.vstart, b.vstart + b.count - 1);
    endfunction

    // Connection a sends a 1,460-byte segment whose last 269 bytes hold
    // eight 28-byte responses, then the header and 17 data bytes of the next
    // C2HData. Connection b's segment follows at once. It starts with the
    // last tail bytes of a response and holds four more responses before a
    // C2HData. Both streams repeat a C2HData followed by eight responses, so
    // every burst starts at the same place in its ring's host lines.
    task burst_pair(int a, int b, int tail, real phase);
      setup_conn(a, 1, 0, 1, 1, 16);
      setup_conn(b, 1, 0, 1, 1, 16);
      add_tagged(a, 1000, 0, 1284);
      for (int k = 0; k < 8; k++) add_kind(a, NVME_CAPSULE_RESP);
      add_tagged(a, 1001, 0, 1300);
      add_tagged(b, 1002, 0, 1000);
      for (int k = 0; k < 8; k++) add_kind(b, NVME_CAPSULE_RESP);
      add_tagged(b, 1003, 0, 1300);

      // a's segment starts 97 bytes into the first C2HData's data
      mac_hold_segments = 1;
      send(streams[a].cut(28 + 97));
      send(streams[b].cut(28 + 1000 + 4 + 4 * 28 - tail));
      burst_conn = '{a, b};
      burst_first = '{streams[a].vnext, streams[b].vnext};
      send(streams[a].cut(1460));
      send(streams[b].cut(1460));
      send(streams[a].cut(streams[a].available()));
      send(streams[b].cut(streams[b].available()));
      mac_align(phase);
      drain(60);
    endtask

    // The pairs at thirteen MAC phases spread over one core period, for
    // four lengths of b's first tail, with credits returned at once from a
    // DMA buffer of 32 places
    task test_latency_bursts(bit alone = 1);
      int tails [4] = '{7, 11, 15, 19};
      int conns [$];
      int worst;
      if (alone) start_clocks_and_reset();
      conns = '{70, 74};
      for (int t = 1000; t < 1004; t++) post_tag(t, 1, 4096, buffer_of(t));
      dma_buffer = 32;
      dma_to_grant += 16;
      model.latency_check = 1;
      worst = 0;
      foreach (tails[i]) begin
        int    over;
        int    tail_worst;
        real   tail_phase;
        string tail_place;
        case_begin();
        over = model.latency_violations;
        tail_worst = 0;
        for (int p = 0; p < 25; p += 2) begin
          real phase;
          phase = period_ns * (p + 0.5) / 25.0;
          model.worst_latency = 0;
          burst_pair(70, 74, tails[i], phase);
          if (model.worst_latency > tail_worst) begin
            tail_worst = model.worst_latency;
            tail_phase = phase;
            tail_place = worst_beat_place();
          end
        end
        settle(70);
        settle(74);
        $display("BENCH case response bursts, %0d-byte tail: %0d model errors, %0d bench errors, %0d beats over the bound, worst %0d cycles at MAC phase %0.2f ns (%s)",
                 tails[i], model.errors - case_model_errors, bench_errors - case_bench_errors,
                 model.latency_violations - over, tail_worst, tail_phase, tail_place);
        if (tail_worst > worst) worst = tail_worst;
      end
      model.latency_check = 0;
      model.worst_latency = worst;
      $display("FIGURE latency_cycles %0d", worst);
      if (alone) final_checks(conns);
      else joined_conns = conns;
    endtask

    // ==========================================================================
    // Latency of random traffic on eight connections
    // ==========================================================================

    localparam int RANDOM_FIRST_CONN = 100;
    localparam int RANDOM_FIRST_TAG  = 400;
    localparam int RANDOM_TAGS       = 4;
    localparam int RANDOM_CYCLES     = 20000;

    // A C2HData of 1,000 to 4,096 bytes on one of the connection's tags,
    // then eight responses
    function void add_random_round(int c);
      int tag;
      tag = RANDOM_FIRST_TAG + RANDOM_TAGS * (c - RANDOM_FIRST_CONN) + r.range(0, RANDOM_TAGS - 1);
      add_tagged(c, tag, 0, r.range(1000, 4096));
      for (int k = 0; k < 8; k++) add_kind(c, NVME_CAPSULE_RESP);
    endfunction

    // Bytes of a beat, counted from the start of its segment
    function string beat_place(int index);
      beat_record_t b;
      longint       first;
      b = model.beats[index];
      first = 0;
      foreach (segment_ends[b.conn][i]) if (segment_ends[b.conn][i] <= b.vstart) first = segment_ends[b.conn][i];
      return $sformatf("conn %0d, bytes %0d to %0d of the segment at stream byte %0d", b.conn, b.vstart - first,
                       b.vstart - first + b.count - 1, first);
    endfunction

    // Each 1,460-byte segment comes from a connection drawn at random. Two
    // segments stay queued, so the MAC never drops mac_rx_tvalid. After
    // RANDOM_CYCLES the streams' last rounds are sent the same way, so that
    // every byte can be checked at the end.
    task test_latency_random();
      int     conns [$];
      int     unsent [$];
      int     segments;
      int     idle_edges;
      bit     started;
      longint start;
      dma_buffer = 32;
      start_clocks_and_reset();
      for (int i = 0; i < 8; i++) begin
        conns.push_back(RANDOM_FIRST_CONN + i);
        setup_conn(conns[i], 1, 0, 1, 1, 16);
        for (int k = 0; k < RANDOM_TAGS; k++) begin
          int tag;
          tag = RANDOM_FIRST_TAG + RANDOM_TAGS * i + k;
          post_tag(tag, 1, 4096, buffer_of(tag));
        end
      end
      clear_counters(16'hFFFF);
      model.latency_check = 1;

      // Segments drawn until the run's length
      segments = 0;
      idle_edges = 0;
      started = 0;
      start = core_cycle;
      while (core_cycle - start < RANDOM_CYCLES) begin
        while (mac_queue.size() < 2) begin
          int c;
          c = conns[r.range(0, conns.size() - 1)];
          while (streams[c].available() < 1460) add_random_round(c);
          send(streams[c].cut(1460));
          segments++;
        end
        @(posedge mac_rx_clk);
        if (mac_rx_tvalid === 1'b1) started = 1;
        else if (started) idle_edges++;
      end
      if (idle_edges > 0) bench_fail($sformatf("mac_rx_tvalid low at %0d MAC edges in full-rate traffic", idle_edges));

      // Rest of every stream
      forever begin
        int c;
        unsent = conns.find(x) with (streams[x].available() > 0);
        if (unsent.size() == 0) break;
        c = unsent[r.range(0, unsent.size() - 1)];
        send(streams[c].cut(1460));
        segments++;
      end
      drain(100);
      model.latency_check = 0;

      $display("BENCH %0d segments in %0d cycles, %0d beats of latency checked, %0d over the bound", segments,
               core_cycle - start, model.timed_beats, model.latency_violations);
      if (model.worst_beat >= 0) $display("BENCH worst beat %s", beat_place(model.worst_beat));
      $display("FIGURE latency_cycles %0d", model.worst_latency);
      final_checks(conns);
    endtask

    // ==========================================================================
    // Latency of 96-byte data PDUs at random buffer offsets
    // ==========================================================================

    localparam int OFFSETS_FIRST_CONN = 110;
    localparam int OFFSETS_CYCLES     = 6000;

    // A C2HData of 64 bytes on the connection's tag, at an offset on a
    // 32-byte boundary or at any byte of the 4 KiB buffer
    function void add_offset_pdu(int c, bit aligned);
      add_tagged(c, c, aligned ? 32 * r.range(0, 124) : r.range(0, 3999), 64);
    endfunction

    // Segments sent as in test_latency_random for OFFSETS_CYCLES, with
    // 96-byte C2HData back to back in place of its rounds
    task test_latency_data_offsets(bit aligned);
      int     conns [$];
      int     unsent [$];
      int     pdus;
      int     segments;
      int     idle_edges;
      bit     started;
      longint start;
      dma_buffer = 32;
      start_clocks_and_reset();
      for (int i = 0; i < 8; i++) begin
        conns.push_back(OFFSETS_FIRST_CONN + i);
        setup_conn(conns[i], 1, 0, 1, 1, 20);
        post_tag(conns[i], 1, 4096, buffer_of(conns[i]));
      end
      clear_counters(16'hFFFF);
      model.latency_check = 1;
      count_tready = 1;

      // Segments drawn until the run's length
      pdus = 0;
      segments = 0;
      idle_edges = 0;
      started = 0;
      start = core_cycle;
      while (core_cycle - start < OFFSETS_CYCLES) begin
        while (mac_queue.size() < 2) begin
          int c;
          c = conns[r.range(0, conns.size() - 1)];
          while (streams[c].available() < 1460) begin
            add_offset_pdu(c, aligned);
            pdus++;
          end
          send(streams[c].cut(1460));
          segments++;
        end
        @(posedge mac_rx_clk);
        if (mac_rx_tvalid === 1'b1) started = 1;
        else if (started) idle_edges++;
      end
      if (idle_edges > 0) bench_fail($sformatf("mac_rx_tvalid low at %0d MAC edges in full-rate traffic", idle_edges));

      // Rest of every stream
      forever begin
        int c;
        unsent = conns.find(x) with (streams[x].available() > 0);
        if (unsent.size() == 0) break;
        c = unsent[r.range(0, unsent.size() - 1)];
        send(streams[c].cut(1460));
        segments++;
      end
      drain(100);
      count_tready = 0;
      model.latency_check = 0;

      $display("BENCH %0d PDUs in %0d segments in %0d cycles, %0d beats of latency checked, %0d over the bound",
               pdus, segments, core_cycle - start, model.timed_beats, model.latency_violations);
      if (model.worst_beat >= 0) $display("BENCH worst beat %s", beat_place(model.worst_beat));
      $display("FIGURE tready_low_cycles %0d", tready_low_cycles);
      $display("FIGURE latency_cycles %0d", model.worst_latency);
      final_checks(conns);
    endtask

  endclass

  bench_steps steps;

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  real watchdog_us = 400.0;

  initial begin
    string     text;
    bit [63:0] start;
    if ($value$plusargs("test=%s", text)) test = text;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace=%d", trace_conn));
    void'($value$plusargs("reset_order=%d", reset_order));
    start = 64'(seed) ^ hash(test);
    r = new(start);
    mac_phase_ns = r.range(0, 2559) * 0.001;
    model = new();
    void'($value$plusargs("messages=%d", model.max_messages));
    for (int c = 0; c < 256; c++) stream_position[c] = 0;
    $display("BENCH test %s seed %0d core period %0.3f ns mac phase %0.3f ns", test, seed, period_ns, mac_phase_ns);

    // The clocks run in a process of this module, not in one forked by a
    // method of the bench class. The cycle-based simulator did not evaluate
    // the clock gates' latches on edges made by such a process, so the gated
    // clocks stopped, or rose after the other core registers had already
    // taken their new values.
    run_clocks();

    fork
      begin
        #(watchdog_us * 1000.0);
        bench_fail($sformatf("watchdog after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none
    steps = new();
    steps.run_test();
    finish_run();
  end

  function automatic bit [63:0] hash(string s);
    bit [63:0] h;
    h = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < s.len(); i++) h = (h ^ 64'(s[i])) * 64'h0000_0100_0000_01B3;
    return h;
  endfunction

  task automatic finish_run();
    int total;
    total = bench_errors + model.errors;
    if (model.latency_violations > 0) total++;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d bench errors, %0d model errors, %0d latency violations", bench_errors, model.errors,
               model.latency_violations);
      $error("pfe_tb: %s failed", test);
    end
    $finish;
  endtask

endmodule
