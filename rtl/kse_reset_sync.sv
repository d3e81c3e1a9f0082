// Reset synchronizer with copies of its distribution stage, bypassed by the pin in test mode
module kse_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic [COPIES-1:0] sync_rst_n
);

  logic released;
  logic [COPIES-1:0] distributed;

  kse_sync u_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (1'b1),
    .q (released)
  );

  // Distribution stage
  // Each copy drives one part of the reset tree, so that it can sit beside its loads and every part still
  // leaves reset on the same edge. The copies are cleared by the pin with the two stages ahead of them, so the
  // logic behind them sees the reset from the moment the pin falls and not only from the next clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      distributed <= '0;
    else
      distributed <= {COPIES{released}};
  end

  assign sync_rst_n = test_mode ? {COPIES{rst_n}} : distributed;

endmodule
