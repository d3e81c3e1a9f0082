// Simulation model of the 256x64 single-port SRAM macro
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // A write also reads the old word; rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
