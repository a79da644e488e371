--- a/model/hpu_model.py
+++ b/model/hpu_model.py
@@ -153,6 +153,7 @@
         hit = [0] * LANES
         probe_row = [0] * LANES
         build_row = [0] * LANES
+        stored = [False] * LANES
 
         for lane in range(LANES):
             if not (mask >> lane) & 1:
@@ -164,8 +165,9 @@
                 if (mask >> other) & 1 and keys[other] == keys[lane]:
                     source = other
                     break
+            # From release 1.3 on, a duplicate of a stored insert finds its key in the table.
             if source != lane:
-                hit[lane] = hit[source]
+                hit[lane] = 1 if stored[source] else hit[source]
                 build_row[lane] = build_row[source]
                 continue
 
@@ -178,6 +180,7 @@
                 build_row[lane] = data
             elif status == INSERTED:
                 build_row[lane] = data
+                stored[lane] = True
             elif status == FULL:
                 self.insert_fail = True
                 self.failed_inserts += 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -73,7 +73,7 @@
     keys = [11, 22, 11, 22, 33, 22, 44, 11]
     rows = [0x1000000 + lane for lane in range(8)]
     build = unit.vector(1, ALL_LANES, keys, rows)
-    check(build[2] == [0] * 8, f"build hits {build[2]}")
+    check(build[2] == [0, 0, 1, 1, 0, 1, 0, 1], f"build hits {build[2]}")
     check(build[4] == [0, 1, 0, 1, 4, 1, 6, 0], f"build rows {build[4]}")
     check(unit.probes == 4, f"{unit.probes} bucket reads for four distinct keys")
 
@@ -89,6 +89,59 @@
     check(probe[2][2] == 1 and probe[4][2] == 1, "lane 2 merged onto an inactive lane")
 
 
+def test_duplicate_of_stored_insert():
+    unit = hm.Hpu()
+    keys = [7, 7, 8, 7, 9, 7, 7, 10]
+    rows = [0x11000000, 0x5A000000, 0x2, 0x3, 0x4, 0x5, 0x6, 0x7]
+    build = unit.vector(1, 0b11111110, keys, rows)
+    check(build[2] == [0, 0, 0, 1, 0, 1, 1, 0], f"build hits {build[2]}")
+    check(build[4] == [0, 0, 2, 0, 4, 0, 0, 7], f"build rows {build[4]}")
+    check(build[3] == [0] + rows[1:], "merged lanes must keep their own probe row")
+    check(unit.probes == 4, f"{unit.probes} bucket reads for four distinct keys")
+    check(unit.failed_inserts == 0 and not unit.insert_fail, "insert with build row 0 counted as failed")
+
+    probe = unit.vector(0, 0b1001, [7, 0, 0, 7, 0, 0, 0, 0], [0] * 8)
+    check(probe[2][:4] == [1, 0, 0, 1] and probe[4][:4] == [0] * 4, "key stored with build row 0 not found")
+
+    # the source finds the key present: unchanged
+    again = unit.vector(1, 0b111, [8, 7, 8, 0, 0, 0, 0, 0], [0x70, 0x71, 0x72] + [0] * 5)
+    check(again[2][:3] == [1, 1, 1] and again[4][:3] == [2, 0, 2], f"present-key inserts gave {again}")
+    check(unit.failed_inserts == 0, "present-key insert counted as a failure")
+
+
+def test_duplicate_of_failed_insert():
+    rows = range(65)
+    found = keys_in_bucket_set(list(rows) + [0x100, 0x200, 0x2A5, 0x300], 3)
+    chain = keys_in_bucket_set([0x2A5], 33)[0x2A5]
+    unit = hm.Hpu()
+    for row in rows:
+        for index, key in enumerate(found[row][:2 if row == 64 else 3]):
+            unit.vector(1, 0b1, [key] + [0] * 7, [row * 8 + index + 1] + [0] * 7)
+    check(unit.table.fill[0] == 64 and unit.failed_inserts == 0, "bank 0 overflow area not filled")
+
+    failed = found[64][2]
+    other, third = found[0x100][0], found[0x200][0]
+    before = unit.probes
+    result = unit.vector(1, 0b11111101, [other, failed, failed, failed, failed, third, failed, other],
+                         [0x901, 0x902, 0x903, 0x904, 0x905, 0x906, 0x907, 0x908])
+    check(result[2] == [0, 0, 0, 0, 0, 0, 0, 1], f"hits {result[2]} with a failed source")
+    check(result[4] == [0x901, 0, 0, 0, 0, 0x906, 0, 0x901], f"build rows {result[4]} with a failed source")
+    check(unit.probes - before == 3, "merged duplicates must not read")
+    check(unit.failed_inserts == 1 and unit.insert_fail and not unit.chain_cut, "failed source counted wrong")
+
+    for index, key in enumerate(chain[:32]):
+        unit.vector(1, 0b1, [key] + [0] * 7, [index + 1] + [0] * 7)
+    cut = [chain[32]] * 8
+    cut[5] = found[0x300][0]
+    result = unit.vector(1, 0b00110011, cut, [0xC3000000] + [0x1000 + lane for lane in range(1, 8)])
+    check(result[2] == [0] * 8, f"hits {result[2]} with a cut source")
+    check(result[4] == [0, 0, 0, 0, 0, 0x1005, 0, 0], f"build rows {result[4]} with a cut source")
+    check(unit.failed_inserts == 2 and unit.chain_cut, "cut source counted wrong")
+
+    probe = unit.vector(0, ALL_LANES, [failed, chain[32], failed, chain[0]] * 2, [0] * 8)
+    check(probe[2] == [0, 0, 0, 1] * 2 and probe[4] == [0, 0, 0, 1] * 2, "failed keys found in the table")
+
+
 def test_build_then_probe():
     unit = hm.Hpu()
     rng = np.random.default_rng(7)
@@ -188,6 +241,8 @@
     test_crc_key_bytes,
     test_home_bucket,
     test_duplicate_merge,
+    test_duplicate_of_stored_insert,
+    test_duplicate_of_failed_insert,
     test_build_then_probe,
     test_present_key_insert,
     test_overflow_full,
