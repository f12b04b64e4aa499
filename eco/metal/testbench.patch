diff -ruN a/tb/vpu_tb.sv b/tb/vpu_tb.sv
--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -23,6 +23,7 @@
   localparam int FAULT_LAG = 9;
   localparam int RESET_EDGES = 3;
   localparam int AXI_RUN_LAG = 16;
+  localparam int IRQ_RELEASE_EDGES = 3;
 
   // register map
   localparam logic [11:0] REG_CTRL = 12'h000;
@@ -37,6 +38,9 @@
   localparam logic [11:0] REG_INFO = 12'h024;
   localparam logic [11:0] REG_COEF = 12'h400;
 
+  // INFO[7:4], 0 in releases 1.0 to 1.6
+  localparam logic [3:0] METAL_REV = 4'd1;
+
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [1:0] DECERR = 2'd3;
@@ -717,7 +721,7 @@
     logic [2:0] expected;
     logic [2:0] seen;
     if (!finishing) begin
-      expected = {(sticky_model & irq_en_model[0]) | (fatal_model & irq_en_model[1]), fatal_model, sticky_model};
+      expected = {fatal_model | (sticky_model & irq_en_model[0]), fatal_model, sticky_model};
       seen = {fault_irq, fault_fatal, fault_mismatch};
       if (!axi_trusted || !core_trusted) fault_settle_until = cycle + 2 * FAULT_LAG;
       if (expected != fault_expected_previous && fault_settle_until < cycle + FAULT_LAG) fault_settle_until = cycle + FAULT_LAG;
