diff -ruN a/rtl/top/vpu_regfile.sv b/rtl/top/vpu_regfile.sv
--- a/rtl/top/vpu_regfile.sv
+++ b/rtl/top/vpu_regfile.sv
@@ -81,6 +81,9 @@
   localparam logic [9:0] LAST_FAIL = 10'h008;
   localparam logic [9:0] INFO = 10'h009;
 
+  // metal revision, INFO[7:4]: 0 in releases 1.0 to 1.6, 1 from release 1.7
+  localparam logic [3:0] METAL_REV = 4'd1;
+
   typedef enum logic [1:0] {
     IDLE,
     WAIT,
@@ -211,7 +214,7 @@
       MISMATCH_COUNT: read_value = mismatch_count;
       COMMIT_COUNT: read_value = commit_count;
       LAST_FAIL: read_value = {28'd0, last_fail};
-      INFO: read_value = 32'(vpu_pkg::NUM_ACC);
+      INFO: read_value = {24'd0, METAL_REV, 4'(vpu_pkg::NUM_ACC)};
       default: read_resp = DECERR;
     endcase
     if (!read_aligned) begin
@@ -340,7 +343,8 @@
     end else begin
       fault_mismatch <= mismatch;
       fault_fatal <= fatal;
-      fault_irq <= |({fatal, mismatch} & irq_en_q);
+      // from release 1.7 a fatal fault cannot be masked: IRQ_EN[1] is kept and reads back, with no effect here
+      fault_irq <= fatal | (mismatch & irq_en_q[0]);
     end
   end
 
