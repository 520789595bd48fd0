diff -ruN a/tb/tsu_tb.sv b/tb/tsu_tb.sv
--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -108,10 +108,18 @@
   int    error_count = 0;
   int    watchdog_cycles = 200000;
 
+  // named checks, each printing PASS or FAIL with its name
+  string check_name = "";
+  int    check_errors_at = 0;
+  int    checks_passed = 0;
+
   // start of the error counters in the saturation run, which only a deposit from outside the bench can set
   logic [31:0] counter_start = '0;
   bit          counter_start_due = 1'b0;
 
+  // release 1.0 designs, which answer the uncorrectable-table registers with ERROR
+  bit base_design = 1'b0;
+
   localparam real HCLK_PERIOD = 2.0;
   localparam real HCLK_DRIVE  = 0.5;
   localparam real HCLK_SAMPLE = 1.8;
@@ -136,6 +144,7 @@
 
   function automatic void finish_bench();
     report_crossing_waits();
+    if (check_name != "") $display("FAIL check %s: the run stopped in it", check_name);
     $display("FIGURE cycles %0d", cycle);
     if (latency_longest[0] >= 0) $display("FIGURE latency_hot_cycles %0d", latency_longest[0]);
     if (latency_longest[1] >= 0) $display("FIGURE latency_cold_local_cycles %0d", latency_longest[1]);
@@ -156,6 +165,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("counter_start=%h", counter_start));
+    base_design = $test$plusargs("base_design");
     hclk_offset = 0.137 + 0.131 * (seed % 13);
     forever #(clk_period / 2.0) clk = ~clk;
   end
@@ -247,6 +257,8 @@
   longint exp_window_drops [2] = '{0, 0};
   longint exp_phase_drops [2] = '{0, 0};
   bit     counters_uncertain [2] = '{1'b0, 1'b0};
+  logic [TARGETS-1:0] exp_tables [2] = '{'0, '0};
+  logic [TARGETS-1:0] tables_uncertain [2] = '{'0, '0};
 
   bit commit_running = 1'b0;
   bit clk_domain_blocked = 1'b1;
@@ -264,6 +276,8 @@
       exp_window_drops[p] = 0;
       exp_phase_drops[p] = 0;
       counters_uncertain[p] = 1'b0;
+      exp_tables[p] = '0;
+      tables_uncertain[p] = '0;
     end
   endfunction
 
