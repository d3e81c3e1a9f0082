// Synthesized netlist of the don't-use case: an inverter and the clock gate that synthesis inferred
module dont_use_case (clk, en, a, y, gclk);
  input clk;
  input en;
  input a;
  output y;
  output gclk;
  INVx1_ASAP7_75t_R _101_ (.A(a), .Y(y));
  ICGx1_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
endmodule
