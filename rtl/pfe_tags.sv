// ============================================================================
// pfe_tags.sv : command tag SRAMs, lookup and AHB port
// ============================================================================

module pfe_tags (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [9:0]  lookup_tag,
  output logic [63:0] lookup_data,

  input  logic        tag_request,
  input  logic        tag_write,
  input  logic [10:0] tag_address,
  input  logic [31:0] tag_write_data,
  output logic        tag_acknowledge,
  output logic [31:0] tag_read_data
);

  // --------------------------------------------------------------------------
  // Banks, interleaved on tag[1:0]
  // --------------------------------------------------------------------------

  logic [3:0]       bank_enable;
  logic             bank_write;
  logic [7:0]       bank_address;
  logic [63:0]      bank_write_data;
  logic [3:0][63:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pfe_sram_256x64 u_sram (
      .clock      (clock),
      .enable     (bank_enable[bank]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // AHB side
  // --------------------------------------------------------------------------

  logic [9:0]  port_tag;
  logic        port_high;
  logic [31:0] staging;
  logic        port_start;
  logic        port_access;
  logic        reading;
  logic        reading_high;
  logic [1:0]  read_bank;
  logic        acknowledge;
  logic [31:0] read_word;

  assign port_tag  = tag_address[10:1];
  assign port_high = tag_address[0];

  // A request is taken once; the cycle of its acknowledge is skipped
  assign port_start  = tag_request && !acknowledge && !reading;
  assign port_access = port_start && (!tag_write || port_high) && !lookup_valid;

  always_comb begin
    bank_enable     = '0;
    bank_write      = 1'b0;
    bank_address    = port_tag[9:2];
    bank_write_data = {tag_write_data, staging};
    if (lookup_valid) begin
      bank_enable[lookup_tag[1:0]] = 1'b1;
      bank_address = lookup_tag[9:2];
    end else if (port_access) begin
      bank_enable[port_tag[1:0]] = 1'b1;
      bank_write = tag_write;
    end
  end

  always_ff @(posedge clock) begin
    if (lookup_valid || port_access) begin
      read_bank <= lookup_valid ? lookup_tag[1:0] : port_tag[1:0];
    end
  end

  assign lookup_data = bank_read_data[read_bank];

  // Register bank clock gates
  logic staging_clock;
  logic read_word_clock;

  pfe_clock_gate u_staging_clock_gate (
    .clock       (clock),
    .enable      (port_start && tag_write && !port_high),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging <= tag_write_data;
  end

  pfe_clock_gate u_read_word_clock_gate (
    .clock       (clock),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clock (read_word_clock)
  );

  always_ff @(posedge read_word_clock) begin
    read_word <= reading_high ? bank_read_data[read_bank][63:32] : bank_read_data[read_bank][31:0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      reading     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reading     <= port_access && !tag_write;
      acknowledge <= reading || (port_start && tag_write && (!port_high || !lookup_valid));
    end
  end

  always_ff @(posedge clock) begin
    if (port_access) begin
      reading_high <= port_high;
    end
  end

  assign tag_acknowledge = acknowledge;
  assign tag_read_data   = read_word;

endmodule
