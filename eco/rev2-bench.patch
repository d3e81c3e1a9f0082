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
@@ -2078,6 +2078,89 @@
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
@@ -2147,6 +2230,7 @@
       "latency": test_latency();
       "random": test_random();
       "hotspot": test_hotspot();
+      "hot_bank": test_hot_bank();
       "drain_timing": test_drain_timing();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
