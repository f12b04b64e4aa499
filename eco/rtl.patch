diff -ruN a/rtl/top/vpu_distributor.sv b/rtl/top/vpu_distributor.sv
--- a/rtl/top/vpu_distributor.sv
+++ b/rtl/top/vpu_distributor.sv
@@ -27,6 +27,8 @@
   output logic         inject_lane,
   output logic [7:0]   inject_slot,
   output logic [7:0]   inject_count,
+  output logic [3:0]   inject_skip,
+  output logic [3:0]   block_skip,
 
   // verdict and fault state
   input  logic         verdict_valid,
@@ -185,6 +187,7 @@
   logic       lane_q;
   logic [7:0] inject_slot_q;
   logic [7:0] count_q;
+  logic [3:0] skip_q;
   logic [1:0] injected_q;
   logic [7:0] waiting_injected;
   logic       start_inject;
@@ -197,6 +200,7 @@
       lane_q <= 1'b0;
       inject_slot_q <= 8'd0;
       count_q <= 8'd0;
+      skip_q <= 4'd0;
     end else begin
       if (inject_write && inject_wstrb[0]) begin
         lane_q <= inject_wdata[0];
@@ -209,6 +213,9 @@
       end else if (verdict_valid && injected_q[0] && count_q != 8'd0) begin
         count_q <= count_q - 8'd1;
       end
+      if (inject_write && inject_wstrb[3]) begin
+        skip_q <= inject_wdata[27:24];
+      end
     end
   end
 
@@ -228,6 +235,7 @@
   assign inject_lane = lane_q;
   assign inject_slot = inject_slot_q;
   assign inject_count = count_q;
+  assign inject_skip = skip_q;
 
   // operation of the block being streamed
   logic [1:0] block_code_q;
@@ -235,6 +243,7 @@
   logic       block_inject_q;
   logic       block_lane_q;
   logic [7:0] block_inject_slot_q;
+  logic [3:0] block_skip_q;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -243,15 +252,21 @@
       block_inject_q <= 1'b0;
       block_lane_q <= 1'b0;
       block_inject_slot_q <= 8'd0;
+      block_skip_q <= 4'd0;
     end else if (start) begin
       block_code_q <= start_op[2:1];
       block_integrate_q <= start_op[0];
       block_inject_q <= start_inject;
       block_lane_q <= lane_q;
       block_inject_slot_q <= inject_slot_q;
+      block_skip_q <= skip_q;
     end
   end
 
+  // The slice ports take the skip mask one cycle after the bus registers, when it already holds the copy of the
+  // block whose slot they carry.
+  assign block_skip = block_skip_q;
+
   // slot decode
   logic [1:0] slot_code;
   logic       slot_integrate;
diff -ruN a/rtl/top/vpu_regfile.sv b/rtl/top/vpu_regfile.sv
--- a/rtl/top/vpu_regfile.sv
+++ b/rtl/top/vpu_regfile.sv
@@ -54,6 +54,7 @@
   input  logic        inject_lane,
   input  logic [7:0]  inject_slot,
   input  logic [7:0]  inject_count,
+  input  logic [3:0]  inject_skip,
   input  logic [31:0] mismatch_count,
   input  logic [31:0] commit_count,
   input  logic [3:0]  last_fail,
@@ -206,7 +207,7 @@
       FAULT: read_value = {30'd0, fatal, mismatch};
       IRQ_EN: read_value = {30'd0, irq_en_q};
       RETRY_LIMIT: read_value = {28'd0, cfg_retry_limit};
-      INJECT: read_value = {8'd0, inject_count, inject_slot, 7'd0, inject_lane};
+      INJECT: read_value = {4'd0, inject_skip, inject_count, inject_slot, 7'd0, inject_lane};
       MISMATCH_COUNT: read_value = mismatch_count;
       COMMIT_COUNT: read_value = commit_count;
       LAST_FAIL: read_value = {28'd0, last_fail};
diff -ruN a/rtl/top/vpu_slice_port.sv b/rtl/top/vpu_slice_port.sv
--- a/rtl/top/vpu_slice_port.sv
+++ b/rtl/top/vpu_slice_port.sv
@@ -15,6 +15,7 @@
   input  logic        bus_dump,
   input  logic        bus_inject_a,
   input  logic        bus_inject_b,
+  input  logic        bus_skip,
   input  logic [31:0] bus_sample,
   input  logic [31:0] bus_coef_a,
   input  logic [31:0] bus_coef_b,
@@ -85,8 +86,8 @@
     op_integrate <= bus_integrate;
     op_acc <= bus_acc;
     op_dump <= bus_dump;
-    op_inject_a <= bus_inject_a;
-    op_inject_b <= bus_inject_b;
+    op_inject_a <= bus_inject_a & ~bus_skip;
+    op_inject_b <= bus_inject_b & ~bus_skip;
     op_sample <= bus_sample;
     op_coef_a <= bus_coef_a;
     op_coef_b <= bus_coef_b;
diff -ruN a/rtl/top/vpu_top.sv b/rtl/top/vpu_top.sv
--- a/rtl/top/vpu_top.sv
+++ b/rtl/top/vpu_top.sv
@@ -96,6 +96,7 @@
   logic        inject_lane;
   logic [7:0]  inject_slot;
   logic [7:0]  inject_count;
+  logic [3:0]  inject_skip;
   logic [31:0] mismatch_count;
   logic [31:0] commit_count;
   logic [3:0]  last_fail;
@@ -145,6 +146,7 @@
     .inject_lane(inject_lane),
     .inject_slot(inject_slot),
     .inject_count(inject_count),
+    .inject_skip(inject_skip),
     .mismatch_count(mismatch_count),
     .commit_count(commit_count),
     .last_fail(last_fail),
@@ -246,6 +248,7 @@
   logic         bus_dump;
   logic         bus_inject_a;
   logic         bus_inject_b;
+  logic [3:0]   block_skip;
   logic [127:0] bus_sample;
   logic [31:0]  bus_coef_a;
   logic [31:0]  bus_coef_b;
@@ -267,6 +270,8 @@
     .inject_lane(inject_lane),
     .inject_slot(inject_slot),
     .inject_count(inject_count),
+    .inject_skip(inject_skip),
+    .block_skip(block_skip),
     .verdict_valid(verdict_valid),
     .verdict_commit(verdict_commit),
     .fatal(fatal),
@@ -344,6 +349,7 @@
     .bus_dump(bus_dump),
     .bus_inject_a(bus_inject_a),
     .bus_inject_b(bus_inject_b),
+    .bus_skip(block_skip[0]),
     .bus_sample(bus_sample[32*0+:32]),
     .bus_coef_a(bus_coef_a),
     .bus_coef_b(bus_coef_b),
@@ -425,6 +431,7 @@
     .bus_dump(bus_dump),
     .bus_inject_a(bus_inject_a),
     .bus_inject_b(bus_inject_b),
+    .bus_skip(block_skip[1]),
     .bus_sample(bus_sample[32*1+:32]),
     .bus_coef_a(bus_coef_a),
     .bus_coef_b(bus_coef_b),
@@ -506,6 +513,7 @@
     .bus_dump(bus_dump),
     .bus_inject_a(bus_inject_a),
     .bus_inject_b(bus_inject_b),
+    .bus_skip(block_skip[2]),
     .bus_sample(bus_sample[32*2+:32]),
     .bus_coef_a(bus_coef_a),
     .bus_coef_b(bus_coef_b),
@@ -587,6 +595,7 @@
     .bus_dump(bus_dump),
     .bus_inject_a(bus_inject_a),
     .bus_inject_b(bus_inject_b),
+    .bus_skip(block_skip[3]),
     .bus_sample(bus_sample[32*3+:32]),
     .bus_coef_a(bus_coef_a),
     .bus_coef_b(bus_coef_b),
