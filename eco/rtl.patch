--- a/rtl/csd.sv
+++ b/rtl/csd.sv
@@ -308,6 +308,8 @@
   logic        e_final;
   logic        test_last;
   logic        test_hold;
+  logic [15:0] entry_write;
+  logic [31:0] entry_value;
   logic        result_start;
   logic [15:0] result_mask;
   logic [63:0] result_order;
@@ -348,6 +350,8 @@
     .e_final         (e_final),
     .test_last       (test_last),
     .test_hold       (test_hold),
+    .entry_write     (entry_write),
+    .entry_value     (entry_value),
     .result_start    (result_start),
     .result_mask     (result_mask),
     .result_order    (result_order),
@@ -477,6 +481,8 @@
     .e_final         (e_final),
     .test_last       (test_last),
     .test_hold       (test_hold),
+    .entry_write     (entry_write),
+    .entry_value     (entry_value),
     .result_stats    (result_stats),
     .result_noise    (result_noise)
   );
--- a/rtl/csd_select.sv
+++ b/rtl/csd_select.sv
@@ -38,6 +38,8 @@
   input  logic        e_final,
   input  logic        test_last,
   input  logic        test_hold,
+  input  logic [15:0] entry_write,
+  input  logic [31:0] entry_value,
 
   output logic        result_start,
   output logic [15:0] result_mask,
@@ -101,7 +103,74 @@
   always_ff @(posedge clk) begin
     if (copy_run && copy_step >= 5'd4)
       thresholds[4'(copy_step - 5'd4)] <= thr_read_data;
-    threshold <= thresholds[pass];
+  end
+
+  // DOMINANCE FLOOR
+  // After the accept of pass 0, the next write to the winner's entry is its statistic t1
+  // (Q24.8). Its copy min(t1 >> 8, 0xFFFF) in Q8.8 is the least threshold of every later pass.
+  logic [15:0] floor_value;
+  logic        floor_valid;
+  logic        floor_take;
+  logic        floor_late;   // cycle after the take
+  logic        floor_high;   // last write at 65,536.0 or more
+  logic        floor_pick;
+  logic [15:0] floor_differs;
+  logic [15:0] floor_bit_above;
+  logic [3:0]  floor_group_above;
+  (* keep *) logic [15:0] table_threshold;  // output of the base revision's multiplexer
+
+  assign floor_take      = entry_write[result_order[3:0]] & (pass != 4'd0) & ~floor_valid;
+  assign table_threshold = thresholds[pass];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      floor_valid <= 1'b0;
+    end else if (swap) begin
+      floor_valid <= 1'b0;
+    end else if (floor_take) begin
+      floor_valid <= 1'b1;
+    end
+  end
+
+  // The statistic settles late in the cycle of its write, so the copy takes the low bits then
+  // and saturates a cycle later from a flag of the high byte. The low bits follow every write
+  // to the entry of result_order[3:0], which keeps the take's conditions off that path. The
+  // copy is not valid before the write of t1, and the entry is not written again in the burst.
+  always_ff @(posedge clk) begin
+    floor_late <= floor_take;
+    floor_high <= (entry_value[31:24] != 8'd0);
+    if (entry_write[result_order[3:0]])
+      floor_value <= entry_value[23:8];
+    else if (floor_late && floor_high)
+      floor_value <= 16'hffff;
+  end
+
+  // Compare in four groups of four bits, a ripple of one multiplexer a bit in each group and
+  // a ripple of the groups, for the fewest cells. The table's multiplexer leaves too little of
+  // the cycle for the compare and the threshold multiplexer, so the compare is registered, and
+  // the threshold follows a new pass or copy one cycle later.
+  assign floor_differs = floor_value ^ table_threshold;
+
+  for (genvar i = 0; i < 16; i++) begin : g_bit
+    if (i % 4 == 0) begin : g_low
+      assign floor_bit_above[i] = floor_differs[i] & floor_value[i];
+    end else begin : g_high
+      assign floor_bit_above[i] = floor_differs[i] ? floor_value[i] : floor_bit_above[i-1];
+    end
+  end
+
+  assign floor_group_above[0] = floor_bit_above[3];
+
+  for (genvar g = 1; g < 4; g++) begin : g_group
+    assign floor_group_above[g] = (floor_differs[4*g +: 4] != 4'd0) ? floor_bit_above[4*g+3] : floor_group_above[g-1];
+  end
+
+  always_ff @(posedge clk) begin
+    floor_pick <= floor_valid & floor_group_above[3];
+    if (floor_pick)
+      threshold <= floor_value;
+    else
+      threshold <= table_threshold;
   end
 
   // SWEEP
--- a/rtl/csd_stat.sv
+++ b/rtl/csd_stat.sv
@@ -25,6 +25,9 @@
   output logic         test_last,
   output logic         test_hold,
 
+  output logic [15:0]  entry_write,
+  output logic [31:0]  entry_value,
+
   output logic [511:0] result_stats,
   output logic [31:0]  result_noise
 );
@@ -378,12 +381,13 @@
     logic        entry_clk;
     logic [31:0] word;
 
-    assign write_energy = (op3 == MUL_NORM) & (tag3 == 4'(j));
-    assign write_stat   = (op3 == MUL_STAT) & (tag3 == 4'(j)) & stat_mask[j];
+    assign write_energy   = (op3 == MUL_NORM) & (tag3 == 4'(j));
+    assign write_stat     = (op3 == MUL_STAT) & (tag3 == 4'(j)) & stat_mask[j];
+    assign entry_write[j] = write_energy | write_stat;
 
     csd_clock_gate u_gate (
       .clk       (clk),
-      .enable    (write_energy | write_stat),
+      .enable    (entry_write[j]),
       .scan_en   (scan_en),
       .gated_clk (entry_clk)
     );
@@ -395,6 +399,7 @@
     assign energies[j] = word;
   end
 
+  assign entry_value  = post_value;
   assign result_stats = energies;
 
 endmodule
