// ============================================================================
// fakeregfile_64x64.v : model of the two-clock 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rclk,
  ren_in,
  raddr_in,
  rdata_out
);

  input             wclk;
  input             wen_in;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             rclk;
  input             ren_in;
  input      [5:0]  raddr_in;
  output reg [63:0] rdata_out;

  reg [63:0] memory [0:63];

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
