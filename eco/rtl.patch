--- a/rtl/top/hpu_lane.sv
+++ b/rtl/top/hpu_lane.sv
@@ -136,6 +136,7 @@
   logic        write_found;
   logic [7:0]  write_grant;
   logic [2:0]  write_index;
+  logic        duplicate_hit;
 
   // RESPONSE CAPTURE
   always_ff @(posedge clk) begin
@@ -475,9 +476,14 @@
     .grant_index (write_index)
   );
 
+  // A merged duplicate takes bit 57 of its source's word as its hit. An
+  // insert that did not fail has its key in the table, so its duplicates
+  // report the key as present.
+  assign duplicate_hit = entry_hit[write_index] || (entry_build[write_index] && !entry_fail[write_index]);
+
   assign reorder_write_enable = write_found;
   assign reorder_write_addr   = entry_vector[write_index];
-  assign reorder_write_data   = {7'd0, entry_hit[write_index], entry_build_row[write_index],
+  assign reorder_write_data   = {6'd0, duplicate_hit, entry_hit[write_index], entry_build_row[write_index],
                                  entry_row[write_index]};
 
   always_ff @(posedge clk) begin
--- a/rtl/top/hpu_output.sv
+++ b/rtl/top/hpu_output.sv
@@ -139,9 +139,9 @@
 
   // FAN-BACK
   // A merged lane holds its source lane in the build row field and takes the
-  // source's hit and build row. Inactive lanes report zero.
+  // source's duplicate hit (bit 57) and build row. Inactive lanes report zero.
   always_comb begin
-    logic [56:0]  own_word;           // bits 63:57 of the word are spare
+    logic [56:0]  own_word;           // bits 63:58 of the word are spare
     logic [24:0]  answer;             // {hit, build row} of the lane or its source
     logic [2:0]   source;
     logic [7:0]   hit;
@@ -154,7 +154,7 @@
       answer   = own_word[56:32];
       for (int i = 0; i < j; i++) begin
         if (source == 3'(i)) begin
-          answer = reorder_read_data[64*i + 32 +: 25];
+          answer = {reorder_read_data[64*i + 57], reorder_read_data[64*i + 32 +: 24]};
         end
       end
       hit[j]                = read_mask[j] && answer[24];
