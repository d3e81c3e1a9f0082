// Fabric score join
//
// The banks send the beats of each drain in the same order, so the join waits until every bank's buffer holds its
// next beat and a credit for the top's score buffer is available. It then takes one beat from each bank, adds them
// lane by lane with 16-bit saturation and sends the sum from the score register.
module kse_score_join
  import kse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Bank buffers
  input  logic [BANKS-1:0] head_valid,
  input  logic [BANKS*BEAT_WIDTH-1:0] head_data,
  output logic head_take,

  // Top
  output logic score_valid,
  output logic [BEAT_WIDTH-1:0] score_data,
  input  logic score_credit
);

  // Equal to the top's score buffer depth
  localparam int SCORE_CREDITS = 4;
  localparam int CREDIT_WIDTH = $clog2(SCORE_CREDITS + 1);
  localparam int SUM_WIDTH = SCORE_WIDTH + $clog2(BANKS);

  logic credit_return;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [BEAT_WIDTH-1:0] sum;
  logic score_clk;

  // Credits
  assign head_take = (&head_valid) & (credits != '0 | credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_WIDTH'(SCORE_CREDITS);
      score_valid <= 1'b0;
    end else begin
      credit_return <= score_credit;
      credits <= credits + CREDIT_WIDTH'(credit_return) - CREDIT_WIDTH'(head_take);
      score_valid <= head_take;
    end
  end

  // Saturating lane sums
  always_comb begin
    for (int lane = 0; lane < SCORE_LANES; lane++) begin
      logic [SUM_WIDTH-1:0] total;
      total = '0;
      for (int bank = 0; bank < BANKS; bank++)
        total = total + SUM_WIDTH'(head_data[bank*BEAT_WIDTH + lane*SCORE_WIDTH +: SCORE_WIDTH]);
      if (total[SUM_WIDTH-1:SCORE_WIDTH] != '0)
        sum[lane*SCORE_WIDTH +: SCORE_WIDTH] = '1;
      else
        sum[lane*SCORE_WIDTH +: SCORE_WIDTH] = total[SCORE_WIDTH-1:0];
    end
  end

  // Score register
  kse_clock_gate u_score_gate (
    .clk (clk),
    .rst_n (rst_n),
    .enable (head_take),
    .scan_en (scan_en),
    .gated_clk (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_data <= sum;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_WIDTH'(SCORE_CREDITS));

endmodule
