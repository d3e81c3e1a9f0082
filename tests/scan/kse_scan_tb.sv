`timescale 1ns / 1ps

// Scan shift through every chain of a placed level
module kse_scan_tb;

  `include "chains.svh"

  localparam int TAIL = 64;
  localparam int SHIFTS = LONGEST + TAIL;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = 'x;
  wire [SCAN_WIDTH-1:0] scan_out;

  always #5 clk = ~clk;

  `KSE_SCAN_DUT

  // Pattern and response of each chain, by shift
  bit pattern [CHAINS][SHIFTS+1];
  logic response [CHAINS][SHIFTS+1];

  // Shift whose data matches the pattern over the whole tail, or 0
  function automatic int matching_delay(int chain);
    for (int delay = 1; delay <= SHIFTS - TAIL / 2; delay++) begin
      bit same;
      same = 1'b1;
      for (int shift = delay; shift <= SHIFTS && same; shift++)
        same = response[chain][shift] === (pattern[chain][shift - delay + 1] ^ CHAIN_INVERTS[chain]);
      if (same)
        return delay;
    end
    return 0;
  endfunction

  // Shift
  // scan_in stays unknown until the first shift, so an edge before it loads nothing known. scan_in changes on
  // the falling edge and scan_out is sampled there, after the rising edge has moved the chain.
  initial begin
    int failures;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int shift = 1; shift <= SHIFTS; shift++)
        pattern[chain][shift] = 1'($urandom);

    @(negedge clk);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[CHAIN_INPUT[chain]] = pattern[chain][shift];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain][shift] = scan_out[CHAIN_OUTPUT[chain]];
    end

    // Check
    // The flops start unknown, so scan_out must become known exactly at the chain's length and then carry the
    // pattern, inverted where the chain inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int wrong;

      first_known = 0;
      wrong = 0;
      for (int shift = 1; shift <= SHIFTS && first_known == 0; shift++)
        if (!$isunknown(response[chain][shift]))
          first_known = shift;
      for (int shift = CHAIN_LENGTH[chain]; shift <= SHIFTS; shift++)
        if (response[chain][shift] !== (pattern[chain][shift - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain]))
          wrong++;

      if (wrong == 0 && first_known == CHAIN_LENGTH[chain]) begin
        $display("PASS chain scan_in[%0d] -> scan_out[%0d]: %0d flops, %0d bits shifted through%s",
                 CHAIN_INPUT[chain], CHAIN_OUTPUT[chain], CHAIN_LENGTH[chain], SHIFTS - CHAIN_LENGTH[chain] + 1,
                 CHAIN_INVERTS[chain] ? ", inverted" : "");
      end else begin
        $display("FAIL chain scan_in[%0d] -> scan_out[%0d]: %0d flops traced, output known from shift %0d, %0d of %0d bits wrong, pattern found at delay %0d",
                 CHAIN_INPUT[chain], CHAIN_OUTPUT[chain], CHAIN_LENGTH[chain], first_known, wrong,
                 SHIFTS - CHAIN_LENGTH[chain] + 1, matching_delay(chain));
        failures++;
      end
    end

    if (CHAINS == 0 || failures != 0) begin
      $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains, longest %0d flops", CHAINS, LONGEST);
    $finish;
  end

endmodule
