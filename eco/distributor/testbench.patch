diff -ruN a/tb/vpu_tb_tests.svh b/tb/vpu_tb_tests.svh
--- a/tb/vpu_tb_tests.svh
+++ b/tb/vpu_tb_tests.svh
@@ -1323,12 +1323,13 @@
 // The register accesses of these tests are served by one process. The simulator of the sign-off bench
 // copies a task's body into every place that calls it, and the bench already compiles to one very large
 // function, so each access here costs a request instead of another copy of the AXI master.
-typedef enum {REQUEST_WRITE, REQUEST_CHECK, REQUEST_CHECK_ALL, REQUEST_READ} request_kind_t;
+typedef enum {REQUEST_WRITE, REQUEST_CHECK, REQUEST_CHECK_ALL, REQUEST_READ, REQUEST_TRY_WRITE} request_kind_t;
 request_kind_t request_kind = REQUEST_CHECK_ALL;
 logic [11:0] request_address = '0;
 logic [31:0] request_data = '0;
 logic [3:0] request_strobe = 4'hf;
 logic [1:0] request_response = OKAY;
+bit request_done = 1'b0;
 bit request_pending = 1'b0;
 
 initial begin : register_requests
@@ -1338,6 +1339,7 @@
       REQUEST_WRITE: write_reg(request_address, request_data, request_strobe, request_response);
       REQUEST_CHECK: check_reg(request_address, request_data, request_response);
       REQUEST_READ: read_reg(request_address, request_data, request_response);
+      REQUEST_TRY_WRITE: write_reg_response(request_address, request_data, request_strobe, request_response, request_done);
       default: check_all_registers();
     endcase
     request_pending = 1'b0;
@@ -1374,6 +1376,12 @@
   response = request_response;
 endtask
 
