--- a/rtl/kse_fabric.sv
+++ b/rtl/kse_fabric.sv
@@ -58,7 +58,7 @@
   end
 
   // Stage-one routers
-  // final_pending is left open, and its registers are kept in synthesis for the revision-2 allocator change.
+  // The allocator reads final_pending inside each router, so the port stays open here.
   for (genvar router = 0; router < ROUTERS; router++) begin : g_router
     kse_router #(
       .COUNT_CREDITS (1'b1)
--- a/rtl/kse_router.sv
+++ b/rtl/kse_router.sv
@@ -2,8 +2,9 @@
 //
 // Each input buffers BUFFER_DEPTH flits and requests every output it holds a flit for. The allocator
 // grants at most one flit per input and per output each cycle, and the oldest flit of each granted pair
-// goes straight into that output's register. Stage one counts credits per output (COUNT_CREDITS set),
-// stage two relies on out_block alone, and out_block holds an output in either case.
+// goes straight into that output's register. Stage one counts credits per output (COUNT_CREDITS set) and
+// keeps each output's last credit for a final flit, stage two relies on out_block alone, and out_block holds
+// an output in either case.
 module kse_router
   import kse_pkg::*;
 #(
@@ -50,6 +51,7 @@
     .clk,
     .rst_n,
     .request,
+    .final_pending,
     .granted       (out_valid),
     .out_credit,
     .out_block,
--- a/rtl/kse_router_allocator.sv
+++ b/rtl/kse_router_allocator.sv
@@ -4,8 +4,9 @@
 // priority diagonal selects one of them, so every cycle gives a maximal matching of the qualified requests.
 // The diagonal moves on only once every pair on it that holds a flit has been granted since the diagonal
 // arrived (a pair holding no flit counts as served), and it then skips ahead to the next diagonal that holds
-// a flit. A pair on the priority diagonal wins its output in the first cycle that output has a credit and no
-// block, so a hold ends as soon as the waiting outputs drain and it never withholds a grant elsewhere.
+// a flit. A pair on the priority diagonal wins its output in the first cycle its request is qualified, so a
+// hold ends as soon as the waiting outputs drain and it never withholds a grant elsewhere. Where credits are
+// counted, an output's last credit is qualified only for a pair whose oldest flit is a read's final k-mer.
 module kse_router_allocator
   import kse_pkg::*;
 #(
@@ -14,6 +15,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic [PORTS-1:0][PORTS-1:0] request,
+  input  logic [PORTS-1:0][PORTS-1:0] final_pending,
   input  logic [PORTS-1:0] granted,
   input  logic [PORTS-1:0] out_credit,
   input  logic [PORTS-1:0] out_block,
@@ -21,19 +23,32 @@
   output logic [PORTS-1:0] taken
 );
 
-  // Output availability
-  logic [PORTS-1:0] available;
+  // Pairs each output admits
+  logic [PORTS-1:0][PORTS-1:0] admitted;
 
   if (COUNT_CREDITS) begin : g_credit
     // The count lags the grants by one cycle. It holds the credits before last cycle's grants, which
     // granted (the output valid register) then takes off, so no decrement hangs behind the wavefront.
     logic [BUFFER_DEPTH-1:0] credit [PORTS];
     logic [PORTS-1:0] positive;
+    logic [PORTS-1:0] spare;
 
     always_comb begin
       for (int o = 0; o < PORTS; o++) begin
         positive[o] = granted[o] ? credit[o][1] : credit[o][0];
-        available[o] = !out_block[o] && (positive[o] || out_credit[o]);
+        spare[o] = granted[o] ? credit[o][2] : credit[o][1];
+      end
+    end
+
+    // Last credit kept for a final flit
+    // A pair is admitted with two credits, or with one if its oldest flit is final. Both outcomes of an
+    // arriving credit are prepared, so out_credit, which enters without a flop, only drives a mux select.
+    always_comb begin
+      for (int i = 0; i < PORTS; i++) begin
+        for (int o = 0; o < PORTS; o++) begin
+          admitted[i][o] = !out_block[o] && (out_credit[o] ? positive[o] || final_pending[i][o]
+                                                           : spare[o] || (positive[o] && final_pending[i][o]));
+        end
       end
     end
 
@@ -58,7 +73,7 @@
       end
     end
   end else begin : g_block
-    assign available = ~out_block;
+    assign admitted = {PORTS{~out_block}};
   end
 
   // Qualified requests
@@ -66,7 +81,7 @@
 
   always_comb begin
     for (int i = 0; i < PORTS; i++) begin
-      qualified[i] = request[i] & available;
+      qualified[i] = request[i] & admitted[i];
     end
   end
 
