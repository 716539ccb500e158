// ============================================================================
// pfe_crc_pkg.sv : CRC32C step functions
// ============================================================================

package pfe_crc_pkg;

  // Reflected CRC32C, polynomial 0x1EDC6F41 (reversed 0x82F63B78)
  localparam logic [31:0] CRC32C_REVERSED = 32'h82F6_3B78;

  // One byte into a running remainder, without initial value or final inversion
  function automatic logic [31:0] crc32c_byte(input logic [31:0] remainder, input logic [7:0] data);
    logic [31:0] value;
    value = remainder ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ CRC32C_REVERSED) : (value >> 1);
    end
    return value;
  endfunction

  // Bytes 0 to count-1 of a 32-byte vector, lane 0 first
  function automatic logic [31:0] crc32c_lanes(input logic [31:0] remainder, input logic [255:0] data,
                                               input logic [5:0] count);
    logic [31:0] value;
    value = remainder;
    for (int lane = 0; lane < 32; lane++) begin
      if (lane < count) begin
        value = crc32c_byte(value, data[8*lane +: 8]);
      end
    end
    return value;
  endfunction

endpackage
