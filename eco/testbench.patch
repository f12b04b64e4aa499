diff -ruN a/tb/vpu_tb.sv b/tb/vpu_tb.sv
--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -220,6 +220,7 @@
   bit inject_lane_model = 1'b0;
   logic [7:0] inject_slot_model = 8'd0;
   int inject_count_model = 0;
+  logic [3:0] inject_skip_model = 4'd0;
   int injected_waiting = 0;
   bit sticky_model = 1'b0;
   bit fatal_model = 1'b0;
@@ -235,6 +236,7 @@
   logic [1:0] att_op [RING];
   bit att_integrate [RING];
   bit att_inject [RING];
+  logic [3:0] att_skip [RING];
   bit att_commit [RING];
   bit att_complete [RING];
   logic [3:0] att_fail_mask [RING];
@@ -343,6 +345,7 @@
     inject_lane_model = 1'b0;
     inject_slot_model = 8'd0;
     inject_count_model = 0;
+    inject_skip_model = 4'd0;
     injected_waiting = 0;
   endfunction
 
@@ -428,11 +431,12 @@
 
     entry = next_seq % RING;
     compute_attempt(entry, send_block, latched_op[send_block][1:0], latched_op[send_block][2], inject,
-                    inject_lane_model, int'(inject_slot_model), base_entry);
+                    inject_lane_model, int'(inject_slot_model), inject_skip_model, base_entry);
     if (verbose)
-      $display("%0d: attempt %0d block %0d op %0d integrate %0d inject %0d (lane %0d slot %0d, %0d left) expect %s",
+      $display("%0d: attempt %0d block %0d op %0d integrate %0d inject %0d (lane %0d slot %0d skip %h, %0d left) expect %s",
                cycle, next_seq, send_block, latched_op[send_block][1:0], latched_op[send_block][2], inject,
-               inject_lane_model, inject_slot_model, inject_count_model - injected_waiting, att_commit[entry] ? "commit" : "rollback");
+               inject_lane_model, inject_slot_model, inject_skip_model, inject_count_model - injected_waiting,
+               att_commit[entry] ? "commit" : "rollback");
     send_seq = next_seq;
     next_seq++;
     attempt_starts++;
@@ -747,6 +751,7 @@
     core_reset_fall();
     axi_reset_fall();
     run_test();
+    run_follow_on();
     finish_bench();
   end
 
diff -ruN a/tb/vpu_tb_axi.svh b/tb/vpu_tb_axi.svh
--- a/tb/vpu_tb_axi.svh
+++ b/tb/vpu_tb_axi.svh
@@ -324,7 +324,7 @@
     REG_FAULT: return {30'd0, fatal_model, sticky_model};
     REG_IRQ_EN: return {30'd0, irq_en_model};
     REG_RETRY_LIMIT: return {28'd0, retry_limit_model};
-    REG_INJECT: return {8'd0, inject_count_model[7:0], inject_slot_model, 7'd0, inject_lane_model};
+    REG_INJECT: return {4'd0, inject_skip_model, inject_count_model[7:0], inject_slot_model, 7'd0, inject_lane_model};
     REG_MISMATCH_COUNT: return mismatch_count_model;
     REG_COMMIT_COUNT: return commit_count_model;
     REG_LAST_FAIL: return {28'd0, last_fail_model};
@@ -380,6 +380,7 @@
       inject_lane_model = merged[0];
       inject_slot_model = merged[15:8];
       inject_count_model = int'(merged[23:16]);
+      inject_skip_model = merged[27:24];
     end
     default: ;
   endcase
@@ -464,8 +465,13 @@
   write_reg(REG_CTRL, {28'd0, integrate, op, run});
 endtask
 
-task automatic arm_injection(input bit lane, input int slot, input int count);
-  write_reg(REG_INJECT, {8'd0, count[7:0], slot[7:0], 7'd0, lane});
+task automatic arm_injection(input bit lane, input int slot, input int count, input logic [3:0] skip = 4'd0);
+  write_reg(REG_INJECT, {4'd0, skip, count[7:0], slot[7:0], 7'd0, lane});
+endtask
+
+// SKIP alone, through byte strobe 3
+task automatic write_skip(input logic [3:0] skip);
+  write_reg(REG_INJECT, {4'd0, skip, 24'd0}, 4'b1000);
 endtask
 
 // Writes all 256 coefficients back to back. RUN must be clear and the engine idle.
diff -ruN a/tb/vpu_tb_model.svh b/tb/vpu_tb_model.svh
--- a/tb/vpu_tb_model.svh
+++ b/tb/vpu_tb_model.svh
@@ -154,7 +154,7 @@
 // attempt before it when that one is still waiting for its verdict and is expected to commit.
 function automatic void compute_attempt(input int entry, input int block, input logic [1:0] op, input bit integrate,
                                         input bit inject, input bit inject_lane, input int inject_slot,
-                                        input int base_entry);
+                                        input logic [3:0] inject_skip, input int base_entry);
   longint accumulator_i [8];
   longint accumulator_q [8];
   logic [63:0] signature_a;
@@ -207,7 +207,7 @@
 
       input_a = {out, word};
       input_b = {dump ? ~out : 32'hffff_ffff, ~word};
-      if (inject && slot == inject_slot) begin
+      if (inject && !inject_skip[channel] && slot == inject_slot) begin
         if (inject_lane) input_b[0] = ~input_b[0];
         else input_a[0] = ~input_a[0];
       end
@@ -222,6 +222,7 @@
   att_op[entry] = op;
   att_integrate[entry] = integrate;
   att_inject[entry] = inject;
+  att_skip[entry] = inject_skip;
   att_fail_mask[entry] = fail_mask;
   att_commit[entry] = (fail_mask == 4'd0);
   att_complete[entry] = 1'b0;
diff -ruN a/tb/vpu_tb_tests.svh b/tb/vpu_tb_tests.svh
--- a/tb/vpu_tb_tests.svh
+++ b/tb/vpu_tb_tests.svh
@@ -626,11 +626,11 @@
   check_reg(REG_RETRY_LIMIT, 32'h5);
   write_reg(REG_RETRY_LIMIT, 32'h3);
   write_reg(REG_INJECT, 32'hff00_5a01);
-  check_reg(REG_INJECT, 32'h0000_5a01);
+  check_reg(REG_INJECT, 32'h0f00_5a01);
   write_reg(REG_INJECT, 32'h0000_7700, 4'b0010);
-  check_reg(REG_INJECT, 32'h0000_7701);
+  check_reg(REG_INJECT, 32'h0f00_7701);
   write_reg(REG_INJECT, 32'h0000_0000, 4'b0001);
-  check_reg(REG_INJECT, 32'h0000_7700);
+  check_reg(REG_INJECT, 32'h0f00_7700);
   write_reg(REG_FAULT, 32'hffff_ffff);
   check_all_registers();
 
@@ -1318,6 +1318,378 @@
   $display("random run: %0d attempts, %0d commits, %0d rollbacks, %0d beats", attempt_starts, release_pulses, replay_pulses, beats_received);
 endtask
 
+// Per-slice injection (SKIP)
+
+// The register accesses of these tests are served by one process. The simulator of the sign-off bench
+// copies a task's body into every place that calls it, and the bench already compiles to one very large
+// function, so each access here costs a request instead of another copy of the AXI master.
+typedef enum {REQUEST_WRITE, REQUEST_CHECK, REQUEST_CHECK_ALL} request_kind_t;
+request_kind_t request_kind = REQUEST_CHECK_ALL;
+logic [11:0] request_address = '0;
+logic [31:0] request_data = '0;
+logic [3:0] request_strobe = 4'hf;
+logic [1:0] request_response = OKAY;
+bit request_pending = 1'b0;
+
+initial begin : register_requests
+  forever begin
+    wait (request_pending);
+    case (request_kind)
+      REQUEST_WRITE: write_reg(request_address, request_data, request_strobe, request_response);
+      REQUEST_CHECK: check_reg(request_address, request_data, request_response);
+      default: check_all_registers();
+    endcase
+    request_pending = 1'b0;
+  end
+end
+
+task automatic request(input request_kind_t kind, input logic [11:0] address, input logic [31:0] data,
+                       input logic [3:0] strobe, input logic [1:0] response);
+  request_kind = kind;
+  request_address = address;
+  request_data = data;
+  request_strobe = strobe;
+  request_response = response;
+  request_pending = 1'b1;
+  wait (!request_pending);
+endtask
+
+task automatic put(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
+                   input logic [1:0] response = OKAY);
+  request(REQUEST_WRITE, address, data, strobe, response);
+endtask
+
+task automatic expect_reg(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response = OKAY);
+  request(REQUEST_CHECK, address, data, 4'hf, response);
+endtask
+
+task automatic expect_all();
+  request(REQUEST_CHECK_ALL, '0, '0, 4'hf, OKAY);
+endtask
+
+task automatic put_inject(input bit lane, input int slot, input int count, input logic [3:0] skip);
+  put(REG_INJECT, {4'd0, skip, count[7:0], slot[7:0], 7'd0, lane});
+endtask
+
+task automatic put_skip(input logic [3:0] skip);
+  put(REG_INJECT, {4'd0, skip, 24'd0}, 4'b1000);
+endtask
+
+task automatic put_ctrl(input logic [1:0] op);
+  put(REG_CTRL, {28'd0, 1'b1, op, 1'b1});
+endtask
+
+// A test that follows another in the same run takes the engine idle, as that one left it, and sets
+// what it needs itself. Alone in a run it starts the bench.
+task automatic follow_on_start(input logic [31:0] key);
+  if (rst_n !== 1'b1) bench_start(key);
+  cycle_budget = cycle + 30000;
+  gap_permille = 0;
+  rs_stall_permille = 0;
+  rs_hold = 1'b0;
+  replay_delay = 0;
+  hold_start = 1'b0;
+  axi_skew = 1'b0;
+  wait_idle(6000);
+  put(REG_FAULT, 32'h3);
+  put(REG_RETRY_LIMIT, 32'h3);
+  put(REG_IRQ_EN, 32'h3);
+  put(REG_INJECT, 32'h0);
+  put_ctrl(OP_CMUL);
+  expect_all();
+endtask
+
+task automatic wait_released(input int block);
+  int guard;
+  guard = 0;
+  while (release_ptr <= block && guard < 20000) begin
+    @(posedge clk);
+    guard++;
+  end
+  if (guard >= 20000) fail($sformatf("block %0d never released", block));
+endtask
+
+// One injected attempt with the next block behind it, which the rollback discards. The slices that
+// flip mismatch, every slice restores, and the resend commits what a clean run gives.
+task automatic inject_and_resend(input bit lane, input int slot, input logic [3:0] skip, input logic [3:0] failing);
+  logic [31:0] mismatches;
+  logic [31:0] commits;
+  int replays;
+  mismatches = mismatch_count_model;
+  commits = commit_count_model;
+  replays = replay_pulses;
+  put_inject(lane, slot, 1, skip);
+  blocks_limit += 2;
+  wait_mismatches(mismatches + 1);
+  if (last_fail_model !== failing)
+    fail($sformatf("SKIP %h: the bench model fails slices %h, expected %h", skip, last_fail_model, failing));
+  expect_reg(REG_LAST_FAIL, {28'd0, failing});
+  expect_reg(REG_MISMATCH_COUNT, mismatches + 1);
+  wait_idle(5000);
+  if (replay_pulses != replays + 1) fail($sformatf("SKIP %h: %0d sb_replay pulses, expected 1", skip, replay_pulses - replays));
+  if (commit_count_model != commits + 2) fail($sformatf("SKIP %h: %0d commits, expected 2", skip, commit_count_model - commits));
+  expect_all();
+endtask
+
+task automatic test_inject_slices();
+  logic [1:0] ops [3];
+  bit lanes [3];
+  int slots [3];
+  logic [3:0] skips [3];
+  logic [3:0] failing [3];
+  int block;
+  logic [31:0] mismatches;
+
+  // each slice alone on each lane, integrating so that a missed restore shows in the resend
+  for (int lane = 0; lane < 2; lane++) begin
+    put_ctrl(lane == 0 ? OP_CMUL : OP_MAGSQ);
+    for (int slice = 0; slice < SLICES; slice++)
+      inject_and_resend(lane[0], 85 * (lane == 0 ? slice : 3 - slice), ~(4'd1 << slice), 4'd1 << slice);
+  end
+
+  // two slices at once, and none skipped
+  ops = '{OP_CMAC, OP_CMUL, OP_CMUL};
+  lanes = '{1'b1, 1'b0, 1'b1};
+  slots = '{128, 7, 200};
+  skips = '{4'b1010, 4'b0110, 4'b0000};
+  failing = '{4'b0101, 4'b1001, 4'b1111};
+  for (int item = 0; item < 3; item++) begin
+    put_ctrl(ops[item]);
+    inject_and_resend(lanes[item], slots[item], skips[item], failing[item]);
+  end
+
+  // SKIP written inside a failing attempt before its injected slot: that attempt keeps slice 0, and the
+  // resend of the same block takes slice 3
+  mismatches = mismatch_count_model;
+  put_inject(1'b0, 200, 2, 4'b1110);
+  block = blocks_limit;
+  blocks_limit += 2;
+  wait_sent(block, 40);
+  put_skip(4'b0111);
+  if (send_block != block || send_slot >= 200) fail("SKIP write did not act before the injected slot");
+  wait_mismatches(mismatches + 1);
+  expect_reg(REG_LAST_FAIL, 32'h1);
+  wait_mismatches(mismatches + 2);
+  expect_reg(REG_LAST_FAIL, 32'h8);
+  wait_idle(6000);
+  if (mismatch_count_model != mismatches + 2) fail("SKIP written in a block: expected two failed verdicts");
+  expect_all();
+endtask
+
+task automatic test_inject_count();
+  int block;
+  int replays;
+  int accepted;
+  logic [31:0] mismatches;
+  put(REG_IRQ_EN, 32'h2);
+  mismatches = mismatch_count_model;
+  replays = replay_pulses;
+
+  // COUNT 1 with every slice skipped and blocks back to back: the injected attempt commits, and the
+  // next block starts before its verdict and is not injected, although SKIP is cleared before it starts
+  put_inject(1'b1, 90, 1, 4'hf);
+  block = blocks_limit;
+  blocks_limit += 3;
+  wait_sent(block, 40);
+  put_skip(4'h0);
+  wait_sent(block + 1, 1);
+  if (release_ptr != block) fail("the block after the injected attempt did not start before its verdict");
+  wait_idle(5000);
+  expect_reg(REG_INJECT, 32'h0000_5a01);
+  expect_reg(REG_FAULT, 32'h0);
+  run_blocks(1);
+  if (replay_pulses != replays || mismatch_count_model != mismatches) fail("COUNT 1 with SKIP 0xF: a block failed");
+
+  // COUNT 2: two injected attempts, each using up one count at its verdict, and no wrap
+  put_inject(1'b0, 10, 2, 4'hf);
+  block = blocks_limit;
+  blocks_limit += 4;
+  wait_released(block);
+  expect_reg(REG_INJECT, 32'h0f01_0a00);
+  wait_released(block + 1);
+  expect_reg(REG_INJECT, 32'h0f00_0a00);
+  wait_idle(6000);
+  expect_reg(REG_INJECT, 32'h0f00_0a00);
+  put_skip(4'h0);
+  run_blocks(1);
+  if (replay_pulses != replays || mismatch_count_model != mismatches) fail("COUNT 2 with SKIP 0xF: a block failed");
+  expect_reg(REG_FAULT, 32'h0);
+  expect_all();
+
+  // COUNT 2 with SKIP moved to slice 2 inside the first block: the second attempt is the next block,
+  // and it fails in slice 2 alone
+  put_inject(1'b1, 180, 2, 4'hf);
+  block = blocks_limit;
+  blocks_limit += 3;
+  wait_sent(block, 40);
+  put_skip(4'b1011);
+  wait_mismatches(mismatches + 1);
+  if (release_ptr != block + 1) fail("the first injected attempt did not commit");
+  expect_reg(REG_LAST_FAIL, 32'h4);
+  wait_idle(6000);
+  if (mismatch_count_model != mismatches + 1) fail("COUNT 2 with SKIP moved: expected one failed verdict");
+  expect_reg(REG_INJECT, 32'h0b00_b401);
+
+  // COUNT cleared through its own byte while the injected attempt runs: that attempt stays injected, and its
+  // verdict leaves COUNT at 0 instead of taking it below
+  put_inject(1'b0, 200, 1, 4'h0);
+  block = blocks_limit;
+  blocks_limit += 2;
+  wait_sent(block, 40);
+  put(REG_INJECT, 32'h0, 4'b0100);
+  wait_mismatches(mismatches + 2);
+  expect_reg(REG_INJECT, 32'h0000_c800);
+  expect_reg(REG_LAST_FAIL, 32'hf);
+  wait_idle(6000);
+  if (mismatch_count_model != mismatches + 2) fail("COUNT cleared in a block: expected one failed verdict");
+  expect_reg(REG_INJECT, 32'h0000_c800);
+
+  // one slice failing RETRY_LIMIT times in a row, at limits 3 and 2
+  put(REG_FAULT, 32'h1);
+  for (int limit = 3; limit >= 2; limit--) begin
+    put(REG_RETRY_LIMIT, limit);
+    mismatches = mismatch_count_model;
+    put_inject(limit[0], limit == 3 ? 64 : 250, limit, limit == 3 ? 4'b1101 : 4'b0111);
+    blocks_limit += 1;
+    wait_fatal();
+    accepted = handshake_count;
+    wait_clk(400);
+    if (handshake_count != accepted) fail("samples accepted in the fatal state");
+    if (mismatch_count_model != mismatches + limit) fail($sformatf("one slice alone: expected %0d failed verdicts", limit));
+    expect_reg(REG_LAST_FAIL, limit == 3 ? 32'h2 : 32'h8);
+    expect_reg(REG_FAULT, 32'h3);
+    expect_all();
+    put(REG_FAULT, 32'h3);
+    wait_idle(3000);
+  end
+  put(REG_RETRY_LIMIT, 32'h3);
+  expect_all();
+endtask
+
+task automatic test_inject_fields();
+  logic [31:0] data [6];
+  logic [3:0] strobes [6];
+  logic [31:0] reads [6];
+  logic [31:0] mismatches;
+
+  // byte strobe 3 alone replaces SKIP, whatever the other bytes carry, and other strobes leave it
+  data = '{32'hf5a5_3301, 32'hfaff_3301, 32'hf0ff_ffff, 32'hfa00_0000, 32'hffff_ffff, 32'h00ff_ffff};
+  strobes = '{4'b1000, 4'b0011, 4'b0000, 4'b0111, 4'b1000, 4'b1000};
+  reads = '{32'h0500_0000, 32'h0500_3301, 32'h0500_3301, 32'h0500_0000, 32'h0f00_0000, 32'h0000_0000};
+  for (int item = 0; item < 6; item++) begin
+    put(REG_INJECT, data[item], strobes[item]);
+    expect_reg(REG_INJECT, reads[item]);
+  end
+  expect_all();
+
+  // SKIP alone arms nothing while COUNT is 0
+  mismatches = mismatch_count_model;
+  put_skip(4'h7);
+  run_blocks(2);
+  if (mismatch_count_model != mismatches) fail("a write of SKIP alone injected an attempt");
+
+  // the other fields through their own bytes arm it, with SKIP as strobe 3 left it
+  put(REG_INJECT, 32'h0000_9c01, 4'b0011);
+  put(REG_INJECT, 32'h0001_0000, 4'b0100);
+  expect_reg(REG_INJECT, 32'h0701_9c01);
+  blocks_limit += 2;
+  wait_mismatches(mismatches + 1);
+  expect_reg(REG_LAST_FAIL, 32'h8);
+  wait_idle(5000);
+  expect_all();
+endtask
+
+task automatic test_inject_reset_core();
+  int block;
+  logic [31:0] mismatches;
+
+  // a core reset in mid-block returns SKIP to 0
+  put_inject(1'b1, 20, 0, 4'hb);
+  expect_reg(REG_INJECT, 32'h0b00_1401);
+  block = blocks_limit;
+  blocks_limit += 2;
+  wait_sent(block, 120);
+  core_reset(8);
+  wait_idle(5000);
+  expect_reg(REG_INJECT, 32'h0);
+
+  // the other fields through their own bytes: with SKIP at its reset value every slice flips
+  mismatches = mismatch_count_model;
+  put(REG_INJECT, 32'hff01_1401, 4'b0111);
+  expect_reg(REG_INJECT, 32'h0001_1401);
+  blocks_limit += 2;
+  wait_mismatches(mismatches + 1);
+  expect_reg(REG_LAST_FAIL, 32'hf);
+  wait_idle(5000);
+
+  // a SKIP write during a core reset is refused
+  fork
+    core_reset(200);
+    begin
+      wait_clk(12);
+      put(REG_INJECT, 32'h0e00_0000, 4'b1000, SLVERR);
+      expect_reg(REG_INJECT, 32'h0);
+    end
+  join
+  wait_ready();
+  expect_all();
+endtask
+
+task automatic test_inject_reset_axi();
+  int block;
+  logic [31:0] mismatches;
+
+  // an AXI reset in mid-block keeps SKIP, and the engine stops after that block
+  put_inject(1'b0, 100, 0, 4'hd);
+  block = blocks_limit;
+  blocks_limit += 3;
+  wait_sent(block, 90);
+  axi_reset(8);
+  wait_clk(700);
+  if (send_block != block + 1 || send_slot != 0 || release_ptr != block + 1)
+    fail($sformatf("engine did not stop after block %0d (sending %0d.%0d, released %0d)", block, send_block, send_slot, release_ptr));
+  blocks_limit = block + 1;
+  expect_reg(REG_INJECT, 32'h0d00_6400);
+  expect_all();
+
+  // COUNT through its own byte arms it, and slice 1 alone flips
+  put(REG_IRQ_EN, 32'h3);
+  put_ctrl(OP_CMUL);
+  mismatches = mismatch_count_model;
+  put(REG_INJECT, 32'h0001_0000, 4'b0100);
+  blocks_limit += 2;
+  wait_mismatches(mismatches + 1);
+  expect_reg(REG_LAST_FAIL, 32'h2);
+  wait_idle(5000);
+  expect_all();
+endtask
+
+task automatic run_skip_test(input string name);
+  follow_on_start(32'h51ce_0001);
+  case (name)
+    "inject_slices": test_inject_slices();
+    "inject_count": test_inject_count();
+    "inject_fields": test_inject_fields();
+    "inject_reset_core": test_inject_reset_core();
+    "inject_reset_axi": test_inject_reset_axi();
+    default: fail($sformatf("unknown test %s", name));
+  endcase
+endtask
+
+// Tests named in +then=, separated by commas, run after the first on the same bench.
+task automatic run_follow_on();
+  string names;
+  int start;
+  if (!$value$plusargs("then=%s", names)) return;
+  start = 0;
+  for (int index = 0; index <= names.len(); index++) begin
+    if (index == names.len() || names[index] == ",") begin
+      run_skip_test(names.substr(start, index - 1));
+      start = index + 1;
+    end
+  end
+endtask
+
 task automatic run_test();
   case (test_name)
     "workload": test_workload();
@@ -1331,6 +1703,7 @@
     "reset_both": test_reset_both();
     "reset_sweep": test_reset_sweep();
     "random": test_random();
+    "inject_slices", "inject_count", "inject_fields", "inject_reset_core", "inject_reset_axi": run_skip_test(test_name);
     default: fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
