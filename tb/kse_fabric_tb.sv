`timescale 1ns / 1ps

// Partition testbench of the fabric
module kse_fabric_tb;
  import kse_pkg::*;
  import kse_reference::random_source;

  localparam int OUTPUTS = BANKS * PORTS;
  localparam int REVERSE_DEPTH = 4;
  localparam int SCORE_DEPTH = 4;
  localparam int WAIT_LIMIT = 300;

  // Clock and reset
  real period_ns = 0.909;
  int seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // Drop the pin just after time 0, so the reset synchronizers clear from an unknown start before the first clk edge
  initial
    #0.1 rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Design under test
  logic [FABRIC_SCAN_CHAINS-1:0] scan_out;
  logic [POSITION_WIDTH-1:0] cfg_p1 = '0;
  logic [LANES-1:0] lane_valid = '0;
  flit_t [LANES-1:0] lane_flit = '0;
  logic [LANES-1:0] lane_credit;
  logic [OUTPUTS-1:0] fwd_valid;
  flit_t [OUTPUTS-1:0] fwd_flit;
  logic [OUTPUTS-1:0] fwd_credit = '0;
  logic [BANKS-1:0] rev_valid = '0;
  logic [BANKS-1:0][BEAT_WIDTH-1:0] rev_data = '0;
  logic [BANKS-1:0] rev_credit;
  logic score_valid;
  logic [BEAT_WIDTH-1:0] score_data;
  logic score_credit = 1'b0;

  kse_fabric dut (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .scan_in ('0),
    .scan_out (scan_out),
    .cfg_p1 (cfg_p1),
    .lane_valid (lane_valid),
    .lane_flit (lane_flit),
    .lane_credit (lane_credit),
    .fwd_valid (fwd_valid),
    .fwd_flit (fwd_flit),
    .fwd_credit (fwd_credit),
    .rev_valid (rev_valid),
    .rev_data (rev_data),
    .rev_credit (rev_credit),
    .score_valid (score_valid),
    .score_data (score_data),
    .score_credit (score_credit)
  );

  // Reporting
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("%t  ERROR cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // Traffic settings of a phase
  random_source rng;
  bit sending = 1'b0;
  int send_percent = 100;
  int final_percent = 10;
  int hot_bank = -1;
  bit lane_bank_fixed = 1'b0;
  bit [LANES-1:0] lane_enabled = '1;
  int drain_percent[BANKS] = '{100, 100, 100, 100};
  bit round_robin_drain = 1'b0;
  int reverse_percent = 50;
  int score_percent = 50;

  // Expected state
  typedef struct {
    flit_t flit;
    longint sent;
  } sent_t;

  sent_t in_flight[LANES][BANKS][$];
  int lane_credits[LANES];
  int bank_occupancy[OUTPUTS];
  int drain_turn[BANKS];
  logic [BEAT_WIDTH-1:0] reverse_sent[BANKS][$];
  int reverse_credits[BANKS];
  longint reverse_count[BANKS];
  int score_occupancy = 0;
  longint flits_sent = 0;
  longint flits_seen = 0;
  longint finals_seen = 0;
  longint scores_seen = 0;
  int longest_wait = 0;

  function automatic void clear_expected();
    foreach (lane_credits[lane]) begin
      lane_credits[lane] = BUFFER_DEPTH;
      foreach (in_flight[lane][bank])
        in_flight[lane][bank].delete();
    end
    foreach (bank_occupancy[index])
      bank_occupancy[index] = 0;
    foreach (reverse_credits[bank]) begin
      reverse_credits[bank] = REVERSE_DEPTH;
      reverse_count[bank] = 0;
      reverse_sent[bank].delete();
      drain_turn[bank] = 0;
    end
    score_occupancy = 0;
  endfunction

  function automatic bit empty();
    foreach (in_flight[lane, bank])
      if (in_flight[lane][bank].size() != 0)
        return 1'b0;
    foreach (reverse_sent[bank])
      if (reverse_sent[bank].size() != 0)
        return 1'b0;
    foreach (bank_occupancy[index])
      if (bank_occupancy[index] != 0)
        return 1'b0;
    return score_occupancy == 0;
  endfunction

  function automatic logic [15:0] score_lane();
    case (rng.below(4))
      0: return 16'hffff;
      1: return 16'(rng.next());
      default: return 16'(rng.below(300));
    endcase
  endfunction

  function automatic logic [BEAT_WIDTH-1:0] joined(logic [BEAT_WIDTH-1:0] beats[BANKS]);
    logic [BEAT_WIDTH-1:0] sum;
    for (int lane = 0; lane < SCORE_LANES; lane++) begin
      int total = 0;
      foreach (beats[bank])
        total += int'(beats[bank][16*lane +: 16]);
      sum[16*lane +: 16] = total > 65535 ? 16'hffff : 16'(total);
    end
    return sum;
  endfunction

  // Flits leaving on fwd_
  function automatic void check_forward(inout bit [LANES-1:0] departed);
    for (int index = 0; index < OUTPUTS; index++) begin
      int bank = index / PORTS;
      int router = index % PORTS;
      int source = -1;
      if (!fwd_valid[index])
        continue;
      if (fwd_flit[index].kmer[2*cfg_p1 +: 2] != 2'(bank))
        fail($sformatf("fwd %0d: k-mer %08h has base %0d at P1 = %0d", index, fwd_flit[index].kmer,
                       fwd_flit[index].kmer[2*cfg_p1 +: 2], cfg_p1));
      for (int input_port = 0; input_port < PORTS && source < 0; input_port++) begin
        int lane = PORTS * router + input_port;
        if (in_flight[lane][bank].size() != 0 && in_flight[lane][bank][0].flit == fwd_flit[index])
          source = lane;
      end
      if (source < 0) begin
        fail($sformatf("fwd %0d: flit %010h is not the oldest of any lane of router %0d for bank %0d",
                       index, fwd_flit[index], router, bank));
        continue;
      end
      if (departed[source])
        fail($sformatf("lane %0d: two flits left in one cycle", source));
      departed[source] = 1'b1;
      longest_wait = int'(cycle - in_flight[source][bank][0].sent) > longest_wait
                   ? int'(cycle - in_flight[source][bank][0].sent) : longest_wait;
      if (cycle - in_flight[source][bank][0].sent > WAIT_LIMIT)
        fail($sformatf("lane %0d: flit for bank %0d waited %0d cycles", source, bank,
                       cycle - in_flight[source][bank][0].sent));
      flits_seen++;
      finals_seen += fwd_flit[index].final_kmer;
      void'(in_flight[source][bank].pop_front());
    end
  endfunction

  // Maximal matching per router
  // Grants seen at this edge were made two cycles earlier, so they are judged against the flits written by then
  // and the credits held then, which leave out the one on fwd_credit now. An ordinary flit at an output's last
  // credit is skipped, because revision 2 keeps that credit for a final flit.
  function automatic void check_matching(bit [LANES-1:0] departed);
    for (int lane = 0; lane < LANES; lane++) begin
      int router = lane / PORTS;
      if (departed[lane])
        continue;
      for (int bank = 0; bank < BANKS; bank++) begin
        int index = PORTS * bank + router;
        int credits = BUFFER_DEPTH - bank_occupancy[index] - int'(fwd_credit[index]);
        bit qualified;

        if (fwd_valid[index] || in_flight[lane][bank].size() == 0 || in_flight[lane][bank][0].sent > cycle - 2)
          continue;
        qualified = credits >= 2 || (credits == 1 && in_flight[lane][bank][0].flit.final_kmer);
        if (qualified)
          fail($sformatf("router %0d: input %0d and output %0d both left idle with a flit waiting and %0d credits",
                         router, lane % PORTS, bank, credits));
      end
    end
  endfunction

  // Bank input buffers, emptied by the stage-two router
  function automatic void drain_banks();
    for (int bank = 0; bank < BANKS; bank++) begin
      int chosen = -1;
      if (round_robin_drain) begin
        for (int step = 0; step < PORTS && chosen < 0; step++) begin
          int router = (drain_turn[bank] + step) % PORTS;
          if (bank_occupancy[PORTS*bank + router] != 0)
            chosen = router;
        end
        if (chosen >= 0)
          drain_turn[bank] = (chosen + 1) % PORTS;
      end
      for (int router = 0; router < PORTS; router++) begin
        int index = PORTS * bank + router;
        bit take = round_robin_drain ? router == chosen : rng.chance(drain_percent[bank]);
        if (bank_occupancy[index] != 0 && take) begin
          bank_occupancy[index]--;
          fwd_credit[index] <= 1'b1;
        end else begin
          fwd_credit[index] <= 1'b0;
        end
      end
    end
  endfunction

  // Lanes, which use a credit in the cycle it arrives
  function automatic void drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      flit_t flit;
      int bank;
      flit.kmer = 32'(rng.next());
      flit.tag = 5'(rng.next());
      flit.final_kmer = rng.chance(final_percent);
      if (sending && lane_enabled[lane] && lane_credits[lane] != 0 && rng.chance(send_percent)) begin
        if (hot_bank >= 0)
          bank = hot_bank;
        else if (lane_bank_fixed)
          bank = (lane + lane / PORTS) % BANKS;
        else
          bank = rng.below(BANKS);
        flit.kmer[2*cfg_p1 +: 2] = 2'(bank);
        in_flight[lane][bank].push_back('{flit: flit, sent: cycle + 1});
        lane_credits[lane]--;
        flits_sent++;
        lane_valid[lane] <= 1'b1;
      end else begin
        lane_valid[lane] <= 1'b0;
      end
      lane_flit[lane] <= flit;
    end
  endfunction

  // Bank results and the top's score buffer
  function automatic void reverse_path();
    if (score_valid) begin
      logic [BEAT_WIDTH-1:0] beats[BANKS];
      bit ready = 1'b1;
      foreach (reverse_sent[bank])
        ready &= reverse_sent[bank].size() != 0;
      if (!ready) begin
        fail("score beat before every bank sent its beat");
      end else begin
        foreach (beats[bank])
          beats[bank] = reverse_sent[bank].pop_front();
        if (score_data !== joined(beats))
          fail($sformatf("score beat %016h, expected %016h", score_data, joined(beats)));
      end
      scores_seen++;
    end

    if (score_occupancy != 0 && rng.chance(score_percent)) begin
      score_occupancy--;
      score_credit <= 1'b1;
    end else begin
      score_credit <= 1'b0;
    end
    score_occupancy += score_valid;
    if (score_occupancy > SCORE_DEPTH)
      fail("score buffer overrun");

    // Every bank sends the same beats in the end, so a bank that is behind goes on after the phase
    for (int bank = 0; bank < BANKS; bank++) begin
      bit behind = 1'b0;
      foreach (reverse_count[other])
        behind |= reverse_count[other] > reverse_count[bank];
      reverse_credits[bank] += rev_credit[bank];
      if (reverse_credits[bank] > REVERSE_DEPTH)
        fail($sformatf("bank %0d: reverse credit with no beat in the buffer", bank));
      if ((sending || behind) && reverse_credits[bank] != 0 && rng.chance(reverse_percent)) begin
        logic [BEAT_WIDTH-1:0] beat = {score_lane(), score_lane(), score_lane(), score_lane()};
        reverse_credits[bank]--;
        reverse_count[bank]++;
        reverse_sent[bank].push_back(beat);
        rev_valid[bank] <= 1'b1;
        rev_data[bank] <= beat;
      end else begin
        rev_valid[bank] <= 1'b0;
        rev_data[bank] <= {rng.next()};
      end
    end
  endfunction

  int reset_edges = 0;

  always @(posedge clk) begin
    bit [LANES-1:0] departed;
    departed = '0;
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end

    // Outputs are judged from the second edge of a reset, after the first has cleared their flops
    if (!rst_n) begin
      if (reset_edges != 0 && (fwd_valid != '0 || score_valid || lane_credit != '0 || rev_credit != '0))
        fail("output valid or credit during reset");
      reset_edges++;
      lane_valid <= '0;
      fwd_credit <= '0;
      rev_valid <= '0;
      score_credit <= 1'b0;
    end else begin
      reset_edges = 0;
      check_forward(departed);
      check_matching(departed);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_credit[lane] !== departed[lane])
          fail($sformatf("lane %0d: lane_credit %b with %0d flit leaving", lane, lane_credit[lane], departed[lane]));
        lane_credits[lane] += lane_credit[lane];
        if (lane_credits[lane] > BUFFER_DEPTH)
          fail($sformatf("lane %0d: %0d credits", lane, lane_credits[lane]));
      end
      drain_banks();
      foreach (bank_occupancy[index]) begin
        bank_occupancy[index] += fwd_valid[index];
        if (bank_occupancy[index] > BUFFER_DEPTH)
          fail($sformatf("fwd %0d: bank input buffer overrun", index));
      end
      drive_lanes();
      reverse_path();
    end
  end

  // Phases
  task automatic wait_empty();
    int limit = 4000;
    sending = 1'b0;
    while (!empty() && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (4)
      @(posedge clk);
    if (!empty())
      fail("traffic left in the fabric");
    foreach (lane_credits[lane])
      if (lane_credits[lane] != BUFFER_DEPTH)
        fail($sformatf("lane %0d: %0d credits after traffic", lane, lane_credits[lane]));
  endtask

  task automatic run_phase(int cycles);
    sending = 1'b1;
    repeat (cycles)
      @(posedge clk);
    wait_empty();
    hot_bank = -1;
    lane_bank_fixed = 1'b0;
    round_robin_drain = 1'b0;
    send_percent = 100;
    final_percent = 10;
    drain_percent = '{100, 100, 100, 100};
  endtask

  // Lone flits
  // Each case sends one flit through every router from the same input to the same output, starting 0 to 3 cycles
  // after a reset, so that the flit meets each priority diagonal. With nothing else stored, check_matching fails
  // any cycle in which it waits.
  task automatic lone_flits();
    reverse_percent = 0;
    for (int delay = 0; delay < 4; delay++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int input_port = 0; input_port < PORTS; input_port++) begin
          reset_fabric(3);
          repeat (delay)
            @(negedge clk);
          hot_bank = bank;
          foreach (lane_enabled[lane])
            lane_enabled[lane] = lane % PORTS == input_port;
          sending = 1'b1;
          @(negedge clk);
          wait_empty();
        end
      end
    end
    lane_enabled = '1;
    hot_bank = -1;
    reverse_percent = 50;
  endtask

  // Credits from reset
  // With no credit returned, each stage-one output must send exactly BUFFER_DEPTH flits, from the running fabric
  // and again after a reset taken with every credit spent. Each lane of a router feeds its own bank so that no
  // output starves, and every flit is final so that revision 2 spends the last credit too.
  task automatic spend_credits();
    reverse_percent = 0;
    drain_percent = '{0, 0, 0, 0};
    lane_bank_fixed = 1'b1;
    final_percent = 100;
    for (int round = 0; round < 2; round++) begin
      if (round != 0)
        reset_fabric(3);
      sending = 1'b1;
      repeat (40)
        @(negedge clk);
      foreach (bank_occupancy[index])
        if (bank_occupancy[index] != BUFFER_DEPTH)
          fail($sformatf("fwd %0d: %0d flits sent with no credit returned, where %0d are due%s", index,
                         bank_occupancy[index], BUFFER_DEPTH, round != 0 ? " after reset" : ""));
    end
    drain_percent = '{100, 100, 100, 100};
    wait_empty();
    lane_bank_fixed = 1'b0;
    final_percent = 10;
    reverse_percent = 50;
  endtask

  task automatic reset_fabric(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    clear_expected();
    rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) + 77);
    clear_expected();
    repeat (4)
      @(posedge clk);
    reset_fabric(3);

    // Balanced banks at full rate
    run_phase(400);

    // Random offers and random bank drains
    cfg_p1 = 4'(rng.below(16));
    @(posedge clk);
    send_percent = 60;
    final_percent = 40;
    drain_percent = '{50, 70, 30, 90};
    run_phase(500);

    // One bank served one flit a cycle, which returns each stage-one credit every fourth cycle
    for (int bank = 0; bank < BANKS; bank++) begin
      cfg_p1 = 4'(rng.below(16));
      @(posedge clk);
      hot_bank = bank;
      round_robin_drain = 1'b1;
      run_phase(500);
    end

    // Fixed bank per lane and one slow bank
    lane_bank_fixed = 1'b1;
    drain_percent = '{100, 10, 100, 60};
    run_phase(400);

    // Directed allocation cases
    lone_flits();
    spend_credits();

    // Reset in mid-traffic
    sending = 1'b1;
    send_percent = 80;
    repeat (150)
      @(posedge clk);
    reset_fabric(3);
    final_percent = 50;
    run_phase(300);

    $display("%0d flits sent, %0d seen, %0d final, %0d score beats, longest wait %0d cycles",
             flits_sent, flits_seen, finals_seen, scores_seen, longest_wait);
    if (flits_seen == 0 || finals_seen == 0 || scores_seen == 0)
      fail("no traffic");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
