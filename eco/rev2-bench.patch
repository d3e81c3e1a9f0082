--- a/tb/kse_fabric_tb.sv
+++ b/tb/kse_fabric_tb.sv
@@ -65,6 +65,14 @@
     .score_credit (score_credit)
   );
 
+  kse_rev2_reserve_check u_reserve_check (
+    .clk (clk),
+    .rst_n (rst_n),
+    .fwd_valid (fwd_valid),
+    .fwd_flit (fwd_flit),
+    .fwd_credit (fwd_credit)
+  );
+
   // Reporting
   int errors = 0;
   longint cycle = 0;
@@ -107,6 +115,18 @@
   longint scores_seen = 0;
   int longest_wait = 0;
 
+  // Directed traffic: flits queued per lane and credits to return per output, in place of the random phases
+  typedef struct {
+    int index;
+    flit_t flit;
+    longint at;
+  } departure_t;
+
+  bit directed = 1'b0;
+  flit_t directed_send[LANES][$];
+  int directed_return[OUTPUTS];
+  departure_t departures[$];
+
   function automatic void clear_expected();
     foreach (lane_credits[lane]) begin
       lane_credits[lane] = BUFFER_DEPTH;
@@ -180,6 +200,7 @@
       if (departed[source])
         fail($sformatf("lane %0d: two flits left in one cycle", source));
       departed[source] = 1'b1;
