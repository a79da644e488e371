--- a/rtl/top/hpu_lane.sv
+++ b/rtl/top/hpu_lane.sv
@@ -477,7 +477,7 @@
 
   assign reorder_write_enable = write_found;
   assign reorder_write_addr   = entry_vector[write_index];
-  assign reorder_write_data   = {7'd0, entry_hit[write_index], entry_build_row[write_index],
+  assign reorder_write_data   = {6'd0, entry_fail[write_index], entry_hit[write_index], entry_build_row[write_index],
                                  entry_row[write_index]};
 
   always_ff @(posedge clk) begin
--- a/rtl/top/hpu_output.sv
+++ b/rtl/top/hpu_output.sv
@@ -139,22 +139,29 @@
 
   // FAN-BACK
   // A merged lane holds its source lane in the build row field and takes the
-  // source's hit and build row. Inactive lanes report zero.
+  // source's build row. Its hit is the source's hit, or in a build vector
+  // the source's insert not failed (bit 57), since the key is in the table
+  // by then. Inactive lanes report zero.
   always_comb begin
-    logic [56:0]  own_word;           // bits 63:57 of the word are spare
+    logic [56:0]  own_word;           // bit 57 is the failure flag, bits 63:58 are spare
     logic [24:0]  answer;             // {hit, build row} of the lane or its source
     logic [2:0]   source;
+    logic [6:0]   duplicate_hit;      // what a merged lane takes from each source as its hit
     logic [7:0]   hit;
     logic [255:0] probe_row;
     logic [191:0] build_row;
 
+    for (int i = 0; i < 7; i++) begin
+      duplicate_hit[i] = reorder_read_data[64*i + 56] || (read_build && !reorder_read_data[64*i + 57]);
+    end
+
     for (int j = 0; j < 8; j++) begin
       own_word = reorder_read_data[64*j +: 57];
       source   = read_merged[j] ? own_word[34:32] : 3'(j);
       answer   = own_word[56:32];
       for (int i = 0; i < j; i++) begin
         if (source == 3'(i)) begin
-          answer = reorder_read_data[64*i + 32 +: 25];
+          answer = {duplicate_hit[i], reorder_read_data[64*i + 32 +: 24]};
         end
       end
       hit[j]                = read_mask[j] && answer[24];
