// Integrated clock gate
module kse_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open through reset so that gated registers see the synchronous reset
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (open),
    .SE (scan_en),
    .GCLK (gated_clk)
  );

endmodule
