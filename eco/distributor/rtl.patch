diff -ruN a/rtl/top/vpu_distributor.sv b/rtl/top/vpu_distributor.sv
--- a/rtl/top/vpu_distributor.sv
+++ b/rtl/top/vpu_distributor.sv
@@ -138,6 +138,10 @@
   logic [2:0] start_op;
   logic [1:0] unreleased_next;
   logic [1:0] started_next;
+  logic       seen;
+  logic       lost_start;
+  logic       lost_pending_q;
+  logic       new_block;
 
   // A new block takes the operation from the cycle whose RUN opened its first handshake, two cycles before the
   // slot is decoded, so that RUN and the operation always come from one configuration.
@@ -157,9 +161,25 @@
   assign start = accept & first;
   assign replay = started_q < unreleased_q;
   assign start_op = replay ? stored_op_q[started_q[0]] : handshake_op_q;
-  assign unreleased_next = unreleased_q + {1'b0, start & ~replay} - {1'b0, commit};
+  assign unreleased_next = unreleased_q + {1'b0, new_block} - {1'b0, commit};
   assign started_next = rollback ? 2'd0 : started_q + {1'b0, start} - {1'b0, commit};
 
+  // first sample dropped by a rollback
+  // A handshake seen in the cycle of a failed verdict, or in the cycle after it, is dropped here, and the sample
+  // buffer sends it again after the blocks that it rewinds to. When it is the first sample of a new block, that block
+  // is counted and its operation stored all the same, so that its resend is taken as a replay.
+  assign seen = in_valid_q & in_ready_q;
+  assign lost_start = seen & ((rollback & first & ~replay) | lost_pending_q);
+  assign new_block = (start & ~replay) | lost_start;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      lost_pending_q <= 1'b0;
+    end else begin
+      lost_pending_q <= rollback & first & ~replay & ~seen;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       unreleased_q <= 2'd0;
@@ -172,8 +192,8 @@
       if (commit) begin
         stored_op_q[0] <= stored_op_q[1];
       end
-      if (start && !replay) begin
-        stored_op_q[unreleased_q[0] ^ commit] <= start_op;
+      if (new_block) begin
+        stored_op_q[unreleased_q[0] ^ commit] <= handshake_op_q;
       end
     end
   end
