// Reset synchronizer: three stages, then copies of the released reset for the parts of the reset tree,
// bypassed by the pin in test mode
module kse_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic [COPIES-1:0] sync_rst_n
);

  logic second_stage;
  logic third_stage;
  logic [COPIES-1:0] distributed;

  kse_sync u_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (1'b1),
    .q (second_stage)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      third_stage <= 1'b0;
    else
      third_stage <= second_stage;
  end

  // Distribution
  // Each copy drives one part of the reset tree and can sit beside its loads, and all of them load the
  // third stage on the same edge. The pin clears them too, so that the tree is asserted at once, also before
  // the first clock edge. Their D input is still 0 when the pin releases them, so the release cannot upset
  // them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      distributed <= '0;
    else
      distributed <= {COPIES{third_stage}};
  end

  assign sync_rst_n = test_mode ? {COPIES{rst_n}} : distributed;

endmodule
