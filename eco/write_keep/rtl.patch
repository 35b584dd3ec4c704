diff -ru a/rtl/lpm_ring_node.sv b/rtl/lpm_ring_node.sv
--- a/rtl/lpm_ring_node.sv
+++ b/rtl/lpm_ring_node.sv
@@ -11,6 +11,9 @@
   output logic         out_first,
   output logic [31:0]  out_data,
 
+  // CORE RESET
+  input  logic         core_reset_n,    // clk domain
+
   // HANDSHAKE
   input  logic         acknowledge,     // clk domain
   input  logic         core_busy,       // clk domain
@@ -27,6 +30,7 @@
 
   logic        acknowledge_seen;
   logic        busy_seen;
+  logic        core_reset_seen_n;
   logic        header;
   logic        body_word;
   logic        claimed;
@@ -59,6 +63,15 @@
     .level_out(busy_seen)
   );
 
+  // This synchronizer has no reset, so that it follows the core's reset during a
+  // ring reset as well.
+  lpm_bit_sync u_core_reset_sync (
+    .clk(ring_clk),
+    .reset_n(1'b1),
+    .level_in(core_reset_n),
+    .level_out(core_reset_seen_n)
+  );
+
   // WORD DECODE
   assign header = in_valid && in_first;
   assign body_word = in_valid && !in_first;
@@ -121,9 +134,12 @@
   end
 
   // WRITE REQUEST
+  // A ring reset keeps the request of an accepted write, so that the core can issue
+  // it again after a later core reset. The request clears only while the ring is in
+  // reset and the synchronizer reads the core in reset, as at power-up.
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
-      request <= 1'b0;
+      request <= request && core_reset_seen_n;
     end else begin
       request <= accept || (request && !acknowledge_seen);
     end
diff -ru a/rtl/lpm_top.sv b/rtl/lpm_top.sv
--- a/rtl/lpm_top.sv
+++ b/rtl/lpm_top.sv
@@ -86,6 +86,7 @@
     .out_valid(ring_out_valid),
     .out_first(ring_out_first),
     .out_data(ring_out_data),
+    .core_reset_n(core_reset_n),
     .acknowledge(acknowledge),
     .core_busy(core_busy),
     .request(ring_request),
