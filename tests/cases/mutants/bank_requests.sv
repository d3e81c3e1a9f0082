// The rule between the top and one bank for table requests
//
// A request waits until the bank has answered the one before, and cfg_op and cfg_addr hold from a request until
// its answer. The configuration registers leave reset on the same edge as the bank, so no request arrives in the
// cycle after a reset edge. The bank answers only a request that is waiting. With CHECK the top's part is
// asserted and the bank's assumed, on kse_config, and otherwise the other way round, on a bank. Both parts come
// from registers, so each side may assume the other's. UNORDERED drops the first rule, for the control case.
module bank_requests #(
  parameter bit CHECK = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic cfg_valid,
  input logic [1:0] cfg_op,
  input logic [10:0] cfg_addr,
  input logic cfg_done,
  output logic outstanding
);

  logic in_reset = 1'b0;
  logic [1:0] last_op = '0;
  logic [10:0] last_addr = '0;
  logic kept;
  logic answered;

  initial
    outstanding = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 1'b0;
    else if (cfg_valid)
      outstanding <= 1'b1;
    else if (cfg_done)
      outstanding <= 1'b0;
    in_reset <= !rst_n;
    last_op <= cfg_op;
    last_addr <= cfg_addr;
  end

`ifdef UNORDERED
  assign kept = !(cfg_valid && cfg_op == 2'd0) && !(in_reset && cfg_valid)
              && !(outstanding && !cfg_valid && (cfg_op != last_op || cfg_addr != last_addr));
`else
  assign kept = !(cfg_valid && cfg_op == 2'd0) && !(in_reset && cfg_valid) && !(outstanding && cfg_valid)
              && !(outstanding && !cfg_valid && (cfg_op != last_op || cfg_addr != last_addr));
`endif

  assign answered = !cfg_done || outstanding;

  if (CHECK) begin : g_top
    always_comb begin
      assert (kept);
      assume (answered);
    end
  end else begin : g_bank
    always_comb begin
      assume (kept);
      assert (answered);
    end
  end

endmodule
