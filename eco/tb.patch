--- a/tb/hpu_tb.sv
+++ b/tb/hpu_tb.sv
@@ -410,7 +410,8 @@
   endfunction
 
   function void lane_result(input accepted_t entry, input int lane, input logic seen_hit,
-                            input logic [23:0] seen_row, output logic hit, output logic [23:0] row);
+                            input logic [23:0] seen_row, output logic hit, output logic [23:0] row,
+                            output bit stored_here);
     logic [31:0] key = entry.data.key[32*lane +: 32];
     logic [23:0] own_row = entry.data.row[32*lane +: 24];
     int count;
@@ -418,6 +419,7 @@
     bit stored;
     longint winner;
 
+    stored_here = 1'b0;
     if (!entry.data.build) begin
       probe(key, hit, row, count, cut);
       reads += count;
@@ -431,6 +433,7 @@
       if (stored_winner.exists(key) && stored_winner[key] == entry.sequence_number) begin
         hit = 1'b0;
         row = own_row;
+        stored_here = 1'b1;
         stored_winner.delete(key);
       end else begin
         hit = 1'b1;
@@ -457,6 +460,7 @@
     reads += count;
     hit = 1'b0;
     row = stored ? own_row : 24'h0;
+    stored_here = stored;
     if (!stored) begin
       failed_inserts++;
       insert_fail = 1'b1;
@@ -466,28 +470,34 @@
   endfunction
 
   // Expected result of the oldest vector. Where two orders are allowed,
-  // the unit's own answer picks the one to check against.
+  // the unit's own answer picks the one to check against. stored marks the
+  // source lanes whose insert stored the key.
   function void expected(input accepted_t entry, input logic [7:0] seen_hit, input logic [191:0] seen_build_row,
-                         output logic [7:0] hit, output logic [191:0] build_row, output logic [255:0] probe_row);
+                         output logic [7:0] hit, output logic [191:0] build_row, output logic [255:0] probe_row,
+                         output logic [7:0] stored);
     int source;
     logic lane_hit;
     logic [23:0] lane_row;
+    bit lane_stored;
     hit = '0;
     build_row = '0;
     probe_row = '0;
+    stored = '0;
     for (int l = 0; l < LANES; l++) begin
       if (!entry.data.mask[l])
         continue;
       probe_row[32*l +: 32] = entry.data.row[32*l +: 32];
       source = source_lane(entry.data, l);
       if (source != l) begin
-        hit[l] = hit[source];
+        // From release 1.3 on, the key is in the table by the time the duplicate is considered.
+        hit[l] = stored[source] ? 1'b1 : hit[source];
         build_row[24*l +: 24] = build_row[24*source +: 24];
         continue;
       end
-      lane_result(entry, l, seen_hit[l], seen_build_row[24*l +: 24], lane_hit, lane_row);
+      lane_result(entry, l, seen_hit[l], seen_build_row[24*l +: 24], lane_hit, lane_row, lane_stored);
       hit[l] = lane_hit;
       build_row[24*l +: 24] = lane_row;
+      stored[l] = lane_stored;
     end
   endfunction
 
@@ -701,6 +711,11 @@
   bit held_valid = 1'b0;
   logic [464:0] held_fields;
 
+  // LAST DELIVERED RESULT
+  logic [7:0] delivered_hit = '0;
+  logic [191:0] delivered_build_row = '0;
+  logic [255:0] delivered_probe_row = '0;
+
   longint output_cycles [$];       // delivery cycle of each vector while measuring
   bit measuring = 1'b0;
   longint no_accept_after = -1;    // no input transfer is allowed from this cycle on
@@ -710,15 +725,25 @@
   endfunction
 
   // SCOREBOARD
+  function automatic string merged_label(input vector_t vector, input int lane, input logic [7:0] hit,
+                                         input logic [7:0] stored);
+    int source = model.source_lane(vector, lane);
+    string outcome = !vector.build ? "" :
+                     stored[source] ? ", which stored the key" :
+                     hit[source] ? ", which found the key" : ", whose insert failed";
+    return $sformatf("merged onto lane %0d%s", source, outcome);
+  endfunction
+
   function automatic void check_result(input accepted_t entry, input longint cycle);
     vector_t vector = entry.data;
     logic [7:0] expect_hit;
     logic [191:0] expect_build_row;
     logic [255:0] expect_probe_row;
+    logic [7:0] expect_stored;
     string detail = "";
     bit bad = 1'b0;
 
