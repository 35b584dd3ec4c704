--- a/rtl/lpm_flow_hash.sv
+++ b/rtl/lpm_flow_hash.sv
@@ -1,16 +1,18 @@
-// CRC-32 flow hash, of which only the member slot bits are built.
+// CRC-32 flow hash, of which only the four groups of member slot bits are built.
 module lpm_flow_hash (
   input  logic         clk,
   input  logic         stage1_valid,
   input  logic         stage2_valid,
   input  logic [275:0] message,        // stage 1, {dst, src, flow}
-  output logic [2:0]   slot            // stage 3, hash bits 2:0
+  input  logic [1:0]   select,         // stage 1
+  output logic [2:0]   slot            // stage 3, hash bits 8*select+2 to 8*select
 );
 
   localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
   localparam int MESSAGE_BITS = 276;
   localparam int PARTS = 4;
   localparam int PART_BITS = MESSAGE_BITS / PARTS;
+  localparam int HIGH_BITS = 9;
 
   // Message bits that reach register bit bit_index, starting from a zero register.
   function automatic logic [MESSAGE_BITS-1:0] message_mask(input logic [4:0] bit_index);
@@ -34,9 +36,14 @@
 
   localparam logic [31:0] SEED_RESIDUE = seed_residue();
 
-  logic [3*PARTS-1:0] partial_next;
-  logic [3*PARTS-1:0] partial;         // stage 2
-  logic [2:0]         slot_next;
+  logic [3*PARTS-1:0]         partial_next;
+  logic [3*PARTS-1:0]         partial;                 // stage 2, hash bits 2:0
+  logic [HIGH_BITS*PARTS-1:0] partial_high_next;
+  logic [HIGH_BITS*PARTS-1:0] partial_high;            // stage 2, hash bits 10:8, 18:16, 26:24
+  logic [1:0]                 select_stage2;
+  logic [2:0]                 hash_low;
+  logic [HIGH_BITS-1:0]       hash_high;
+  logic [2:0]                 slot_next;
 
   // PARITY TREES
   for (genvar b = 0; b < 3; b++) begin : gen_slot_bit
@@ -46,13 +53,37 @@
       assign partial_next[b*PARTS+part] = ^(message[part*PART_BITS +: PART_BITS] & MASK[part*PART_BITS +: PART_BITS]);
     end
 
-    assign slot_next[b] = SEED_RESIDUE[b] ^ (^partial[b*PARTS +: PARTS]);
+    assign hash_low[b] = SEED_RESIDUE[b] ^ (^partial[b*PARTS +: PARTS]);
+  end
+
+  // Bit h of hash_high is hash bit 8*(h/3+1) + h%3.
+  for (genvar h = 0; h < HIGH_BITS; h++) begin : gen_high_bit
+    localparam int HASH_BIT = 8 * (h / 3 + 1) + h % 3;
+    localparam logic [MESSAGE_BITS-1:0] MASK = message_mask(5'(HASH_BIT));
+
+    for (genvar part = 0; part < PARTS; part++) begin : gen_part
+      assign partial_high_next[h*PARTS+part] = ^(message[part*PART_BITS +: PART_BITS] & MASK[part*PART_BITS +: PART_BITS]);
+    end
+
+    assign hash_high[h] = SEED_RESIDUE[HASH_BIT] ^ (^partial_high[h*PARTS +: PARTS]);
+  end
+
+  // SLOT GROUP
+  always_comb begin
+    case (select_stage2)
+      2'd0: slot_next = hash_low;
+      2'd1: slot_next = hash_high[2:0];
+      2'd2: slot_next = hash_high[5:3];
+      default: slot_next = hash_high[8:6];
+    endcase
   end
 
   // STAGE REGISTERS
   always_ff @(posedge clk) begin
     if (stage1_valid) begin
       partial <= partial_next;
+      partial_high <= partial_high_next;
+      select_stage2 <= select;
     end
   end
 
--- a/rtl/lpm_bucket_select.sv
+++ b/rtl/lpm_bucket_select.sv
@@ -9,6 +9,7 @@
   input  logic         bucket_write,
   input  logic [7:0]   hold_addr,
   input  logic [31:0]  hold_data,
+  output logic [1:0]   hash_select,    // stage 1, no reset, kept through resets
   output logic         entry_valid,    // stage 3
   output logic [7:0]   pointer         // stage 3
 );
@@ -27,6 +28,7 @@
   always_ff @(posedge clk) begin
     if (config_write) begin
       offset <= hold_data[6:0];
+      hash_select <= hold_data[8:7];
     end
   end
 
--- a/rtl/lpm_slice.sv
+++ b/rtl/lpm_slice.sv
@@ -33,6 +33,7 @@
   logic [127:0]     s1_dst;
   logic [2:0]       s1_algo;
   logic [8:0]       s1_tag;
+  logic [1:0]       s1_hash_select;
 
   // Stage 2
   logic [127:0]     s2_dst;
@@ -161,6 +162,7 @@
     .stage1_valid (stage_valid[1]),
     .stage2_valid (stage_valid[2]),
     .message      (s1_request[287:12]),
+    .select       (s1_hash_select),
     .slot         (s3_slot)
   );
 
@@ -175,6 +177,7 @@
     .bucket_write (bucket_write),
     .hold_addr    (hold_addr),
     .hold_data    (hold_data[31:0]),
+    .hash_select  (s1_hash_select),
     .entry_valid  (s3_entry_valid),
     .pointer      (s3_pointer)
   );