@@ -449,6 +463,9 @@
     if (count && ecc) begin
       count_up(exp_corrected[pipe], int'(primary[116:115]), 32);
       count_up(exp_uncorrectable[pipe], int'(primary[118:117]), 32);
+      if (primary[118:117] != 0) exp_tables[pipe][target] = 1'b1;
+      if (record.has_alt && (alternative[118:117] != 0) != (primary[118:117] != 0))
+        tables_uncertain[pipe][target] = 1'b1;
     end
     return record;
   endfunction
@@ -1208,7 +1225,7 @@
 
     // a transfer started in the first cycles after hresetn rises is held until the slave leaves reset
     settling = ahb_address_cycle[id] <= hclk_reset_end + 4;
-    if (!is_mapped(request.address) || request.size != 3'd2) begin
+    if (!register_mapped(request.address) || request.size != 3'd2) begin
       if (!settling && (ahb_wait_states[id] != 1 || ahb_okay_waits[id] != 0 || !ahb_error[id]))
         report_error($sformatf("access to unmapped 0x%03h (size %0d) had a data phase of %0d cycles, expected the two of ERROR",
                                request.address, request.size, ahb_wait_states[id] + 1));
@@ -1287,8 +1304,12 @@
 
   // Register accesses against the model
 
+  function automatic bit register_mapped(input logic [11:0] address);
+    return is_mapped(address) || (is_tables_register(address) && !base_design);
+  endfunction
+
   function automatic bit predict_error(input bit write, input logic [11:0] address, input logic [2:0] size);
-    if (!is_mapped(address) || size != 3'd2) return 1'b1;
+    if (!register_mapped(address) || size != 3'd2) return 1'b1;
     if (is_clk_register(address) && clk_domain_blocked) return 1'b1;
     if (!write) return 1'b0;
     if (address == REG_CONTROL && commit_running) return 1'b1;
@@ -1325,6 +1346,14 @@
       REG_P0_UNCORRECTABLE: exp_uncorrectable[0] = 0;
       REG_P1_CORRECTED:     exp_corrected[1] = 0;
       REG_P1_UNCORRECTABLE: exp_uncorrectable[1] = 0;
+      REG_P0_UNCORRECTABLE_TABLES: begin
+        exp_tables[0] &= ~value[TARGETS-1:0];
+        tables_uncertain[0] &= ~value[TARGETS-1:0];
+      end
+      REG_P1_UNCORRECTABLE_TABLES: begin
+        exp_tables[1] &= ~value[TARGETS-1:0];
+        tables_uncertain[1] &= ~value[TARGETS-1:0];
+      end
       default: ;
     endcase
   endfunction
@@ -1592,6 +1621,32 @@
       for (int i = 0; i < 8; i++) reg_write(addresses[i], sequence_random(), EXPECT_OKAY);
       for (int p = 0; p < 2; p++) counters_uncertain[p] = 1'b0;
     end
+    if (!base_design) check_tables(clear);
+  endtask
+
+  function automatic logic [11:0] tables_register(input int pipe);
+    return (pipe == 0) ? REG_P0_UNCORRECTABLE_TABLES : REG_P1_UNCORRECTABLE_TABLES;
+  endfunction
+
+  function automatic logic [11:0] uncorrectable_register(input int pipe);
+    return (pipe == 0) ? REG_P0_UNCORRECTABLE : REG_P1_UNCORRECTABLE;
+  endfunction
+
+  // uncorrectable-table flags against the model, cleared by random ones and by ones over every uncertain flag
+  task automatic check_tables(input bit clear);
+    logic [31:0] value;
+    logic [31:0] known;
+    for (int p = 0; p < 2; p++) begin
+      reg_read(tables_register(p), value, EXPECT_OKAY);
+      known = ~{{(32 - TARGETS){1'b0}}, tables_uncertain[p]};
+      if ((value & known) !== ({{(32 - TARGETS){1'b0}}, exp_tables[p]} & known))
+        report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%02h%s", tables_register(p), value,
+                               exp_tables[p], (tables_uncertain[p] != 0)
+                               ? $sformatf(" in the bits outside 0x%02h", tables_uncertain[p]) : ""));
+    end
+    if (clear)
+      for (int p = 0; p < 2; p++)
+        reg_write(tables_register(p), sequence_random() | {{(32 - TARGETS){1'b0}}, tables_uncertain[p]}, EXPECT_OKAY);
   endtask
 
   task automatic expect_nonzero_counters();
@@ -1606,17 +1661,19 @@
     if (value == 0) report_error("run left P1_PHASE_DROPS at zero");
   endtask
 
-  // directed lookups of one entry on both pipes
-  task automatic queue_lookup(input int target, input int index, input int line = -1);
-    for (int p = 0; p < 2; p++) begin
-      if (directed_tail[p][target] == 1024) begin
-        report_error("too many directed lookups queued");
-        return;
-      end
-      directed_index[p][target][directed_tail[p][target]] = index;
-      directed_line[p][target][directed_tail[p][target]] = line;
-      directed_tail[p][target]++;
+  // directed lookups of one entry on one pipe or both, where index -1 leaves the slot empty
+  task automatic queue_lookup_on(input int p, input int target, input int index, input int line = -1);
+    if (directed_tail[p][target] == 1024) begin
+      report_error("too many directed lookups queued");
+      return;
     end
+    directed_index[p][target][directed_tail[p][target]] = index;
+    directed_line[p][target][directed_tail[p][target]] = line;
+    directed_tail[p][target]++;
+  endtask
+
+  task automatic queue_lookup(input int target, input int index, input int line = -1);
+    for (int p = 0; p < 2; p++) queue_lookup_on(p, target, index, line);
   endtask
 
   task automatic run_directed();
@@ -2198,7 +2255,7 @@
     run_directed();
 
     // unmapped addresses and sizes other than a word
-    unmapped = '{12'h008, 12'h00C, 12'h018, 12'h03C, 12'h048, 12'h070, 12'hFFC, 12'h011};
+    unmapped = '{12'h008, 12'h00C, 12'h018, 12'h03C, 12'h048, 12'h078, 12'hFFC, 12'h011};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], '1, EXPECT_ERROR);
       reg_read(unmapped[i], value, EXPECT_ERROR);
@@ -2705,6 +2762,385 @@
     check_counters(1'b0);
   endtask
 
+  // Uncorrectable-table flags (release 1.1)
+
+  function automatic void check_begin(input string name);
+    check_name = name;
+    check_errors_at = error_count;
+    note($sformatf("check %s", name));
+  endfunction
+
+  function automatic void check_end();
+    if (error_count == check_errors_at) begin
+      $display("PASS check %s", check_name);
+      checks_passed++;
+    end else begin
+      $display("FAIL check %s: %0d errors", check_name, error_count - check_errors_at);
+    end
+    check_name = "";
+  endfunction
+
+  // entries per table: 0 double flip in the low half word, 1 in the high half word, 2 in both, 3 a single flip
+  localparam int ENTRY_LOW    = 0;
+  localparam int ENTRY_HIGH   = 1;
+  localparam int ENTRY_BOTH   = 2;
+  localparam int ENTRY_SINGLE = 3;
+  int flag_entry [TARGETS][4];
+
+  task automatic load_flag_entries();
+    int indices [$];
+    for (int target = 0; target < TARGETS; target++) begin
+      int first;
+      int second;
+      first = (target * 7 + 3) % 64;
+      second = (target * 11 + 40) % 64;
+      pick_indices(target, 4, indices);
+      foreach (indices[kind]) flag_entry[target][kind] = indices[kind];
+      stage(target, indices[ENTRY_LOW], random_data(), inject_double(1'b0, first, second), EXPECT_OKAY);
+      stage(target, indices[ENTRY_HIGH], random_data(), inject_double(1'b1, second, first), EXPECT_OKAY);
+      stage(target, indices[ENTRY_BOTH], random_data(),
+            inject_double(1'b0, 1, first) | inject_double(1'b1, 63, second), EXPECT_OKAY);
+      stage(target, indices[ENTRY_SINGLE], random_data(), inject_single(target % 2 == 1, second), EXPECT_OKAY);
+    end
+  endtask
+
+  task automatic clear_tables();
+    for (int p = 0; p < 2; p++) reg_write(tables_register(p), TABLES_MASK, EXPECT_OKAY);
+  endtask
+
+  task automatic set_every_table(input bit counted = 1'b1);
+    for (int target = 0; target < TARGETS; target++) queue_lookup(target, flag_entry[target][ENTRY_BOTH]);
+    run_directed();
+    for (int p = 0; p < 2; p++)
+      if (counted && exp_tables[p] != '1) report_error("bench model did not set every flag");
+  endtask
+
+  task automatic expect_tables(input logic [TARGETS-1:0] pipe0, input logic [TARGETS-1:0] pipe1, input string what);
+    if (exp_tables[0] !== pipe0 || exp_tables[1] !== pipe1 || tables_uncertain[0] != 0 || tables_uncertain[1] != 0)
+      report_error($sformatf("bench model holds flags 0x%02h 0x%02h %s, the run expects 0x%02h 0x%02h", exp_tables[0],
+                             exp_tables[1], what, pipe0, pipe1));
+    check_tables(1'b0);
+  endtask
+
+  // Timed writes. Each trial starts its lookups TRIAL_LEAD cycles before it issues a write in a cycle where
+  // clk and hclk stand in the same phase, so the write reaches the clk side in the same cycle of every
+  // trial. Slot k is the k-th cycle after the lookups start.
+  localparam int TRIAL_LEAD = 16;
+  localparam int STREAM_LENGTH = 48;
+  int phase_cycles = 0;
+
+  function automatic int common_period();
+    longint clk_ps;
+    clk_ps = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
+    for (int n = 1; n <= 4000; n++)
+      if ((longint'(n) * clk_ps) % 2000 == 0) return n;
+    return 0;
+  endfunction
+
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] value, input int target, input int index,
+                             input int slot, input int stream_target = 0, input int stream_length = 0);
+    int id;
+    if (index >= 0) begin
+      for (int k = 0; k < slot; k++) queue_lookup(target, -1);
+      queue_lookup(target, index);
+    end
+    for (int k = 0; k < stream_length; k++) queue_lookup(stream_target, flag_entry[stream_target][ENTRY_BOTH]);
+
+    // a crossing left idle, then the common phase
+    clk_cycles(40);
+    do @(clk_checked); while (int'(cycle) % phase_cycles != phase_cycles - TRIAL_LEAD);
+    traffic_mode = TRAFFIC_DIRECTED;
+    clk_cycles(TRIAL_LEAD);
+    id = ahb_issue(1'b1, address, value);
+    ahb_wait(id);
+    if (ahb_error[id] || ahb_abandoned[id])
+      report_error($sformatf("timed write of 0x%08h to 0x%03h did not end OKAY", value, address));
+    run_directed();
+  endtask
+
+  // A stream of lookups with two uncorrectable half words each, cut by a counter write. The counts of the
+  // slots up to the one whose count meets the write are cleared, so the counter gives that slot.
+  task automatic find_write_slot(input int p, output int slot);
+    logic [31:0] value;
+    timed_write(uncorrectable_register(p), sequence_random(), 1, -1, 0, 1, STREAM_LENGTH);
+    reg_read(uncorrectable_register(p), value, EXPECT_OKAY);
+    exp_uncorrectable[p] = value;
+    slot = STREAM_LENGTH - 1 - int'(value / 2);
+    if (value[0] || value < 2 || value > 2 * (STREAM_LENGTH - 2)) begin
+      report_error($sformatf("P%0d_UNCORRECTABLE reads %0d after a stream of %0d lookups cut by its write", p, value,
+                             STREAM_LENGTH));
+      slot = -1;
+    end
+    note($sformatf("pipe %0d: a counter write clears the counts up to slot %0d", p, slot));
+  endtask
+
+  // an uncorrectable half word in each slot around the write, with the write to the counter
+  task automatic sweep_counter_write(input int p, input int write_slot);
+    logic [31:0] value;
+    int first_counted;
+    first_counted = -1;
+    for (int slot = write_slot - 3; slot <= write_slot + 3; slot++) begin
+      clear_tables();
+      timed_write(uncorrectable_register(p), sequence_random(), 0, flag_entry[0][ENTRY_LOW], slot);
+      reg_read(uncorrectable_register(p), value, EXPECT_OKAY);
+      exp_uncorrectable[p] = value;
+      note($sformatf("pipe %0d, count in slot %0d: counter %0d", p, slot, value));
+      if (value > 1 || (value == 0 && first_counted >= 0))
+        report_error($sformatf("P%0d_UNCORRECTABLE reads %0d with its one count in slot %0d", p, value, slot));
+      if (value == 1 && first_counted < 0) first_counted = slot;
+      expect_tables(1, 1, $sformatf("with a count in slot %0d and a write to P%0d_UNCORRECTABLE", slot, p));
+    end
+    if (first_counted < 0)
+      report_error($sformatf("pipe %0d: the counter write cleared every count of the sweep", p));
+    else if (first_counted == write_slot - 3)
+      report_error($sformatf("pipe %0d: no count of the sweep was cleared by the counter write", p));
+    else if (first_counted != write_slot + 1)
+      report_error($sformatf("pipe %0d: writes in the same phase cleared counts up to slot %0d and then %0d", p,
+                             write_slot, first_counted - 1));
+    else
+      note($sformatf("pipe %0d: the count in slot %0d met the write and left the counter at 0", p, write_slot));
+  endtask
+
+  // The same with a write of 1 to the flag. The slot whose count meets the clear inside the flag register
+  // is not seen at the ports, so the flag must read 0 up to one slot and 1 from the next on. This does not
+  // tell a set that wins over the clear in its own cycle from one that loses.
+  task automatic sweep_flag_clear(input int p, input int write_slot);
+    logic [31:0] value;
+    int first_kept;
+    first_kept = -1;
+    for (int slot = write_slot - 2; slot <= write_slot + 8; slot++) begin
+      clear_tables();
+      timed_write(tables_register(p), 32'h1, 0, flag_entry[0][ENTRY_LOW], slot);
+      reg_read(tables_register(p), value, EXPECT_OKAY);
+      note($sformatf("pipe %0d, count in slot %0d, clear of its flag written: 0x%02h", p, slot, value));
+      if (value[31:1] != 0 || (first_kept >= 0 && value[0] !== 1'b1))
+        report_error($sformatf("P%0d_UNCORRECTABLE_TABLES reads 0x%08h after a count in slot %0d and a clear, and a count in slot %0d was kept",
+                               p, value, slot, first_kept));
+      if (value[0] === 1'b1 && first_kept < 0) first_kept = slot;
+      exp_tables[p][0] = value[0];
+      expect_tables((p == 0) ? 5'(value[0]) : 5'd1, (p == 1) ? 5'(value[0]) : 5'd1, "after a timed clear");
+    end
+    if (first_kept < 0 || first_kept == write_slot - 2)
+      report_error($sformatf("pipe %0d: the clear of a flag did not fall inside slots %0d to %0d", p, write_slot - 2,
+                             write_slot + 8));
+    else
+      note($sformatf("pipe %0d: a clear written in the counter write's phase keeps the counts from slot %0d on", p,
+                     first_kept));
+    check_counters(1'b0);
+  endtask
+
+  task automatic run_uncorrectable_tables();
+    logic [31:0] value;
+    int write_slot [2] = '{-1, -1};
+    int expected_checks;
+    int passed_before;
+    passed_before = checks_passed;
+    traffic_mode = TRAFFIC_OFF;
+    load_flag_entries();
+    commit(CONTROL_ALL_LIVE | CONTROL_ECC);
+
+    // release 1.0: both offsets end with ERROR, also once errors have been counted
+    if (base_design) begin
+      check_begin("base_error");
+      for (int round = 0; round < 2; round++) begin
+        for (int p = 0; p < 2; p++) begin
+          reg_read(tables_register(p), value, EXPECT_ERROR);
+          reg_write(tables_register(p), TABLES_MASK, EXPECT_ERROR);
+          reg_write(tables_register(p), '0, EXPECT_ERROR);
+        end
+        if (round == 0) set_every_table();
+      end
+      check_counters(1'b1);
+      check_end();
+      if (checks_passed != passed_before + 1) report_error("check base_error did not pass");
+      return;
+    end
+    expected_checks = 0;
+
+    // exactly one flag for each table on each pipe
+    check_begin("set");
+    expected_checks++;
+    clear_tables();
+    expect_tables('0, '0, "after a clear");
+    for (int p = 0; p < 2; p++) begin
+      for (int target = 0; target < TARGETS; target++) begin
+        logic [TARGETS-1:0] flag;
+        flag = 1 << target;
+        queue_lookup_on(p, target, flag_entry[target][(p + target) % 3]);
+        run_directed();
+        expect_tables((p == 0) ? flag : '0, (p == 1) ? flag : '0, $sformatf("after table %0d on pipe %0d", target, p));
+        reg_write(tables_register(p), {27'b0, flag}, EXPECT_OKAY);
+      end
+    end
+    check_counters(1'b1);
+    check_end();
+
+    // writing 1 clears that flag alone, writing 0 or unlisted bits changes nothing
+    check_begin("w1c");
+    expected_checks++;
+    set_every_table();
+    expect_tables('1, '1, "with every table set");
+    for (int p = 0; p < 2; p++) begin
+      reg_write(tables_register(p), '0, EXPECT_OKAY);
+      reg_write(tables_register(p), ~TABLES_MASK, EXPECT_OKAY);
+      expect_tables((p == 0) ? '1 : '0, '1, "after writes of 0");
+      foreach (flag_entry[target]) begin
+        int bit_index;
+        bit_index = (target * 3 + 2 + p) % TARGETS;
+        reg_write(tables_register(p), 32'h1 << bit_index, EXPECT_OKAY);
+        check_tables(1'b0);
+      end
+      if (exp_tables[p] != 0) report_error("bench model kept a flag after every bit was cleared");
+    end
+    set_every_table();
+    reg_write(REG_P1_UNCORRECTABLE_TABLES, 32'h0000_0012, EXPECT_OKAY);
+    reg_write(REG_P0_UNCORRECTABLE_TABLES, 32'hFFFF_FFED, EXPECT_OKAY);
+    expect_tables(5'h12, 5'h0D, "after two writes of several ones");
+    clear_tables();
+    check_end();
+
+    // only uncorrectable half words that the counter counts set a flag
+    check_begin("set_only_by_uncorrectable");
+    expected_checks++;
+    for (int target = 0; target < TARGETS; target++) queue_lookup(target, flag_entry[target][ENTRY_SINGLE]);
+    run_directed();
+    expect_tables('0, '0, "after corrected half words");
+    commit(CONTROL_ALL_LIVE);
+    set_every_table(1'b0);
+    expect_tables('0, '0, "with ECC disabled");
+    commit((CONTROL_ALL_LIVE & ~live_bit(2) & ~live_bit(COLD_TARGET)) | CONTROL_ECC);
+    set_every_table(1'b0);
+    expect_tables(5'h0B, 5'h0B, "with tables 2 and cold not live");
+    clear_tables();
+    commit(CONTROL_ALL_LIVE | CONTROL_ECC);
+
+    // cold lookups in the wrong phase are dropped
+    hot_percent = 0;
+    cold_percent = 0;
+    wrong_phase_percent = 100;
+    traffic_mode = TRAFFIC_RANDOM;
+    clk_cycles(100);
+    wrong_phase_percent = 0;
+    hot_percent = 50;
+    cold_percent = 50;
+    quiet();
+    if (exp_phase_drops[0] == 0 || exp_phase_drops[1] == 0) report_error("no wrong-phase lookups were made");
+    check_counters(1'b1);
+    expect_tables('0, '0, "after wrong-phase lookups");
+    check_end();
+
+    // writes to every counter leave the flags
+    check_begin("counter_write");
+    expected_checks++;
+    set_every_table();
+    check_counters(1'b0);
+    for (int p = 0; p < 2; p++) begin
+      reg_write(uncorrectable_register(p), '1, EXPECT_OKAY);
+      reg_write(uncorrectable_register(p) - 12'h4, '1, EXPECT_OKAY);
+    end
+    for (logic [11:0] address = REG_P0_WINDOW_DROPS; address <= REG_P1_PHASE_DROPS; address += 4)
+      reg_write(address, '1, EXPECT_OKAY);
+    expect_tables('1, '1, "after writes to every counter");
+    check_counters(1'b0);
+    clear_tables();
+    check_end();
+
+    // random traffic over the error entries and the rest
+    check_begin("traffic");
+    expected_checks++;
+    traffic_mode = TRAFFIC_RANDOM;
+    hot_percent = 30;
+    cold_percent = 40;
+    clk_cycles(600);
+    quiet();
+    if (exp_tables[0] == 0 || exp_tables[1] == 0) report_error("traffic set no flag");
+    check_counters(1'b1);
+    check_end();
+
+    // an hclk reset leaves the flags, a clk reset in traffic clears them
+    check_begin("hclk_reset");
+    expected_checks++;
+    set_every_table();
+    hclk_reset(3);
+    expect_tables('1, '1, "after an hclk reset");
+
+    // hclk-side accesses in the first cycle after it, which the slave holds until it leaves reset
+    hclk_reset(2);
+    reg_check(REG_STATUS, 32'h0, "STATUS in the first cycle after an hclk reset");
+    hclk_reset(2);
+    reg_check(REG_CONFIG, HOT, "CONFIG in the first cycle after an hclk reset");
+    hclk_reset(2);
+    reg_write(REG_STATUS, 32'h6, EXPECT_OKAY);
+    hclk_reset(2);
+    reg_read(12'h008, value, EXPECT_ERROR);
+    hclk_reset(2);
+    reg_write(12'h078, '1, EXPECT_ERROR);
+    expect_tables('1, '1, "after five more hclk resets");
+    check_end();
+
+    check_begin("clk_reset");
+    expected_checks++;
+    traffic_mode = TRAFFIC_FULL;
+    clk_cycles(20);
+    clk_reset(8);
+    quiet();
+    wait_clk_domain();
+    reg_write(REG_STATUS, 32'h6, EXPECT_OKAY);
+    expect_tables('0, '0, "after a clk reset");
+    check_counters(1'b0);
+    commit(CONTROL_ALL_LIVE | CONTROL_ECC);
+    check_end();
+
+    // a count in the cycle of a counter write leaves the counter at 0 and sets the flag
+    check_begin("set_in_counter_write");
+    expected_checks++;
+    phase_cycles = common_period();
+    if (phase_cycles == 0) report_error($sformatf("clk at %0.3f ns never returns to the phase of hclk", clk_period));
+    for (int p = 0; p < 2 && phase_cycles != 0; p++) begin
+      find_write_slot(p, write_slot[p]);
+      if (write_slot[p] >= 3) sweep_counter_write(p, write_slot[p]);
+    end
+    check_counters(1'b1);
+    check_end();
+
+    check_begin("set_with_clear");
+    expected_checks++;
+    for (int p = 0; p < 2 && phase_cycles != 0; p++)
+      if (write_slot[p] >= 3) sweep_flag_clear(p, write_slot[p]);
+      else report_error($sformatf("pipe %0d has no write slot to sweep around", p));
+    clear_tables();
+    check_end();
+
+    // a saturated counter still sets the flags, with a start that only a deposit from outside the bench gives
+    if (counter_start != 0) begin
+      check_begin("set_saturated");
+      expected_checks++;
+      check_counters(1'b1);
+      counter_start_due = 1'b1;
+      clk_cycles(8);
+      for (int p = 0; p < 2; p++) exp_uncorrectable[p] = counter_start;
+      check_counters(1'b0);
+      for (int target = 0; target < TARGETS; target++) begin
+        queue_lookup(target, flag_entry[target][ENTRY_BOTH]);
+        run_directed();
+        check_counters(1'b0);
+        clear_tables();
+      end
+      for (int p = 0; p < 2; p++)
+        if (exp_uncorrectable[p] != 64'hFFFF_FFFF)
+          report_error($sformatf("P%0d_UNCORRECTABLE did not reach the top from 0x%08h", p, counter_start));
+      set_every_table();
+      expect_tables('1, '1, "with saturated counters");
+      check_counters(1'b0);
+      check_end();
+    end else begin
+      note("check set_saturated not run: it needs a counter start deposited from outside the bench");
+    end
+
+    if (checks_passed - passed_before != expected_checks)
+      report_error($sformatf("%0d of %0d checks passed", checks_passed - passed_before, expected_checks));
+  endtask
+
   // Main sequence
 
   always @(posedge clk) begin
@@ -2735,20 +3171,36 @@
     end
     note($sformatf("run %s, seed %0d, clk %0.3f ns, hclk offset %0.3f ns", test_name, seed, clk_period, hclk_offset));
     bench_start();
-    case (test_name)
-      "workload":    run_workload();
-      "load":        run_load();
-      "cold_map":    run_cold_map();
-      "window":      run_window();
-      "ecc_switch":  run_ecc_switch();
-      "protocol":    run_protocol();
-      "clk_reset":   run_clk_reset();
-      "cut_commit":  run_cut_commit();
-      "hclk_reset":  run_hclk_reset();
-      "model_cases": run_model_cases();
-      "saturation":  run_saturation();
-      default:       report_error($sformatf("unknown run %s", test_name));
-    endcase
+
+    // runs named in a comma-separated list go one after the other
+    begin
+      string names [$];
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      foreach (names[i]) begin
+        if (i > 0) note($sformatf("run %s", names[i]));
+        case (names[i])
+          "workload":              run_workload();
+          "load":                  run_load();
+          "cold_map":              run_cold_map();
+          "window":                run_window();
+          "ecc_switch":            run_ecc_switch();
+          "protocol":              run_protocol();
+          "clk_reset":             run_clk_reset();
+          "cut_commit":            run_cut_commit();
+          "hclk_reset":            run_hclk_reset();
+          "model_cases":           run_model_cases();
+          "saturation":            run_saturation();
+          "uncorrectable_tables":  run_uncorrectable_tables();
+          default:                 report_error($sformatf("unknown run %s", names[i]));
+        endcase
+      end
+    end
     quiet();
     finish_bench();
   end
diff -ruN a/tb/tsu_tb_pkg.sv b/tb/tsu_tb_pkg.sv
--- a/tb/tsu_tb_pkg.sv
+++ b/tb/tsu_tb_pkg.sv
@@ -32,11 +32,16 @@
   localparam logic [11:0] REG_P1_CORRECTED     = 12'h068;
   localparam logic [11:0] REG_P1_UNCORRECTABLE = 12'h06C;
 
+  // release 1.1
+  localparam logic [11:0] REG_P0_UNCORRECTABLE_TABLES = 12'h070;
+  localparam logic [11:0] REG_P1_UNCORRECTABLE_TABLES = 12'h074;
+
   // writable bits
   localparam logic [31:0] CONTROL_MASK = 32'h0000_01F1;
   localparam logic [31:0] ENTRY_MASK   = 32'h0007_03FF;
   localparam logic [31:0] DATA3_MASK   = 32'h0003_FFFF;
   localparam logic [31:0] INJECT_MASK  = 32'h7F7F_7F7F;
+  localparam logic [31:0] TABLES_MASK  = 32'h0000_001F;
 
   localparam logic [31:0] CONTROL_ECC      = 32'h0000_0001;
   localparam logic [31:0] CONTROL_ALL_LIVE = 32'h0000_01F0;
@@ -64,6 +69,10 @@
     endcase
   endfunction
 
+  function automatic bit is_tables_register(input logic [11:0] address);
+    return address == REG_P0_UNCORRECTABLE_TABLES || address == REG_P1_UNCORRECTABLE_TABLES;
+  endfunction
+
   function automatic logic [31:0] live_bit(input int target);
     return (target == COLD_TARGET) ? 32'h100 : (32'h10 << target);
   endfunction
diff -ruN a/tests/uncorrectable_saturation_tb.sv b/tests/uncorrectable_saturation_tb.sv
--- a/tests/uncorrectable_saturation_tb.sv
+++ b/tests/uncorrectable_saturation_tb.sv
@@ -0,0 +1,20 @@
+// Uncorrectable-table flags at saturation: the flag run with both UNCORRECTABLE counters deposited near their top
+
+module tsu_tb_uncorrectable_start;
+
+  tsu_tb bench ();
+
+  logic [31:0] start;
+
+  // The counters hold their value while no count arrives, so we deposit between edges of a quiet cycle.
+  initial begin
+    if ($value$plusargs("counter_start=%h", start)) begin
+      wait (bench.counter_start_due);
+      @(negedge bench.clk);
+      bench.dut.u_control.u_regs.u_p0_uncorrectable.count = start;
+      bench.dut.u_control.u_regs.u_p1_uncorrectable.count = start;
+      $display("[%0d] uncorrectable counters deposited at 0x%08h", bench.cycle, start);
+    end
+  end
+
+endmodule