-    model.expected(entry, out_hit, out_build_row, expect_hit, expect_build_row, expect_probe_row);
+    model.expected(entry, out_hit, out_build_row, expect_hit, expect_build_row, expect_probe_row, expect_stored);
     if (out_build !== vector.build || out_mask !== vector.mask) begin
       bad = 1'b1;
       detail = $sformatf("%s\n  out_build %b out_mask %b, expected %b %b", detail, out_build, out_mask,
@@ -732,7 +757,7 @@
                            detail, l, vector.key[32*l +: 32],
                            !vector.mask[l] ? "inactive" :
                            model.source_lane(vector, l) == l ? "source" :
-                           $sformatf("merged onto lane %0d", model.source_lane(vector, l)),
+                           merged_label(vector, l, expect_hit, expect_stored),
                            out_hit[l], out_build_row[24*l +: 24], out_probe_row[32*l +: 32], expect_hit[l],
                            expect_build_row[24*l +: 24], expect_probe_row[32*l +: 32]);
       end
@@ -826,6 +851,9 @@
       if (model.expect_queue.size() == 0)
         fail("out_valid is 1 with no vector outstanding");
       else if (out_ready) begin
+        delivered_hit = out_hit;
+        delivered_build_row = out_build_row;
+        delivered_probe_row = out_probe_row;
         check_result(model.expect_queue.pop_front(), edge_cycle);
         model.delivered_vectors++;
         last_output_cycle = edge_cycle;
@@ -2702,6 +2730,157 @@
       check_counters("at the end of the switching run");
     endtask
 
+    // MERGED DUPLICATES OF INSERTS
+    // One vector alone, checked lane by lane against the stated results, and
+    // PROBES grown by the source lanes' reads alone.
+    task lone_vector(input vector_t vector, input logic [7:0] hit, input logic [191:0] build_row,
+                     input string when);
+      vector_t burst [$];
+      logic [255:0] probe_row = '0;
+      longint delivered = model.delivered_vectors;
+      for (int l = 0; l < LANES; l++)
+        if (vector.mask[l])
+          probe_row[32*l +: 32] = vector.row[32*l +: 32];
+      burst.push_back(vector);
+      exact_burst(burst, when);
+      if (model.delivered_vectors != delivered + 1)
+        fail($sformatf("%0d results delivered %s, expected 1", model.delivered_vectors - delivered, when));
+      if (delivered_hit !== hit || delivered_build_row !== build_row || delivered_probe_row !== probe_row)
+        fail($sformatf("result %s: out_hit %b, out_build_row %h, out_probe_row %h, expected %b, %h, %h", when,
+                       delivered_hit, delivered_build_row, delivered_probe_row, hit, build_row, probe_row));
+    endtask
+
+    function vector_t keyed_vector(input logic build, input logic [7:0] mask, input logic [31:0] keys [LANES]);
+      vector_t vector = model.blank_vector(build, mask);
+      for (int l = 0; l < LANES; l++)
+        vector = model.with_lane(vector, l, keys[l], build ? model.fresh_row() : model.random32());
+      return vector;
+    endfunction
+
+    task expect_failures(input logic [31:0] failed_inserts, input logic [31:0] status, input string when);
+      expect_register(ADDR_FAILED_INSERTS, failed_inserts, {"FAILED_INSERTS ", when});
+      expect_register(ADDR_STATUS, status, {"STATUS ", when});
+    endtask
+
+    // A stored source and a failed one both report hit 0 and, with in_row[23:0]
+    // = 0, build row 0. Their duplicates differ, and so do STATUS,
+    // FAILED_INSERTS and later probes.
+    task run_merged_duplicates();
+      logic [31:0] keys [LANES];
+      logic [31:0] fill [$];
+      logic [31:0] a;
+      logic [31:0] b;
+      logic [31:0] c;
+      logic [31:0] d;
+      logic [31:0] e;
+      logic [31:0] f;
+      logic [31:0] g;
+      logic [31:0] h;
+      logic [31:0] x;
+      logic [31:0] y;
+      logic [31:0] other;
+      logic [23:0] e_row;
+      logic [23:0] g_row;
+      logic [191:0] rows;
+      vector_t vector;
+
+      expect_failures(0, 0, "before the merged duplicate cases");
+
+      // Stored source with build row 0, an inactive lower lane of the same key
+      a = model.key_at(1, 20);
+      b = model.key_at(2, 21);
+      c = model.key_at(3, 22);
+      d = model.key_at(4, 23);
+      keys = '{a, a, b, a, c, a, a, d};
+      vector = keyed_vector(1'b1, 8'b1111_1110, keys);
+      vector.row[32*1 +: 24] = 24'h0;
+      rows = '0;
+      rows[24*2 +: 24] = vector.row[32*2 +: 24];
+      rows[24*4 +: 24] = vector.row[32*4 +: 24];
+      rows[24*7 +: 24] = vector.row[32*7 +: 24];
+      lone_vector(vector, 8'b0110_1000, rows, "for duplicates of a stored insert with build row 0");
+      expect_failures(0, 0, "after a stored insert with build row 0");
+
+      // Stored source in lane 0
+      e = model.key_at(5, 24);
+      keys = '{e, e, e, e, e, e, e, e};
+      vector = keyed_vector(1'b1, 8'b1000_0111, keys);
+      e_row = vector.row[23:0];
+      for (int l = 0; l < LANES; l++)
+        rows[24*l +: 24] = vector.mask[l] ? e_row : 24'h0;
+      lone_vector(vector, 8'b1000_0110, rows, "for duplicates of a stored insert in lane 0");
+
+      // Probe
+      f = model.key_at(6, 25);
+      keys = '{e, a, a, e, f, f, a, e};
+      vector = keyed_vector(1'b0, 8'hFF, keys);
+      rows = {e_row, 24'h0, 24'h0, 24'h0, e_row, 24'h0, 24'h0, e_row};
+      lone_vector(vector, 8'b1100_1111, rows, "for duplicates in a probe of stored keys");
+
+      // Present sources, and a stored one
+      g = model.key_at(7, 26);
+      keys = '{a, e, g, a, e, g, g, a};
+      vector = keyed_vector(1'b1, 8'b0111_1011, keys);
+      g_row = vector.row[32*5 +: 24];
+      rows = {24'h0, g_row, g_row, e_row, 24'h0, 24'h0, e_row, 24'h0};
+      lone_vector(vector, 8'b0101_1011, rows, "for duplicates of present keys");
+      expect_failures(0, 0, "after inserts of present keys");
+
+      // Source finds no overflow row: rows 0 to 63 of bank 8 take all 64, and
+      // row 64 is full without a link.
+      fill.delete();
+      for (int r = 0; r < 64; r++)
+        for (int k = 0; k < 3; k++)
+          fill.push_back(model.key_at(8, r));
+      fill.push_back(model.key_at(8, 64));
+      fill.push_back(model.key_at(8, 64));
+      insert_keys(fill);
+      wait_idle("after the bank 8 fill");
+      if (model.overflow_used[8] != OVERFLOW_ROWS || model.failed_inserts != 0)
+        fail("bench model did not fill the bank 8 overflow area without a failed insert");
+      expect_failures(0, 0, "after the bank 8 fill");
+      x = model.key_at(8, 64);
+      h = model.key_at(9, 27);
+      other = model.key_at(10, 28);
+      keys = '{h, x, x, x, x, other, x, h};
+      vector = keyed_vector(1'b1, 8'b1111_1101, keys);
+      rows = '0;
+      rows[24*0 +: 24] = vector.row[32*0 +: 24];
+      rows[24*5 +: 24] = vector.row[32*5 +: 24];
+      rows[24*7 +: 24] = vector.row[32*0 +: 24];
+      lone_vector(vector, 8'b1000_0000, rows, "for duplicates of an insert that found no overflow row");
+      expect_failures(1, 32'h2, "after a failed insert with duplicates");
+
+      // Source cut at 16 buckets, with build row 0
+      fill.delete();
+      for (int i = 0; i < 32; i++)
+        fill.push_back(model.key_at(11, 30));
+      insert_keys(fill);
+      wait_idle("after the bank 11 chain");
+      expect_failures(1, 32'h2, "after the bank 11 chain");
+      y = model.key_at(11, 30);
+      other = model.key_at(12, 31);
+      keys = '{y, y, y, y, y, other, y, y};
+      vector = keyed_vector(1'b1, 8'b0011_0011, keys);
+      vector.row[23:0] = 24'h0;
+      rows = '0;
+      rows[24*5 +: 24] = vector.row[32*5 +: 24];
+      lone_vector(vector, 8'h00, rows, "for duplicates of a cut insert with build row 0");
+      expect_failures(2, 32'h6, "after a cut insert with duplicates");
+
+      // Probe of the failed keys and of the one stored with row 0
+      keys = '{x, y, x, a, y, a, x, a};
+      vector = keyed_vector(1'b0, 8'hFF, keys);
+      lone_vector(vector, 8'b1010_1000, '0, "for probes of failed keys and of a key stored with row 0");
+      expect_failures(2, 32'h6, "after probes of failed keys");
+
+      reg_write(ADDR_STATUS, 32'h0000_0006);
+      model.insert_fail = 1'b0;
+      model.chain_cut = 1'b0;
+      clear_table("after the merged duplicate cases");
+      check_counters("after the merged duplicate cases");
+    endtask
+
     // REVIEW CASES RUN
     task run_review();
       logic [31:0] hot [$];
@@ -2717,6 +2896,8 @@
       vector_t burst [$];
       int bank;
 
+      run_merged_duplicates();
+
       // Pairs of lanes meet in four banks in every cycle of a burst, and the
       // second request of each pair must be queued, not retried. Inserts
       // follow each other, so reads wait behind write-backs.