+// A write whose response is judged by the caller
+task automatic try_put(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
+  request(REQUEST_TRY_WRITE, address, data, 4'hf, OKAY);
+  response = request_done ? request_response : 2'bxx;
+endtask
+
 task automatic put_inject(input bit lane, input int slot, input int count, input logic [3:0] skip);
   put(REG_INJECT, {4'd0, skip, count[7:0], slot[7:0], 7'd0, lane});
 endtask
@@ -1815,6 +1823,284 @@
   endcase
 endtask
 
+// Release 1.8: a first sample that meets a failed verdict
+
+// The next block's first sample is accepted a few cycles before the sb_replay of a failed verdict. The rollback
+// discards it, and the block is sent again after the resent one. It must stay unreleased through the restore, keep
+// the operation that it started with, and be resent and released even when RUN is cleared.
+
+// result blocks of one case at the pins, checked against the expected beats and rs_ok
+string case_label = "";
+bit case_watch = 1'b0;
+int case_beats = 0;
+int expected_beats [$];
+bit expected_ok [$];
+
+always @(posedge clk) begin : case_results
+  if (case_watch && !finishing && rs_valid === 1'b1 && rs_ready) begin
+    case_beats++;
+    if (expected_beats.size() == 0) begin
+      fail($sformatf("%s: result beat after the expected blocks", case_label));
+      case_watch = 1'b0;
+    end else if (rs_last === 1'b1) begin
+      if (case_beats != expected_beats[0] || rs_ok !== expected_ok[0])
+        fail($sformatf("%s: result block of %0d beats with rs_ok %b, expected %0d beats with rs_ok %b", case_label,
+                       case_beats, rs_ok, expected_beats[0], expected_ok[0]));
+      void'(expected_beats.pop_front());
+      void'(expected_ok.pop_front());
+      case_beats = 0;
+    end else if (case_beats >= expected_beats[0]) begin
+      fail($sformatf("%s: result block runs past %0d beats, expected %0d beats with rs_ok %b", case_label,
+                     expected_beats[0], expected_beats[0], expected_ok[0]));
+      case_watch = 1'b0;
+    end
+  end
+end
+
+function automatic void expect_block(input logic [1:0] op, input bit ok);
+  expected_beats.push_back(op == OP_CMAC ? num_acc : SLOTS);
+  expected_ok.push_back(ok);
+endfunction
+
+// cycles from the last sample of a block to its sb_replay, measured on the lone block
+int replay_lag = 15;
+localparam int RELEASE_WAIT = 1500;
+
+task automatic wait_cycle_number(input longint number);
+  while (cycle < number) @(negedge clk);
+endtask
+
+task automatic expect_status(input logic [31:0] expected, input string when);
+  logic [31:0] data;
+  logic [1:0] response;
+  get(REG_STATUS, data, response);
+  if (response !== OKAY || data !== expected)
+    fail($sformatf("%s: STATUS reads %h (%0d) %s, expected %h (UNRELEASED %0d)", case_label, data, response, when,
+                   expected, expected[5:4]));
+endtask
+
+task automatic wait_replay(input int replays, output longint pulse);
+  int guard;
+  guard = 0;
+  while (replay_pulses == replays && guard < 3000) begin
+    @(negedge clk);
+    guard++;
+  end
+  if (guard >= 3000) fail($sformatf("%s: no sb_replay", case_label));
+  pulse = cycle - 1;
+endtask
+
+task automatic wait_release(input int block, input longint pulse);
+  while (release_ptr <= block && cycle < pulse + RELEASE_WAIT) @(negedge clk);
+  if (release_ptr <= block)
+    fail($sformatf("%s: block %0d not released %0d cycles after sb_replay", case_label, block, RELEASE_WAIT));
+endtask
+
+// The next block's first sample is held back while the block ahead of it finishes, and let in so that it is
+// accepted the given number of cycles before the sb_replay of that block. With gap set, a first sample three or
+// more cycles ahead is followed by one idle cycle two cycles before the pulse.
+task automatic start_before_replay(input int spacing, input bit gap, output longint pulse);
+  int guard;
+  int replays;
+  longint accepted;
+  guard = 0;
+  while (send_slot == 0 && guard < 3000) begin
+    @(negedge clk);
+    guard++;
+  end
+  hold_start = 1'b1;
+  while (send_slot != 0 && guard < 3000) begin
+    @(negedge clk);
+    guard++;
+  end
+  replays = replay_pulses;
+  wait_cycle_number(block_end_cycle + replay_lag - spacing - 1);
+  hold_start = 1'b0;
+  accepted = -1;
+  while (replay_pulses == replays && guard < 3000) begin
+    if (gap && spacing >= 3 && cycle == block_end_cycle + replay_lag - 3) gap_left = 1;
+    @(negedge clk);
+    if (accepted < 0 && send_slot != 0) accepted = cycle - 1;
+    guard++;
+  end
+  pulse = cycle - 1;
+  if (guard >= 3000) fail($sformatf("%s: the block ahead was not sent and rolled back", case_label));
+  else if (pulse - accepted != spacing)
+    fail($sformatf("%s: first sample accepted %0d cycles before sb_replay, expected %0d", case_label,
+                   accepted < 0 ? 0 : pulse - accepted, spacing));
+endtask
+
+// Each case fails block N once. In alone no block follows it, and in stopped RUN is cleared in N, so that the next
+// block is offered but never accepted. In op and run the next block starts the given number of cycles before the
+// pulse, and OP is changed or RUN cleared in the restore. In twice N fails again, and the resend of the next block
+// meets the second pulse in the same way.
+task automatic discarded_case(input string variant, input int spacing);
+  int block;
+  int releases;
+  int replays;
+  int starts;
+  int index;
+  longint pulse;
+  logic [31:0] data;
+  logic [31:0] old_coef;
+  logic [31:0] new_coef;
+  logic [1:0] response;
+  logic [1:0] expected_response;
+  int guard;
+
+  if (variant == "alone" || variant == "stopped") case_label = $sformatf("discarded_start: %s", variant);
+  else case_label = $sformatf("discarded_start: %s, spacing %0d", variant, spacing);
+  put(REG_FAULT, 32'h1);
+  put(REG_CTRL, {28'd0, 1'b0, OP_CMAC, 1'b1});
+  put_inject(1'b0, 7, variant == "twice" ? 2 : 1, 4'h0);
+  block = blocks_limit;
+  releases = release_pulses;
+  replays = replay_pulses;
+  expected_beats.delete();
+  expected_ok.delete();
+  case_beats = 0;
+  case_watch = 1'b1;
+  expect_block(OP_CMAC, 1'b0);
+  if (variant == "twice") expect_block(OP_CMAC, 1'b0);
+  expect_block(OP_CMAC, 1'b1);
+
+  // lone block, which also gives the verdict lag
+  if (variant == "alone") begin
+    blocks_limit = block + 1;
+    wait_replay(replays, pulse);
+    replay_lag = int'(pulse - block_end_cycle);
+    if (replay_lag < 1 || replay_lag > VERDICT_MAX) fail($sformatf("%s: sb_replay %0d cycles after the last sample", case_label, replay_lag));
+    wait_clk(20);
+    expect_status(32'h1a, "in the restore");
+  end
+
+  // RUN cleared in block N with N+1 offered: only N is resent, and a coefficient write is taken after its release
+  if (variant == "stopped") begin
+    blocks_limit = block + 2;
+    expect_block(OP_CMAC, 1'b1);
+    wait_sent(block, 100);
+    put(REG_CTRL, {28'd0, 1'b0, OP_CMAC, 1'b0});
+    wait_replay(replays, pulse);
+    wait_clk(20);
+    expect_status(32'h1a, "in the restore");
+    wait_release(block, pulse);
+    starts = attempt_starts;
+    wait_clk(100);
+    if (attempt_starts != starts) fail($sformatf("%s: block %0d accepted with RUN clear", case_label, block + 1));
+    index = 100;
+    new_coef = ~coef_model[index];
+    try_put(REG_COEF + 12'(4 * index), new_coef, response);
+    if (response !== OKAY)
+      fail($sformatf("%s: COEF[%0d] write answered %0d with the engine stopped, expected OKAY", case_label, index, response));
+    get(REG_COEF + 12'(4 * index), data, response);
+    if (data !== new_coef)
+      fail($sformatf("%s: COEF[%0d] reads %h after its write with the engine stopped, expected %h", case_label, index, data, new_coef));
+    put(REG_CTRL, {28'd0, 1'b0, OP_CMAC, 1'b1});
+  end
+
+  // OP changed or RUN cleared in the restore
+  if (variant == "op" || variant == "run") begin
+    blocks_limit = variant == "run" ? block + 3 : block + 2;
+    expect_block(OP_CMAC, 1'b1);
+    if (variant == "run") expect_block(OP_CMAC, 1'b1);
+    start_before_replay(spacing, 1'b0, pulse);
+    wait_clk(20);
+    expect_status(32'h2a, "in the restore");
+    if (variant == "run") put(REG_CTRL, {28'd0, 1'b0, OP_CMAC, 1'b0});
+    else put(REG_CTRL, {28'd0, 1'b0, OP_CMUL, 1'b1});
+  end
+
+  // COEF refused until N+1 is released, then taken
+  if (variant == "run") begin
+    wait_release(block, pulse);
+    index = 3 + 11 * spacing;
+    old_coef = coef_model[index];
+    new_coef = ~old_coef;
+    try_put(REG_COEF + 12'(4 * index), new_coef, response);
+    if (release_ptr > block + 1) fail($sformatf("%s: block %0d released before the first COEF write was answered", case_label, block + 1));
+    if (response !== SLVERR)
+      fail($sformatf("%s: COEF[%0d] write answered %0d before block %0d was released, expected SLVERR", case_label, index, response, block + 1));
+    get(REG_COEF + 12'(4 * index), data, response);
+    if (data !== coef_model[index] || coef_model[index] !== old_coef)
+      fail($sformatf("%s: COEF[%0d] reads %h after a write before block %0d was released, expected %h", case_label, index, data, block + 1, old_coef));
+
+    wait_release(block + 1, pulse);
+    starts = attempt_starts;
+    wait_clk(100);
+    if (attempt_starts != starts) fail($sformatf("%s: block %0d accepted with RUN clear", case_label, send_block));
+    old_coef = coef_model[index];
+    new_coef = old_coef ^ 32'h0001_0001;
+    expected_response = release_ptr > highest_started ? OKAY : SLVERR;
+    try_put(REG_COEF + 12'(4 * index), new_coef, response);
+    if (response !== expected_response)
+      fail($sformatf("%s: COEF[%0d] write answered %0d with blocks up to %0d released and %0d sent, expected %0d", case_label,
+                     index, response, release_ptr - 1, highest_started, expected_response));
+    get(REG_COEF + 12'(4 * index), data, response);
+    if (data !== (expected_response == OKAY ? new_coef : old_coef))
+      fail($sformatf("%s: COEF[%0d] reads %h after a write answered %0d", case_label, index, data, expected_response));
+
+    // both tables took the word, so the next block commits
+    replays = replay_pulses;
+    put(REG_CTRL, {28'd0, 1'b0, OP_CMAC, 1'b1});
+  end
+
+  // N+1 started as MAGSQ, and OP changed to CMAC in the second restore
+  if (variant == "twice") begin
+    blocks_limit = block + 2;
+    expect_block(OP_MAGSQ, 1'b1);
+    wait_sent(block, 100);
+    put(REG_CTRL, {28'd0, 1'b0, OP_MAGSQ, 1'b1});
+    start_before_replay(spacing, 1'b1, pulse);
+    wait_clk(20);
+    expect_status(32'h2a, "in the first restore");
+    start_before_replay(spacing, 1'b1, pulse);
+    wait_clk(20);
+    expect_status(32'h2a, "in the second restore");
+    put(REG_CTRL, {28'd0, 1'b0, OP_CMAC, 1'b1});
+  end
+
+  // every block released, results complete
+  if (variant == "op" || variant == "twice") wait_release(block + 1, pulse);
+  guard = 0;
+  while (!engine_idle() && guard < 3000) begin
+    @(negedge clk);
+    guard++;
+  end
+  if (guard >= 3000) fail($sformatf("%s: blocks not finished, sending %0d.%0d with %0d released", case_label, send_block, send_slot, release_ptr));
+  wait_clk(12);
+  if (expected_beats.size() != 0) fail($sformatf("%s: %0d result blocks missing", case_label, expected_beats.size()));
+  case_watch = 1'b0;
+  if (variant == "run" && replay_pulses != replays) fail($sformatf("%s: block %0d rolled back after the COEF write", case_label, block + 2));
+  if (release_pulses - releases != blocks_limit - block)
+    fail($sformatf("%s: %0d sb_release pulses, expected %0d", case_label, release_pulses - releases, blocks_limit - block));
+  if (release_ptr <= highest_started)
+    fail($sformatf("%s: block %0d still unreleased in the sample buffer", case_label, release_ptr));
+  expect_status(32'h09, "at the end");
+endtask
+
+// +variant= and +spacing= pick cases. The lone block always runs first, for the verdict lag. twice is run at the
+// first three spacings only, to keep the run short.
+task automatic test_discarded_start();
+  string variants [3];
+  string only_variant;
+  int only_spacing;
+  variants = '{"op", "run", "twice"};
+  follow_on_start(32'h0018_0001);
+  cycle_budget = cycle + 60000;
+  put(REG_RETRY_LIMIT, 32'hf);
+  if (!$value$plusargs("variant=%s", only_variant)) only_variant = "";
+  if (!$value$plusargs("spacing=%d", only_spacing)) only_spacing = 0;
+  discarded_case("alone", 0);
+  if (only_variant == "" || only_variant == "stopped") discarded_case("stopped", 0);
+  for (int spacing = 1; spacing <= 7; spacing++)
+    foreach (variants[item])
+      if ((only_variant == "" || only_variant == variants[item]) && (only_spacing == 0 || only_spacing == spacing)
+          && (variants[item] != "twice" || spacing <= 3))
+        discarded_case(variants[item], spacing);
+  put(REG_RETRY_LIMIT, 32'h3);
+  put(REG_FAULT, 32'h1);
+endtask
+
 // Tests named in +then=, separated by commas, run after the first on the same bench.
 task automatic run_follow_on();
   string names;
@@ -1823,7 +2109,8 @@
   start = 0;
   for (int index = 0; index <= names.len(); index++) begin
     if (index == names.len() || names[index] == ",") begin
-      if (is_metal_test(names.substr(start, index - 1))) run_metal_test(names.substr(start, index - 1));
+      if (names.substr(start, index - 1) == "discarded_start") test_discarded_start();
+      else if (is_metal_test(names.substr(start, index - 1))) run_metal_test(names.substr(start, index - 1));
       else run_skip_test(names.substr(start, index - 1));
       start = index + 1;
     end
@@ -1845,6 +2132,7 @@
     "random": test_random();
     "inject_slices", "inject_count", "inject_fields", "inject_reset_core", "inject_reset_axi": run_skip_test(test_name);
     "fatal_irq", "info_revision", "reset_axi_irq", "irq_enable_readback", "irq_mask": run_metal_test(test_name);
+    "discarded_start": test_discarded_start();
     default: fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
