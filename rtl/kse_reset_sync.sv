// Reset synchronizer, bypassed by the pin in test mode
module kse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;
  logic distributed;

  kse_sync u_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (1'b1),
    .q (released)
  );

  // Distribution stage
  // This flop drives the whole reset tree. It is cleared by the pin with the two stages ahead of it, so the
  // logic behind it sees the reset from the moment the pin falls and not only from the next clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      distributed <= 1'b0;
    else
      distributed <= released;
  end

  assign sync_rst_n = test_mode ? rst_n : distributed;

endmodule
