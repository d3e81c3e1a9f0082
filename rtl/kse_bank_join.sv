// Bank result join.
// The four sub-banks produce the beats of each drain in the same order, so the join waits until every sub-bank
// has its next beat, adds them lane by lane with 16-bit saturation and sends the sum on rev_. A beat is only sent
// with a credit for the fabric's reverse buffer of this bank, which holds REVERSE_CREDITS entries. A returned
// credit is captured in credit_return and used in the cycle after its arrival, before it reaches the count, so
// that each credit is away four cycles and four credits carry a beat in every cycle.
module kse_bank_join
  import kse_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Sub-bank beats
  input  logic [SUBBANKS-1:0]            beat_valid,
  input  logic [SUBBANKS*BEAT_WIDTH-1:0] beat_data,
  output logic                           beat_take,

  // Reverse port
  output logic                           rev_valid,
  output logic [BEAT_WIDTH-1:0]          rev_data,
  input  logic                           rev_credit
);

  localparam int REVERSE_CREDITS = 4;
  localparam int CREDIT_WIDTH = $clog2(REVERSE_CREDITS + 1);
  localparam int SUM_WIDTH = SCORE_WIDTH + $clog2(SUBBANKS);

  logic                    credit_return;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [BEAT_WIDTH-1:0]   beat_sum;

  // Credits
  assign beat_take = (&beat_valid) && (credits != '0 || credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_WIDTH'(REVERSE_CREDITS);
      rev_valid <= 1'b0;
    end else begin
      credit_return <= rev_credit;
      credits <= credits - CREDIT_WIDTH'(beat_take) + CREDIT_WIDTH'(credit_return);
      rev_valid <= beat_take;
    end
  end

  // Saturating lane sum
  always_comb begin
    for (int lane = 0; lane < SCORE_LANES; lane++) begin
      logic [SUM_WIDTH-1:0] total;
      total = '0;
      for (int subbank = 0; subbank < SUBBANKS; subbank++)
        total = total + SUM_WIDTH'(beat_data[subbank*BEAT_WIDTH + lane*SCORE_WIDTH +: SCORE_WIDTH]);
      if (total[SUM_WIDTH-1:SCORE_WIDTH] != '0)
        beat_sum[lane*SCORE_WIDTH +: SCORE_WIDTH] = '1;
      else
        beat_sum[lane*SCORE_WIDTH +: SCORE_WIDTH] = total[SCORE_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    rev_data <= beat_sum;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credit_return |-> credits != CREDIT_WIDTH'(REVERSE_CREDITS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_WIDTH'(REVERSE_CREDITS));

endmodule
