diff -ruN a/model/tsu_model.py b/model/tsu_model.py
--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -45,9 +45,11 @@
     0x068: (1, "corrected"),
     0x06C: (1, "uncorrectable"),
 }
+UNCORRECTABLE_TABLES = {0x070: 0, 0x074: 1}
+COLD_FLAG = 4
 CLK_REGISTERS = {
     CONTROL, CONTROL_ACTIVE, STAGE_ENTRY, *STAGE_DATA, STAGE_INJECT,
-    STAGE_PUSH, COMMIT, STAGE_COUNT, *COUNTERS,
+    STAGE_PUSH, COMMIT, STAGE_COUNT, *COUNTERS, *UNCORRECTABLE_TABLES,
 }
 
 CONTROL_ECC = 1 << 0
@@ -239,6 +241,7 @@
             {"corrected": 0, "uncorrectable": 0, "window_drops": 0, "phase_drops": 0}
             for _ in range(2)
         ]
+        self.uncorrectable_tables = [0, 0]
         self.commit_running = False
         self.commit_valid = False
         self.commit_slots = 0
@@ -300,6 +303,9 @@
         elif offset in COUNTERS:
             pipe, name = COUNTERS[offset]
             self.counters[pipe][name] = 0
+        elif offset in UNCORRECTABLE_TABLES:
+            pipe = UNCORRECTABLE_TABLES[offset]
+            self.uncorrectable_tables[pipe] &= ~value
         return True
 
     def read(self, offset):
@@ -329,6 +335,8 @@
         if offset in COUNTERS:
             pipe, name = COUNTERS[offset]
             return self.counters[pipe][name]
+        if offset in UNCORRECTABLE_TABLES:
+            return self.uncorrectable_tables[UNCORRECTABLE_TABLES[offset]]
         return 0
 
     def push_entry(self, target, index, data, inject=0):
@@ -405,6 +413,8 @@
                 out.hot[pipe][target] = result
             self._count(pipe, "corrected", result.corrected, COUNT_LIMIT)
             self._count(pipe, "uncorrectable", result.uncorrectable, COUNT_LIMIT)
+            if result.uncorrectable:
+                self.uncorrectable_tables[pipe] |= 1 << (COLD_FLAG if target == COLD_TARGET else target)
 
         # Handshake
         readies = [request.commit_ready for request in inputs]
@@ -671,6 +681,7 @@
     tsu.counters[0]["uncorrectable"] = COUNT_LIMIT
     single_lookup(tsu, 0, COLD_TARGET, 0x0FF)
     test.expect(tsu.read(0x064) == COUNT_LIMIT, "error counter saturates")
+    test.expect(tsu.read(0x070) == 1 << COLD_FLAG, "cold flag set with the counter saturated")
     tsu.counters[0]["phase_drops"] = DROP_LIMIT
     if tsu.cycle & 1 == 0:
         tsu.step()
@@ -685,6 +696,26 @@
     test.expect(tsu.read(0x054) == 1 and tsu.read(0x05C) == 0, "window drop only")
 
 
+def test_uncorrectable_tables(test):
+    tsu = Tsu()
+    tsu.push_entry(1, 0x010, 5, inject_value((3, 9)))
+    tsu.push_entry(COLD_TARGET, 0x020, 6, inject_value((), (2, 7)))
+    run_commit(tsu, CONTROL_ECC | all_live())
+    test.expect(tsu.read(0x070) == 0 and tsu.read(0x074) == 0, "flags clear after reset")
+    single_lookup(tsu, 0, 1, 0x010)
+    test.expect(tsu.read(0x070) == 0b00010 and tsu.read(0x074) == 0, "hot table 1 flagged on pipe 0")
+    single_lookup(tsu, 1, COLD_TARGET, 0x020)
+    test.expect(tsu.read(0x074) == 1 << COLD_FLAG, "cold table flagged on pipe 1")
+    test.expect(tsu.write(0x064, 0) and tsu.read(0x070) == 0b00010, "a counter write leaves the flags")
+    test.expect(tsu.write(0x070, 0b11101) and tsu.read(0x070) == 0b00010, "a write of 0 leaves a flag")
+    test.expect(tsu.write(0x070, 0b00010) and tsu.read(0x070) == 0, "a write of 1 clears a flag")
+    test.expect(tsu.read(0x074) == 1 << COLD_FLAG, "the other pipe's flags stay")
+    tsu.assert_reset()
+    test.expect(tsu.read(0x074) is None, "ERROR in reset")
+    tsu.release_reset()
+    test.expect(tsu.read(0x074) == 0, "reset clears the flags")
+
+
 def test_reset(test):
     tsu = Tsu()
     for index in range(10):
@@ -757,8 +788,8 @@
 
 def selftest():
     test = SelfTest()
-    for case in (test_code, test_injection, test_commit, test_batch_rules, test_reset,
-                 test_throughput):
+    for case in (test_code, test_injection, test_commit, test_batch_rules, test_uncorrectable_tables,
+                 test_reset, test_throughput):
         try:
             case(test)
         except Exception:
