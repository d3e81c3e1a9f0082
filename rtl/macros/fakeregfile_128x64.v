// Simulation model of the 128x64 two-port register file macro
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Read port, old word on a write to the same address at the same edge
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Write port, masked by bit
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