+      departures.push_back('{index: index, flit: fwd_flit[index], at: cycle});
       longest_wait = int'(cycle - in_flight[source][bank][0].sent) > longest_wait
                    ? int'(cycle - in_flight[source][bank][0].sent) : longest_wait;
       if (cycle - in_flight[source][bank][0].sent > WAIT_LIMIT)
@@ -244,6 +265,34 @@
     end
   endfunction
 
+  // Directed lanes and credit returns
+  function automatic void directed_lanes();
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (directed_send[lane].size() != 0 && lane_credits[lane] != 0) begin
+        flit_t flit = directed_send[lane].pop_front();
+        in_flight[lane][flit.kmer[2*cfg_p1 +: 2]].push_back('{flit: flit, sent: cycle + 1});
+        lane_credits[lane]--;
+        flits_sent++;
+        lane_valid[lane] <= 1'b1;
+        lane_flit[lane] <= flit;
+      end else begin
+        lane_valid[lane] <= 1'b0;
+      end
+    end
+  endfunction
+
+  function automatic void directed_returns();
+    for (int index = 0; index < OUTPUTS; index++) begin
+      if (directed_return[index] != 0 && bank_occupancy[index] != 0) begin
+        directed_return[index]--;
+        bank_occupancy[index]--;
+        fwd_credit[index] <= 1'b1;
+      end else begin
+        fwd_credit[index] <= 1'b0;
+      end
+    end
+  endfunction
+
   // Bank results and the top's score buffer
   function automatic void reverse_path();
     if (score_valid) begin
@@ -325,13 +374,19 @@
         if (lane_credits[lane] > BUFFER_DEPTH)
           fail($sformatf("lane %0d: %0d credits", lane, lane_credits[lane]));
       end
-      drain_banks();
+      if (directed)
+        directed_returns();
+      else
+        drain_banks();
       foreach (bank_occupancy[index]) begin
         bank_occupancy[index] += fwd_valid[index];
         if (bank_occupancy[index] > BUFFER_DEPTH)
           fail($sformatf("fwd %0d: bank input buffer overrun", index));
       end
-      drive_lanes();
+      if (directed)
+        directed_lanes();
+      else
+        drive_lanes();
       reverse_path();
     end
   end
@@ -375,6 +430,192 @@
     rst_n = 1'b1;
   endtask
 
+  // Last-credit cases of revision 2
+  // Each case starts from reset and tests one input and one output of a stage-one router, with another input
+  // of that router setting the output's credit count. A final flit must be served at one credit as an ordinary
+  // flit is at two, and an ordinary flit never takes the last credit. The first case measures both latencies.
+  int free_latency = -1;
+  int return_latency = -1;
+
+  function automatic flit_t directed_flit(int bank, bit final_kmer);
+    flit_t flit;
+    flit.kmer = 32'(rng.next());
+    flit.kmer[2*cfg_p1 +: 2] = 2'(bank);
+    flit.tag = 5'(rng.next());
+    flit.final_kmer = final_kmer;
+    return flit;
+  endfunction
+
+  function automatic longint departure(flit_t flit);
+    foreach (departures[n])
+      if (departures[n].flit == flit)
+        return departures[n].at;
+    return -1;
+  endfunction
+
+  function automatic int credits(int index);
+    return BUFFER_DEPTH - bank_occupancy[index] + directed_return[index];
+  endfunction
+
+  task automatic settle(int cycles = 12);
+    repeat (cycles)
+      @(negedge clk);
+  endtask
+
+  // Queued flits and credits act at the next edge
+  task automatic send_flit(int lane, flit_t flit, output longint sent);
+    directed_send[lane].push_back(flit);
+    sent = cycle + 1;
+  endtask
+
+  task automatic return_credit(int index, output longint at);
+    directed_return[index]++;
+    at = cycle + 1;
+  endtask
+
+  task automatic start_case();
+    @(negedge clk);
+    reset_fabric(3);
+    foreach (directed_send[lane])
+      directed_send[lane].delete();
+    foreach (directed_return[index])
+      directed_return[index] = 0;
+    departures.delete();
+    settle(2);
+  endtask
+
+  // Takes the credits of output bank from the lane's router down to the count left, with flits from that lane
+  task automatic use_credits(int lane, int bank, int left);
+    int index = PORTS * bank + lane / PORTS;
+    longint sent;
+    // Only a final flit takes the last credit
+    while (credits(index) - directed_send[lane].size() - in_flight[lane][bank].size() > left) begin
+      send_flit(lane, directed_flit(bank, credits(index) - directed_send[lane].size() - in_flight[lane][bank].size() == 1), sent);
+      if (directed_send[lane].size() >= 2)
+        @(negedge clk);
+    end
+    settle();
+    if (credits(index) != left)
+      fail($sformatf("fwd %0d: %0d credits where the case needs %0d", index, credits(index), left));
+  endtask
+
+  task automatic expect_departure(string name, flit_t flit, longint expected);
+    longint at = departure(flit);
+    if (at != expected)
+      fail($sformatf("%s: flit %010h left at cycle %0d, expected %0d", name, flit, at, expected));
+  endtask
+
+  task automatic test_last_credit();
+    int cases = 0;
+    directed = 1'b1;
+    for (int router = 0; router < LANES / PORTS; router++) begin
+      for (int input_port = 0; input_port < PORTS; input_port++) begin
+        for (int bank = 0; bank < BANKS; bank++) begin
+          int lane = PORTS * router + input_port;
+          int helper = PORTS * router + (input_port + 1) % PORTS;
+          int index = PORTS * bank + router;
+          string where = $sformatf("router %0d input %0d output %0d", router, input_port, bank);
+          flit_t first, last;
+          longint sent, sent_last, returned, at;
+
+          // A flit with credits to spare, and a final flit arriving at the last credit
+          start_case();
+          first = directed_flit(bank, 1'b0);
+          send_flit(lane, first, sent);
+          settle();
+          at = departure(first);
+          if (free_latency < 0)
+            free_latency = int'(at - sent);
+          expect_departure({where, ", credits to spare"}, first, sent + free_latency);
+          use_credits(helper, bank, 1);
+          last = directed_flit(bank, 1'b1);
+          send_flit(lane, last, sent);
+          settle();
+          expect_departure({where, ", final flit at the last credit"}, last, sent + free_latency);
+
+          // An ordinary flit waits at the last credit and leaves on the next credit
+          return_credit(index, returned);
+          settle();
+          first = directed_flit(bank, 1'b0);
+          send_flit(lane, first, sent);
+          settle();
+          if (departure(first) >= 0)
+            fail({where, ": ordinary flit took the last credit"});
+          return_credit(index, returned);
+          settle();
+          at = departure(first);
+          if (return_latency < 0)
+            return_latency = int'(at - returned);
+          expect_departure({where, ", ordinary flit after a credit"}, first, returned + return_latency);
+
+          // A final flit behind an ordinary one leaves right after it, and an ordinary one does not
+          for (int final_second = 0; final_second < 2; final_second++) begin
+            start_case();
+            use_credits(helper, bank, 1);
+            first = directed_flit(bank, 1'b0);
+            last = directed_flit(bank, final_second[0]);
+            send_flit(lane, first, sent);
+            @(negedge clk);
+            send_flit(lane, last, sent_last);
+            settle();
+            return_credit(index, returned);
+            settle();
+            expect_departure({where, ", ordinary flit ahead of another"}, first, returned + return_latency);
+            if (final_second)
+              expect_departure({where, ", final flit behind an ordinary one"}, last, returned + return_latency + 1);
+            else if (departure(last) >= 0)
+              fail({where, ": second ordinary flit took the last credit"});
+          end
+
+          // A final flit written while the ordinary flit ahead of it is granted, or just before or after
+          for (int offset = -2; offset <= 2; offset++) begin
+            start_case();
+            use_credits(helper, bank, 1);
+            first = directed_flit(bank, 1'b0);
+            send_flit(lane, first, sent);
+            settle();
+            last = directed_flit(bank, 1'b1);
+            if (offset < 0) begin
+              send_flit(lane, last, sent_last);
+              repeat (-offset)
+                @(negedge clk);
+              return_credit(index, returned);
+            end else begin
+              return_credit(index, returned);
+              repeat (offset)
+                @(negedge clk);
+              send_flit(lane, last, sent_last);
+            end
+            settle();
+            at = departure(first) + 1 > sent_last + free_latency ? departure(first) + 1 : sent_last + free_latency;
+            expect_departure($sformatf("%s, final flit sent %0d cycles after the credit", where, offset), last, at);
+          end
+
+          // A final flit that waits without credit behind flits for other outputs, in each buffer entry
+          for (int ahead = 0; ahead < BUFFER_DEPTH; ahead++) begin
+            start_case();
+            for (int other = 0; other < BANKS; other++)
+              use_credits(helper, other, 0);
+            for (int n = 0; n < ahead; n++)
+              send_flit(lane, directed_flit((bank + 1 + n % (BANKS - 1)) % BANKS, 1'b0), sent);
+            last = directed_flit(bank, 1'b1);
+            send_flit(lane, last, sent_last);
+            settle();
+            return_credit(index, returned);
+            settle();
+            expect_departure($sformatf("%s, final flit waiting behind %0d flits for other outputs", where, ahead), last,
+                             returned + return_latency);
+            cases++;
+          end
+        end
+      end
+    end
+    directed = 1'b0;
+    start_case();
+    $display("last-credit cases on %0d inputs and outputs: free latency %0d, latency after a credit %0d",
+             cases / BUFFER_DEPTH, free_latency, return_latency);
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 12);
     void'($value$plusargs("seed=%d", seed));
@@ -384,6 +625,10 @@
       @(posedge clk);
     reset_fabric(3);
 
+    if ($test$plusargs("last_credit")) begin
+      test_last_credit();
+    end else begin
+
     // Balanced banks at full rate
     run_phase(400);
 
@@ -418,9 +663,11 @@
     final_percent = 50;
     run_phase(300);
 
+    end
+
     $display("%0d flits sent, %0d seen, %0d final, %0d score beats, longest wait %0d cycles",
              flits_sent, flits_seen, finals_seen, scores_seen, longest_wait);
-    if (flits_seen == 0 || finals_seen == 0 || scores_seen == 0)
+    if (flits_seen == 0 || finals_seen == 0 || (scores_seen == 0 && !$test$plusargs("last_credit")))
       fail("no traffic");
     if (errors == 0) begin
       $display("BENCH PASS");
--- /dev/null
+++ b/tb/kse_rev2_reserve_check.sv
@@ -0,0 +1,48 @@
+// Revision-2 last-credit rule, checked on the fabric's fwd_ ports
+module kse_rev2_reserve_check
+  import kse_pkg::*;
+(
+  input logic clk,
+  input logic rst_n,
+  input logic [BANKS*PORTS-1:0] fwd_valid,
+  input logic [BANKS*PORTS*FLIT_WIDTH-1:0] fwd_flit,
+  input logic [BANKS*PORTS-1:0] fwd_credit
+);
+
+  localparam int LINKS = BANKS * PORTS;
+
+  // Credits per stage-one output, counted from reset
+  // The allocator granted a flit seen at this edge one cycle earlier, against the credits that the count
+  // holds before this edge's update, so each flit is judged first and counted after.
+  int credits [LINKS];
+  bit counting = 1'b0;
+  bit reported = 1'b0;
+
+  always @(posedge clk) begin
+    flit_t flit;
+
+    if (!rst_n) begin
+      counting = 1'b1;
+      foreach (credits[link])
+        credits[link] = BUFFER_DEPTH;
+    end else if (counting) begin
+      for (int link = 0; link < LINKS; link++) begin
+        flit = fwd_flit[link*FLIT_WIDTH +: FLIT_WIDTH];
+        if (fwd_valid[link]) begin
+          if (credits[link] < 1)
+            $error("fwd %0d: flit %010h sent without a credit", link, flit);
+          else if (credits[link] == 1 && !flit.final_kmer)
+            $error("fwd %0d: last credit taken by flit %010h, which is not final", link, flit);
+          else if (credits[link] == 1 && !reported) begin
+            $display("%t  fwd %0d: last credit taken by a final flit (tag %0d)", $realtime, link, flit.tag);
+            reported = 1'b1;
+          end
+        end
+        credits[link] += int'(fwd_credit[link]) - int'(fwd_valid[link]);
+        if (credits[link] > BUFFER_DEPTH)
+          $error("fwd %0d: credit returned with no flit in the bank input buffer", link);
+      end
+    end
+  end
+
+endmodule
--- a/tb/kse_tb.sv
+++ b/tb/kse_tb.sv
@@ -137,6 +137,8 @@
 
   longint cycle = 0;
   longint watchdog_cycles = 400000;
+  // Cycle at which the running test began; each test's watchdog counts from there
+  longint test_start = 0;
 
   read_item send_queue[$];
   read_item pending[$];
@@ -273,8 +275,8 @@
   // Results are taken before beats, so a tag freed at this edge is counted before a new read takes one
   always @(posedge clk) begin
     cycle <= cycle + 1;
-    if (cycle >= watchdog_cycles) begin
-      fail($sformatf("watchdog: %0d core cycles, %0d reads in flight", cycle, pending.size()));
+    if (cycle - test_start >= watchdog_cycles) begin
+      fail($sformatf("watchdog: %0d core cycles, %0d reads in flight", cycle - test_start, pending.size()));
       finish_run();
     end
 
@@ -2078,6 +2080,89 @@
     end
   endtask
 
+  // A two-beat read whose k-mers stay out of the hot bank, those of the first beat going to bank first and
+  // those of the second to bank second, except that the final k-mer goes to bank last, in a sub-bank other than
+  // the hot one. The final k-mer is loaded as a hit.
+  function automatic read_item hot_bank_read(int length, base_t hot, base_t first, base_t second, base_t last);
+    read_item item = random_read(length);
+    int final_start = length - 16;
+    int bank_position = model.p1;
+    int subbank_position = final_start + model.p2[last];
+    for (int start = 0; start < final_start; start++)
+      item.bases[bank_position + start] = start < 17 ? first : second;
+    item.bases[bank_position + final_start] = last;
+    if (item.bases[subbank_position] == hot)
+      item.bases[subbank_position] = hot + 2'd1;
+    void'(model.insert(item.kmer(final_start), 1 + rng.below(15)));
+    return item;
+  endfunction
+
+  // Short reads beside a hot bank. Each short read runs once on an idle engine, then once just ahead of a
+  // 544-base read of one base, whose 529 k-mers all go to one sub-bank of the hot bank and keep every
+  // stage-one output to that bank at its last credits while the short read's final k-mer comes through.
+  // Each bank is the hot one in turn, for sixteen reads that send their final k-mer into it and one that
+  // stays out of it. Each step takes the next 21 lanes in turn (two beats idle, two beside the hot bank and
+  // 17 hot beats), so the sixteen final k-mers sent into one hot bank leave from every lane once.
+  //
+  // The short reads' other k-mers meet no traffic, so only a final k-mer in the hot bank can take longer than
+  // on the idle engine. Since no ordinary flit takes an output's last credit, that k-mer is qualified in every
+  // cycle. In each cycle that it loses, the priority diagonal of its router serves another input and moves on,
+  // so it is granted within three cycles of its first request. In the bank's input buffer it shares its row
+  // with hot flits, and loses it at most once, because its sub-bank is free.
+  task automatic test_hot_bank();
+    localparam int RESERVE_WAIT = 4;
+    localparam int READS = 17;
+    int lengths[3] = '{48, 56, 64};
+    read_item hot_reads[4];
+    read_item short_reads[4][READS];
+    base_t final_banks[4][READS];
+    int worst[2] = '{0, 0};
+
+    watchdog_cycles = 150000;
+    power_on_reset();
+    clear_tables();
+    random_positions();
+    set_positions();
+    foreach (short_reads[hot]) begin
+      base_t others[3];
+      foreach (others[n])
+        others[n] = base_t'(hot) + base_t'(n + 1);
+      hot_reads[hot] = uniform_read(544, base_t'(hot));
+      foreach (short_reads[hot][r]) begin
+        final_banks[hot][r] = r == READS - 1 ? others[0] : base_t'(hot);
+        short_reads[hot][r] = hot_bank_read(lengths[r % 3], base_t'(hot), others[(r + 1) % 3], others[(r + 2) % 3],
+                                         final_banks[hot][r]);
+      end
+    end
+    load_tables();
+    set_run(1'b1);
+    ready_forced = 1'b1;
+    ready_forced_value = 1'b1;
+
+    foreach (short_reads[hot, r]) begin
+      read_item idle;
+      read_item probe;
+      int extra;
+      bit outside = final_banks[hot][r] != base_t'(hot);
+      submit(short_reads[hot][r]);
+      idle = last_submitted;
+      wait_results();
+      submit(short_reads[hot][r]);
+      probe = last_submitted;
+      submit(hot_reads[hot]);
+      wait_results();
+      extra = int'(probe.result_end_cycle - probe.accepted_cycle) - int'(idle.result_end_cycle - idle.accepted_cycle);
+      worst[outside] = extra > worst[outside] ? extra : worst[outside];
+      if (extra > RESERVE_WAIT)
+        fail($sformatf("read %0d (%0d bases, final k-mer to bank %0d) took %0d cycles more beside hot bank %0d than on an idle engine, against %0d",
+                       probe.number, probe.length(), final_banks[hot][r], extra, hot, RESERVE_WAIT));
+    end
+    note($sformatf("beside a hot bank, final k-mers in it waited up to %0d cycles more than when idle, reads outside it up to %0d",
+                   worst[0], worst[1]));
+    $display("FIGURE hot_bank_final_wait_cycles %0d", worst[0]);
+    $display("FIGURE hot_bank_outside_wait_cycles %0d", worst[1]);
+  endtask
+
   // Mixed random traffic with reconfiguration between phases
   task automatic test_random();
     watchdog_cycles = 300000;
@@ -2126,16 +2211,9 @@
     wait_results();
   endtask
 
-  // Run
-  initial begin
-    $timeformat(-9, 3, " ns", 12);
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    rng = new(longint'(seed));
-    traffic = new(longint'(seed) + 1000);
-    model = new();
-
-    case (test_name)
+  // One test by name
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "lengths": test_lengths();
       "hazards": test_hazards();
@@ -2147,9 +2225,37 @@
       "latency": test_latency();
       "random": test_random();
       "hotspot": test_hotspot();
+      "hot_bank": test_hot_bank();
       "drain_timing": test_drain_timing();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Run
+  initial begin
+    $timeformat(-9, 3, " ns", 12);
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    rng = new(longint'(seed));
+    traffic = new(longint'(seed) + 1000);
+    model = new();
+
+    // A run may name several tests joined by '+', which run one after another, each from its own reset
+    for (int first = 0, last = 0; first <= test_name.len(); first = last + 2) begin
+      string name;
+      last = first;
+      while (last < test_name.len() && test_name[last] != "+")
+        last++;
+      last--;
+      name = test_name.substr(first, last);
+      if (first > 0) begin
+        wait_cycles(20);
+        if (pending.size() != 0 || m_axis_tvalid === 1'b1)
+          fail($sformatf("result beats left over before test %s", name));
+        test_start = cycle;
+      end
+      run_test(name);
+    end
 
     wait_cycles(20);
     if (pending.size() != 0 || m_axis_tvalid === 1'b1)
