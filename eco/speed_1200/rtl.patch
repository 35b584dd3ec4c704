--- a/rtl/lpm_slice.sv
+++ b/rtl/lpm_slice.sv
@@ -26,6 +26,7 @@
   localparam int BANKS = (KEYS + 1) / 2;
   localparam int FIELD_WIDTH = (128 / KEYS < 16) ? 128 / KEYS : 16;
 
+  logic             reset_q;           // low in reset
   logic [11:1]      stage_valid;
 
   // Stage 1
@@ -110,9 +111,17 @@
   logic             behavior_write;
   logic             member_write;
 
+  // SLICE RESET
+  // The reset is registered here, beside its loads, on the slice's own gated clock. The tap gate passes
+  // every edge while core_reset_n or the spine's registered copy is low, and both registers sample the
+  // same core_reset_n at each edge that it passes, so reset_q equals the spine's copy in every cycle.
+  always_ff @(posedge clk) begin
+    reset_q <= rst_n;
+  end
+
   // VALID PIPELINE
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!reset_q) begin
       stage_valid <= '0;
     end else begin
       stage_valid <= {stage_valid[10:1], req_valid};
@@ -137,7 +146,7 @@
     .BANKS (BANKS)
   ) u_write_control (
     .clk             (clk),
-    .rst_n           (rst_n),
+    .rst_n           (reset_q),
     .test_mode       (test_mode),
     .req_valid       (req_valid),
     .wr_valid        (wr_valid),
--- a/rtl/lpm_top.sv
+++ b/rtl/lpm_top.sv
@@ -28,10 +28,7 @@
   output logic [31:0]  ring_out_data,
   input  logic         scan_en,
   input  logic         test_mode,
-  // Bits 19:16 feed the spine chains, which are stitched after synthesis.
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [19:0]  scan_in,
-  // verilator lint_on UNUSEDSIGNAL
   output logic [19:0]  scan_out
 );
 
@@ -60,6 +57,12 @@
   logic [7:0]   wr_addr [4];
   logic [127:0] wr_data [4];
   logic [3:0]   wr_done;
+  // Bit 19 of each is on ring_clk, the others on clk.
+  // verilator lint_off MULTIDRIVEN
+  logic [19:0]  scan_in_q;             // chain heads beside the pins
+  logic [19:0]  scan_out_q;            // chain tails beside the pins
+  // verilator lint_on MULTIDRIVEN
+  logic [15:0]  slice_scan_out;
 
   // RESET SYNCHRONIZERS
   lpm_reset_sync u_core_reset (
@@ -153,7 +156,7 @@
 
   lpm_slice u_slice0 (
     .clk(slice_clk[0]),
-    .rst_n(slice_reset_n[0]),
+    .rst_n(core_reset_n),
     .req_valid(slice_req_valid[0]),
     .req_data(slice_req_data[0]),
     .res_valid(slice_res_valid[0]),
@@ -165,8 +168,8 @@
     .wr_done(wr_done[0]),
     .scan_en(scan_en),
     .test_mode(test_mode),
-    .scan_in(scan_in[3:0]),
-    .scan_out(scan_out[3:0])
+    .scan_in(scan_in_q[3:0]),
+    .scan_out(slice_scan_out[3:0])
   );
 
   // PIPELINE 1
@@ -213,7 +216,7 @@
 
   lpm_slice u_slice1 (
     .clk(slice_clk[1]),
-    .rst_n(slice_reset_n[1]),
+    .rst_n(core_reset_n),
     .req_valid(slice_req_valid[1]),
     .req_data(slice_req_data[1]),
     .res_valid(slice_res_valid[1]),
@@ -225,8 +228,8 @@
     .wr_done(wr_done[1]),
     .scan_en(scan_en),
     .test_mode(test_mode),
-    .scan_in(scan_in[7:4]),
-    .scan_out(scan_out[7:4])
+    .scan_in(scan_in_q[7:4]),
+    .scan_out(slice_scan_out[7:4])
   );
 
   // PIPELINE 2
@@ -273,7 +276,7 @@
 
   lpm_slice u_slice2 (
     .clk(slice_clk[2]),
-    .rst_n(slice_reset_n[2]),
+    .rst_n(core_reset_n),
     .req_valid(slice_req_valid[2]),
     .req_data(slice_req_data[2]),
     .res_valid(slice_res_valid[2]),
@@ -285,8 +288,8 @@
     .wr_done(wr_done[2]),
     .scan_en(scan_en),
     .test_mode(test_mode),
-    .scan_in(scan_in[11:8]),
-    .scan_out(scan_out[11:8])
+    .scan_in(scan_in_q[11:8]),
+    .scan_out(slice_scan_out[11:8])
   );
 
   // PIPELINE 3
@@ -333,7 +336,7 @@
 
   lpm_slice u_slice3 (
     .clk(slice_clk[3]),
-    .rst_n(slice_reset_n[3]),
+    .rst_n(core_reset_n),
     .req_valid(slice_req_valid[3]),
     .req_data(slice_req_data[3]),
     .res_valid(slice_res_valid[3]),
@@ -345,13 +348,26 @@
     .wr_done(wr_done[3]),
     .scan_en(scan_en),
     .test_mode(test_mode),
-    .scan_in(scan_in[15:12]),
-    .scan_out(scan_out[15:12])
+    .scan_in(scan_in_q[15:12]),
+    .scan_out(slice_scan_out[15:12])
   );
 
-  // SPINE SCAN OUTPUTS
-  // Chains 16 to 18 (clk) and 19 (ring_clk) run through the spine flops and are
-  // stitched after synthesis, which replaces these ties.
-  assign scan_out[19:16] = 4'b0000;
+  // SCAN PIPELINE
+  // Every chain starts and ends in a register beside its east pin, so the wires across the die are
+  // whole-cycle paths in functional mode. Chains 16 to 18 (clk) and 19 (ring_clk) run through the
+  // spine flops, which the layout flow stitches between scan_in_q and scan_out_q in place of the
+  // direct hop here.
+  always_ff @(posedge clk) begin
+    scan_in_q[18:0] <= scan_in[18:0];
+    scan_out_q[15:0] <= slice_scan_out;
+    scan_out_q[18:16] <= scan_in_q[18:16];
+  end
+
+  always_ff @(posedge ring_clk) begin
+    scan_in_q[19] <= scan_in[19];
+    scan_out_q[19] <= scan_in_q[19];
+  end
+
+  assign scan_out = scan_out_q;
 
 endmodule