diff -ruN a/tb/vpu_tb_axi.svh b/tb/vpu_tb_axi.svh
--- a/tb/vpu_tb_axi.svh
+++ b/tb/vpu_tb_axi.svh
@@ -328,7 +328,7 @@
     REG_MISMATCH_COUNT: return mismatch_count_model;
     REG_COMMIT_COUNT: return commit_count_model;
     REG_LAST_FAIL: return {28'd0, last_fail_model};
-    REG_INFO: return num_acc;
+    REG_INFO: return {24'd0, METAL_REV, 4'(num_acc)};
     default: return 32'd0;
   endcase
 endfunction
diff -ruN a/tb/vpu_tb_tests.svh b/tb/vpu_tb_tests.svh
--- a/tb/vpu_tb_tests.svh
+++ b/tb/vpu_tb_tests.svh
@@ -121,7 +121,7 @@
   logic [31:0] info;
   logic [1:0] response;
   read_reg(REG_INFO, info, response);
-  if (response !== OKAY || info[31:4] !== 28'd0 || info[3:0] < 2 || info[3:0] > 8) fail($sformatf("INFO reads %h", info));
+  if (response !== OKAY || info[31:8] !== 24'd0 || info[3:0] < 2 || info[3:0] > 8) fail($sformatf("INFO reads %h", info));
   else num_acc = int'(info[3:0]);
 endtask
 
@@ -1323,7 +1323,7 @@
 // The register accesses of these tests are served by one process. The simulator of the sign-off bench
 // copies a task's body into every place that calls it, and the bench already compiles to one very large
 // function, so each access here costs a request instead of another copy of the AXI master.
-typedef enum {REQUEST_WRITE, REQUEST_CHECK, REQUEST_CHECK_ALL} request_kind_t;
+typedef enum {REQUEST_WRITE, REQUEST_CHECK, REQUEST_CHECK_ALL, REQUEST_READ} request_kind_t;
 request_kind_t request_kind = REQUEST_CHECK_ALL;
 logic [11:0] request_address = '0;
 logic [31:0] request_data = '0;
@@ -1337,6 +1337,7 @@
     case (request_kind)
       REQUEST_WRITE: write_reg(request_address, request_data, request_strobe, request_response);
       REQUEST_CHECK: check_reg(request_address, request_data, request_response);
+      REQUEST_READ: read_reg(request_address, request_data, request_response);
       default: check_all_registers();
     endcase
     request_pending = 1'b0;
@@ -1367,6 +1368,12 @@
   request(REQUEST_CHECK_ALL, '0, '0, 4'hf, OKAY);
 endtask
 
+task automatic get(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
+  request(REQUEST_READ, address, '0, 4'hf, OKAY);
+  data = request_data;
+  response = request_response;
+endtask
+
 task automatic put_inject(input bit lane, input int slot, input int count, input logic [3:0] skip);
   put(REG_INJECT, {4'd0, skip, count[7:0], slot[7:0], 7'd0, lane});
 endtask
@@ -1381,7 +1388,7 @@
 
 // A test that follows another in the same run takes the engine idle, as that one left it, and sets
 // what it needs itself. Alone in a run it starts the bench.
-task automatic follow_on_start(input logic [31:0] key);
+task automatic follow_on_start(input logic [31:0] key, input bit check_registers = 1'b1);
   if (rst_n !== 1'b1) bench_start(key);
   cycle_budget = cycle + 30000;
   gap_permille = 0;
@@ -1396,7 +1403,7 @@
   put(REG_IRQ_EN, 32'h3);
   put(REG_INJECT, 32'h0);
   put_ctrl(OP_CMUL);
-  expect_all();
+  if (check_registers) expect_all();
 endtask
 
 task automatic wait_released(input int block);
@@ -1676,6 +1683,138 @@
   endcase
 endtask
 
+// Metal revision 1 (release 1.7)
+
+// These tests start without the check of every register, whose INFO read differs between releases, so the two
+// that cover what release 1.7 keeps pass on release 1.6 too.
+task automatic expect_fault_outputs(input string test, input logic [2:0] expected);
+  wait_clk(2 * FAULT_LAG);
+  sample_point();
+  if ({fault_irq, fault_fatal, fault_mismatch} !== expected)
+    fail($sformatf("%s: fault_irq, fault_fatal, fault_mismatch = %b, expected %b with IRQ_EN %b", test,
+                   {fault_irq, fault_fatal, fault_mismatch}, expected, irq_en_model));
+endtask
+
+task automatic test_fatal_irq();
+  // FATAL with both enables clear
+  put(REG_IRQ_EN, 32'h0);
+  put(REG_RETRY_LIMIT, 32'h1);
+  put_inject(1'b0, 140, 1, 4'h0);
+  blocks_limit += 1;
+  wait_fatal();
+  expect_fault_outputs("fatal_irq", 3'b111);
+
+  // FATAL cleared with MISMATCH still set and masked: fault_irq falls, and the block is resent
+  put(REG_FAULT, 32'h2);
+  expect_fault_outputs("fatal_irq", 3'b001);
+  wait_idle(3000);
+  put(REG_FAULT, 32'h1);
+  put(REG_RETRY_LIMIT, 32'h3);
+endtask
+
+task automatic test_info_revision();
+  logic [31:0] info;
+  logic [1:0] response;
+  get(REG_INFO, info, response);
+  if (response !== OKAY || info[7:4] !== METAL_REV || info !== 32'h0000_0012)
+    fail($sformatf("info_revision: INFO reads %h (%0d), expected 00000012 with METAL_REV %0d", info, response, METAL_REV));
+endtask
+
+// An AXI reset alone of the minimum length, with FATAL set in the core. Both enables are set before it,
+// so fault_irq is high going in on every release, and the reset returns them to 0.
+task automatic test_reset_axi_irq();
+  logic [2:0] seen;
+  int rise_edge;
+  put(REG_IRQ_EN, 32'h3);
+  put(REG_RETRY_LIMIT, 32'h1);
+  put_inject(1'b1, 30, 1, 4'h0);
+  blocks_limit += 1;
+  wait_fatal();
+  expect_fault_outputs("reset_axi_irq", 3'b111);
+
+  // every fault output low from the third axi_clk edge of the reset
+  sample_point();
+  axi_aresetn = 1'b0;
+  axi_reset_fall();
+  for (int edge_count = 1; edge_count <= 4; edge_count++) begin
+    sample_point();
+    if (edge_count >= RESET_EDGES && {fault_irq, fault_fatal, fault_mismatch} !== 3'b000)
+      fail($sformatf("reset_axi_irq: fault outputs %b at axi_clk edge %0d of the AXI reset",
+                     {fault_irq, fault_fatal, fault_mismatch}, edge_count));
+  end
+
+  // released half a clk period before an axi_clk edge, and counted in axi_clk rising edges
+  axi_aresetn = 1'b1;
+  axi_reset_rise();
+  rise_edge = 0;
+  for (int edge_count = 1; edge_count <= IRQ_RELEASE_EDGES + 4; edge_count++) begin
+    sample_point();
+    seen = {fault_irq, fault_fatal, fault_mismatch};
+    if (rise_edge == 0 && fault_irq === 1'b1) rise_edge = edge_count;
+    if (edge_count < IRQ_RELEASE_EDGES && seen !== 3'b000)
+      fail($sformatf("reset_axi_irq: fault outputs %b at axi_clk edge %0d after axi_aresetn rose", seen, edge_count));
+    if (edge_count >= IRQ_RELEASE_EDGES && seen !== 3'b111)
+      fail($sformatf("reset_axi_irq: fault outputs %b at axi_clk edge %0d after axi_aresetn rose, expected 111 from edge %0d",
+                     seen, edge_count, IRQ_RELEASE_EDGES));
+  end
+  if (rise_edge != 0) $display("reset_axi_irq: fault_irq rose at axi_clk edge %0d after axi_aresetn rose", rise_edge);
+
+  // IRQ_EN is back at 0 and FATAL still drives the line
+  expect_reg(REG_IRQ_EN, 32'h0);
+  expect_fault_outputs("reset_axi_irq", 3'b111);
+  put(REG_FAULT, 32'h3);
+  put_ctrl(OP_CMUL);
+  wait_idle(3000);
+endtask
+
+task automatic test_irq_enable_readback();
+  logic [31:0] written [5];
+  logic [31:0] data;
+  logic [1:0] response;
+  written = '{32'h2, 32'h1, 32'h3, 32'hffff_fffe, 32'h0};
+  foreach (written[item]) begin
+    put(REG_IRQ_EN, written[item]);
+    get(REG_IRQ_EN, data, response);
+    if (response !== OKAY || data !== {30'd0, written[item][1:0]})
+      fail($sformatf("irq_enable_readback: IRQ_EN reads %h (%0d) after a write of %h", data, response, written[item]));
+  end
+endtask
+
+// MISMATCH set and FATAL clear: only IRQ_EN[0] passes it to fault_irq
+task automatic test_irq_mask();
+  logic [31:0] mismatches;
+  put(REG_IRQ_EN, 32'h0);
+  mismatches = mismatch_count_model;
+  put_inject(1'b0, 200, 1, 4'h0);
+  blocks_limit += 1;
+  wait_mismatches(mismatches + 1);
+  wait_idle(3000);
+  put(REG_IRQ_EN, 32'h2);
+  expect_fault_outputs("irq_mask", 3'b001);
+  put(REG_IRQ_EN, 32'h1);
+  expect_fault_outputs("irq_mask", 3'b101);
+  put(REG_IRQ_EN, 32'h0);
+  expect_fault_outputs("irq_mask", 3'b001);
+  put(REG_FAULT, 32'h1);
+endtask
+
+function automatic bit is_metal_test(input string name);
+  return name == "fatal_irq" || name == "info_revision" || name == "reset_axi_irq" || name == "irq_enable_readback"
+         || name == "irq_mask";
+endfunction
+
+task automatic run_metal_test(input string name);
+  follow_on_start(32'h0017_0001, 1'b0);
+  case (name)
+    "fatal_irq": test_fatal_irq();
+    "info_revision": test_info_revision();
+    "reset_axi_irq": test_reset_axi_irq();
+    "irq_enable_readback": test_irq_enable_readback();
+    "irq_mask": test_irq_mask();
+    default: fail($sformatf("unknown test %s", name));
+  endcase
+endtask
+
 // Tests named in +then=, separated by commas, run after the first on the same bench.
 task automatic run_follow_on();
   string names;
@@ -1684,7 +1823,8 @@
   start = 0;
   for (int index = 0; index <= names.len(); index++) begin
     if (index == names.len() || names[index] == ",") begin
-      run_skip_test(names.substr(start, index - 1));
+      if (is_metal_test(names.substr(start, index - 1))) run_metal_test(names.substr(start, index - 1));
+      else run_skip_test(names.substr(start, index - 1));
       start = index + 1;
     end
   end
@@ -1704,6 +1844,7 @@
     "reset_sweep": test_reset_sweep();
     "random": test_random();
     "inject_slices", "inject_count", "inject_fields", "inject_reset_core", "inject_reset_axi": run_skip_test(test_name);
+    "fatal_irq", "info_revision", "reset_axi_irq", "irq_enable_readback", "irq_mask": run_metal_test(test_name);
     default: fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
