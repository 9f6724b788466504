--- a/tb/csd_tb.sv
+++ b/tb/csd_tb.sv
@@ -726,9 +726,9 @@
   endtask
 
   // CASE RUNS
-  task automatic load_case();
+  task automatic load_case(input string name);
     int file;
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {"tests/cases/", name};
     file = $fopen({case_dir, "/params.hex"}, "r");
     if (file == 0) fail({"no case folder ", case_dir});
     $fclose(file);
@@ -841,6 +841,8 @@
                      counts[DONE], counts[MF_FRAME_ERR], counts[CM_FRAME_ERR], counts[PAIR_ERR], clk_resets, status_polls);
   endfunction
 
+  bit figures_due = 1'b1;      // a run of several cases reports its figures after the last
+
   task automatic finish_case();
     int turnaround;
     int worst_turnaround;
@@ -866,6 +868,7 @@
     poll_status();
     expect_read(ADDR_CFG, {27'd0, cfg_mirror}, "CFG at the end of the run");
     check_table("table at the end of the run");
+    if (!figures_due) return;
 
     // figures
     $display("Activity: %s", activity());
@@ -896,6 +899,37 @@
     finish_case();
   endtask
 
+  // CASE LISTS
+  // +test takes one case or a comma-separated list, run in turn, each from a power-up of its own.
+  // The bench may have at most twelve runs, so the change-order cases share one. The longest
+  // burst and the lengths by pass count are kept across the cases, so the figures cover the run.
+  string case_names [$];
+
+  task automatic split_cases();
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        if (i == start) fail($sformatf("empty case name in +test=%s", test_name));
+        case_names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endtask
+
+  task automatic clear_case();
+    traffic_request = 1'b0;
+    traffic_done = 1'b0;
+    stream_index = '{0, 0};
+    stream_offer = '{0, 0};
+    res_index = 0;
+    records_done = 0;
+    record_beat = 0;
+    record_stalled = 1'b0;
+    res_pending = 1'b0;
+    last_waiting = 1'b0;
+  endtask
+
   // REGISTER RUN
   logic [7:0] next_number = 8'd0;
 
@@ -1333,6 +1367,12 @@
   //   threshold table through both resets: reset_clk, reset_ahb and ahb (full read-back)
   //   order nibbles of set sizes 10 to 14, rst_n in the last read of a pass: pass_end
   //   rst_n release in test mode: ahb
+  //   C1   saturated dominance copy: eco_saturation, t1 of 2^24 - 1, 2^24 and 2^28
+  //   C2   leakage code in pass 1: eco_strong, which the base revision accepts as a false code
+  //   C3   cell count and capture point: synthesis of the change order, no run
+  //   C4   proof against the patched RTL: sign-off of the change order, no run
+  //   C5   strict compare and truncated copy: eco_boundary, the copy and the candidate one step either side
+  //   copy cleared at each burst, MAX_CODES 0 to 2, one accepted code: eco_bursts
 
   // MAIN
   real watchdog_ns;
@@ -1343,8 +1383,12 @@
     for (int passes = 0; passes <= 16; passes++) length_by_passes[passes] = -1;
     watchdog_ns = 3.0e6;
     if (test_name != "ahb") begin
-      load_case();
-      watchdog_ns = 1.0e6 + 2.0 * run_cycles * period_ns;
+      split_cases();
+      watchdog_ns = 0.0;
+      foreach (case_names[i]) begin
+        load_case(case_names[i]);
+        watchdog_ns += 1.0e6 + 2.0 * run_cycles * period_ns;
+      end
     end
     fork
       begin
@@ -1352,8 +1396,17 @@
         fail("watchdog");
       end
     join_none
-    if (test_name == "ahb") run_register_tests();
-    else run_case();
+    if (test_name == "ahb") begin
+      run_register_tests();
+    end else begin
+      foreach (case_names[i]) begin
+        if (i > 0) $display("Case %s", case_names[i]);
+        figures_due = i == case_names.size() - 1;
+        clear_case();
+        load_case(case_names[i]);
+        run_case();
+      end
+    end
     $display("BENCH PASS");
     $finish;
   end
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
       "+test=worst",
       "+test=none",
       "+test=random",
-      "+test=short_burst",
+      "+test=short_burst,eco_strong,eco_boundary,eco_saturation,eco_bursts",
       "+test=framing",
       "+test=backpressure",
       "+test=reset_clk",
