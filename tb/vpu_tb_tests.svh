// Test sequences, one per plusargs entry

// waits

task automatic wait_clk(input int count);
  repeat (count) @(posedge clk);
endtask

function automatic bit engine_idle();
  return send_block >= blocks_limit && send_slot == 0 && release_ptr >= blocks_limit && judge_seq == next_seq
         && result_seq == next_seq;
endfunction

task automatic wait_idle(input int limit);
  int guard;
  guard = 0;
  while (!engine_idle() && guard < limit) begin
    @(posedge clk);
    guard++;
  end
  if (guard >= limit)
    fail($sformatf("blocks not finished after %0d cycles: sending %0d.%0d, released %0d, limit %0d, attempts %0d judged %0d results %0d",
                   limit, send_block, send_slot, release_ptr, blocks_limit, next_seq, judge_seq, result_seq));
  wait_clk(12);
endtask

task automatic run_blocks(input int count);
  blocks_limit += count;
  wait_idle(1500 * count + 1500);
endtask

task automatic wait_sent(input int block, input int slot);
  int guard;
  guard = 0;
  while (!(send_block > block || (send_block == block && send_slot >= slot)) && guard < 20000) begin
    @(posedge clk);
    guard++;
  end
  if (guard >= 20000) fail($sformatf("sample %0d of block %0d never sent", slot, block));
endtask

task automatic wait_mismatches(input logic [31:0] count);
  int guard;
  guard = 0;
  while (mismatch_count_model < count && guard < 20000) begin
    @(posedge clk);
    guard++;
  end
  if (guard >= 20000) fail($sformatf("mismatch %0d never came", count));
endtask

task automatic wait_fatal();
  int guard;
  guard = 0;
  while (!fatal_model && guard < 20000) begin
    @(posedge clk);
    guard++;
  end
  if (guard >= 20000) fail("the fatal state never came");
endtask

// Waits until the attempt after the latest rollback has sent the given slot.
task automatic wait_resent(input int starts_before, input int slot);
  int guard;
  guard = 0;
  while (!(attempt_starts > starts_before && send_slot >= slot) && guard < 20000) begin
    @(posedge clk);
    guard++;
  end
  if (guard >= 20000) fail("the resent block never reached its slot");
endtask

// resets

task automatic core_reset(input int length);
  @(negedge clk);
  rst_n = 1'b0;
  core_reset_fall();
  repeat (length) @(negedge clk);
  rst_n = 1'b1;
  core_reset_rise();
endtask

task automatic axi_reset(input int length);
  @(negedge clk);
  axi_aresetn = 1'b0;
  axi_reset_fall();
  repeat (length) @(negedge clk);
  axi_aresetn = 1'b1;
  axi_reset_rise();
endtask

task automatic both_resets(input int core_length, input int axi_length, input int axi_delay);
  fork
    core_reset(core_length);
    begin
      repeat (axi_delay) @(negedge clk);
      axi_reset(axi_length);
    end
  join
endtask

// start of every run

task automatic wait_ready();
  logic [31:0] status;
  logic [1:0] response;
  int guard;
  guard = 0;
  status = 32'd0;
  while (!(status[0] === 1'b1) && guard < 100) begin
    wait_clk(8);
    read_reg(REG_STATUS, status, response);
    guard++;
  end
  if (guard >= 100) fail("STATUS.READY never rose");
  else memory_ready = 1'b1;
endtask

task automatic read_info();
  logic [31:0] info;
  logic [1:0] response;
  read_reg(REG_INFO, info, response);
  if (response !== OKAY || info[31:4] !== 28'd0 || info[3:0] < 2 || info[3:0] > 8) fail($sformatf("INFO reads %h", info));
  else num_acc = int'(info[3:0]);
endtask

task automatic bench_start(input logic [31:0] key);
  repeat (12) @(negedge clk);
  rst_n = 1'b1;
  core_reset_rise();
  axi_aresetn = 1'b1;
  axi_reset_rise();
  wait_ready();
  read_info();
  load_table(key);
endtask

// sustained blocks at full rate, for throughput and power

task automatic test_workload();
  logic [2:0] plan [14];
  plan = '{{1'b0, OP_CMUL}, {1'b0, OP_CMUL}, {1'b1, OP_CMUL}, {1'b1, OP_CMUL}, {1'b0, OP_CMAC}, {1'b0, OP_CMAC},
           {1'b0, OP_MAGSQ}, {1'b1, OP_MAGSQ}, {1'b1, OP_MAGSQ}, {1'b1, OP_CMAC}, {1'b1, OP_CMAC}, {1'b1, OP_CMUL},
           {1'b0, OP_CMUL}, {1'b0, OP_MAGSQ}};
  cycle_budget = 12000;
  bench_start(32'h0bad_cafe);
  set_ctrl(1'b1, plan[0][1:0], plan[0][2]);
  blocks_limit = 14;

  // The next operation is written early in each block, so it is in place long before the next start.
  for (int block = 0; block < 13; block++) begin
    wait_sent(block, 40);
    if (plan[block + 1] != plan[block]) set_ctrl(1'b1, plan[block + 1][1:0], plan[block + 1][2]);
  end
  wait_idle(2000);

  $display("FIGURE block_cycles %0d", interval_max);
  if (interval_count < 13) fail($sformatf("only %0d block intervals measured", interval_count));
  if (interval_max > 263) fail($sformatf("blocks started %0d cycles apart, the goal is 263", interval_max));
  check_all_registers();
endtask

// each operation with and without INTEGRATE

task automatic test_ops();
  int block;
  cycle_budget = 20000;
  bench_start(32'h1357_9bdf);

  // first block after reset integrates onto the cleared scratchpad
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  run_blocks(2);
  set_ctrl(1'b1, OP_CMUL, 1'b0);
  run_blocks(1);
  set_ctrl(1'b1, OP_MAGSQ, 1'b1);
  run_blocks(2);
  set_ctrl(1'b1, OP_MAGSQ, 1'b0);
  run_blocks(1);
  set_ctrl(1'b1, OP_CMAC, 1'b0);
  run_blocks(1);
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  run_blocks(2);

  // integration across operations
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  run_blocks(1);
  set_ctrl(1'b1, OP_MAGSQ, 1'b1);
  run_blocks(1);
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  run_blocks(1);
  check_all_registers();

  // operation written inside a block applies from the next block
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block, 100);
  set_ctrl(1'b1, OP_MAGSQ, 1'b0);
  wait_idle(4000);

  // RUN cleared inside a block: that block completes and no new block starts
  block = blocks_limit;
  blocks_limit += 3;
  wait_sent(block, 120);
  set_ctrl(1'b0, OP_CMUL, 1'b1);
  wait_clk(900);
  if (send_block != block + 1 || send_slot != 0 || release_ptr != block + 1)
    fail($sformatf("engine did not stop after block %0d with RUN clear (sending %0d.%0d)", block, send_block, send_slot));
  check_all_registers();
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  wait_idle(3000);

  // gaps on both sides
  gap_permille = 100;
  gap_burst_max = 4;
  rs_stall_permille = 100;
  rs_stall_burst_max = 4;
  set_ctrl(1'b1, OP_CMAC, 1'b0);
  run_blocks(1);
  set_ctrl(1'b1, OP_MAGSQ, 1'b1);
  run_blocks(1);
  check_all_registers();
  gap_permille = 0;
  rs_stall_permille = 0;

  // results on rounding boundaries, so that an error in a low bit of a product or an accumulator shows
  set_ctrl(1'b0, OP_CMAC, 1'b0);
  load_table(32'h0b0b_0001, 1'b1);
  set_ctrl(1'b1, OP_CMAC, 1'b0);
  for (int item = 0; item < 4; item++) data_mode[blocks_limit + item] = 1;
  run_blocks(4);
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  for (int item = 0; item < 2; item++) data_mode[blocks_limit + item] = 2;
  run_blocks(2);
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  for (int item = 0; item < 2; item++) data_mode[blocks_limit + item] = 1;
  run_blocks(2);
  set_ctrl(1'b1, OP_MAGSQ, 1'b0);
  data_mode[blocks_limit] = 2;
  run_blocks(1);
  check_all_registers();
endtask

// backpressure on both streams

task automatic test_backpressure();
  int block;
  int stall_slots [6];
  logic [31:0] data;
  logic [1:0] response;
  int accepted;
  cycle_budget = 30000;
  stall_slots = '{0, 1, 2, 100, 254, 255};
  bench_start(32'h2468_ace0);
  set_ctrl(1'b1, OP_CMUL, 1'b1);

  // random gaps and stalls
  gap_permille = 300;
  gap_burst_max = 6;
  rs_stall_permille = 300;
  rs_stall_burst_max = 8;
  run_blocks(2);
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  run_blocks(1);
  set_ctrl(1'b1, OP_MAGSQ, 1'b0);
  gap_permille = 30;
  gap_burst_max = 40;
  rs_stall_permille = 30;
  rs_stall_burst_max = 60;
  run_blocks(2);
  gap_permille = 0;
  rs_stall_permille = 0;

  // result stream held off at chosen slots: the FIFO fills, the distributor stops, nothing is lost
  set_ctrl(1'b1, OP_CMUL, 1'b0);
  foreach (stall_slots[index]) begin
    block = blocks_limit;
    blocks_limit += 1;
    wait_sent(block, stall_slots[index]);
    rs_hold = 1'b1;
    wait_clk(120);
    accepted = handshake_count;
    wait_clk(80);
    if (handshake_count != accepted) fail("samples accepted while the result FIFO stayed full");
    rs_hold = 1'b0;
    wait_idle(3000);
  end

  // coefficient reads while the result stream is held off in mid-block
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block, 128);
  rs_hold = 1'b1;
  wait_clk(60);
  for (int index = 0; index < 8; index++) begin
    int coef_index;
    coef_index = draw(SLOTS);
    read_reg(REG_COEF + 12'(4 * coef_index), data, response);
    if (response !== OKAY || data !== coef_model[coef_index])
      fail($sformatf("COEF[%0d] read during a stall returned %h (%0d), expected %h", coef_index, data, response, coef_model[coef_index]));
  end
  if (!rs_hold) fail("stall ended before the reads");
  rs_hold = 1'b0;
  wait_idle(3000);

  // last beat held back across its commit, with the next block following
  for (int round = 0; round < 2; round++) begin
    set_ctrl(1'b1, round == 0 ? OP_CMUL : OP_CMAC, 1'b1);
    block = blocks_limit;
    blocks_limit += 2;
    wait_sent(block + 1, 0);
    rs_hold = 1'b1;
    wait_clk(round == 0 ? 60 : 500);
    rs_hold = 1'b0;
    wait_idle(3000);
  end

  // sample gaps sweep one slot at a time through a block
  set_ctrl(1'b1, OP_CMAC, 1'b0);
  gap_permille = 0;
  block = blocks_limit;
  blocks_limit += 1;
  for (int slot = 0; slot < SLOTS; slot += 17) begin
    wait_sent(block, slot);
    gap_left = 1 + slot % 5;
  end
  wait_idle(3000);
  check_all_registers();
endtask

// rollback by injection

task automatic test_rollback();
  int block;
  int starts;
  logic [31:0] mismatches;
  cycle_budget = 40000;
  bench_start(32'h3141_5926);
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  run_blocks(1);

  // lane A, one block: the next block is discarded and follows the resent one; READY is low in the restore
  mismatches = mismatch_count_model;
  arm_injection(1'b0, 100, 1);
  blocks_limit += 2;
  wait_mismatches(mismatches + 1);
  wait_clk(40);
  check_model_reg(REG_STATUS);
  wait_idle(5000);
  check_all_registers();
  write_reg(REG_FAULT, 32'h1);
  check_all_registers();

  // lane B, armed inside a block, so the next attempt takes it
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  block = blocks_limit;
  blocks_limit += 3;
  wait_sent(block, 60);
  arm_injection(1'b1, 17, 1);
  wait_idle(5000);
  check_all_registers();

  // operation changed inside a failing block: the resent block keeps its own operation
  set_ctrl(1'b1, OP_CMUL, 1'b0);
  arm_injection(1'b0, 200, 1);
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block, 120);
  set_ctrl(1'b1, OP_MAGSQ, 1'b1);
  wait_idle(5000);

  // two counts with the next block following: its discarded start uses up nothing, so the resend fails too
  mismatches = mismatch_count_model;
  arm_injection(1'b0, 77, 2);
  run_blocks(2);
  if (mismatch_count_model != mismatches + 2) fail("a discarded start used up an injection");

  // armed inside a block with SLOT still ahead: the attempt in progress is unchanged
  mismatches = mismatch_count_model;
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block, 40);
  arm_injection(1'b1, 220, 1);
  wait_idle(5000);
  if (mismatch_count_model != mismatches + 1) fail("injection armed inside a block missed the next attempt");
  check_all_registers();

  // first and last slots
  arm_injection(1'b1, 0, 1);
  run_blocks(2);
  arm_injection(1'b0, 255, 1);
  run_blocks(2);
  check_all_registers();

  // two failures of one block, each flagged and counted, cleared in between; the verdicts fall
  // on both clk phases because the resend starts one cycle later in the second round
  write_reg(REG_IRQ_EN, 32'h1);
  for (int round = 0; round < 2; round++) begin
    replay_delay = round;
    mismatches = mismatch_count_model;
    arm_injection(round[0], 50 + round, 2);
    block = blocks_limit;
    blocks_limit += 1;
    wait_mismatches(mismatches + 1);
    hold_start = 1'b1;
    check_reg(REG_FAULT, 32'h1);
    check_reg(REG_MISMATCH_COUNT, mismatches + 1);
    write_reg(REG_FAULT, 32'h1);
    check_reg(REG_FAULT, 32'h0);
    hold_start = 1'b0;
    wait_mismatches(mismatches + 2);
    check_reg(REG_FAULT, 32'h1);
    wait_idle(5000);
    check_all_registers();
    write_reg(REG_FAULT, 32'h1);
  end
  replay_delay = 0;

  // failures of consecutive blocks: the resend commits and the block after it fails
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  mismatches = mismatch_count_model;
  arm_injection(1'b0, 30, 1);
  block = blocks_limit;
  blocks_limit += 3;
  wait_mismatches(mismatches + 1);
  starts = attempt_starts;
  wait_resent(starts, 60);
  arm_injection(1'b1, 20, 1);
  wait_idle(6000);
  if (mismatch_count_model != mismatches + 2) fail("the block after a resend was not injected");
  check_all_registers();

  // rollback with gaps on both streams
  gap_permille = 200;
  gap_burst_max = 5;
  rs_stall_permille = 300;
  rs_stall_burst_max = 6;
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  arm_injection(1'b1, 128, 1);
  run_blocks(2);
  gap_permille = 0;
  rs_stall_permille = 0;

  // rollback while the result stream is held off: the failed last beat waits, nothing is lost
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  mismatches = mismatch_count_model;
  arm_injection(1'b0, 10, 1);
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block + 1, 0);
  rs_hold = 1'b1;
  wait_mismatches(mismatches + 1);
  wait_clk(100);
  rs_hold = 1'b0;
  wait_idle(5000);
  set_ctrl(1'b1, OP_CMAC, 1'b0);
  arm_injection(1'b1, 250, 1);
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block, 200);
  rs_hold = 1'b1;
  wait_mismatches(mismatches + 2);
  wait_clk(400);
  rs_hold = 1'b0;
  wait_idle(5000);
  check_all_registers();

  if (!(replay_phase_seen[0] && replay_phase_seen[1])) fail("rollbacks did not fall on both clk phases");
endtask

// retry limit and the fatal state

task automatic test_fatal();
  int block;
  logic [31:0] mismatches;
  logic [31:0] status;
  logic [1:0] response;
  int accepted;
  cycle_budget = 40000;
  bench_start(32'h2718_2818);
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  write_reg(REG_IRQ_EN, 32'h3);
  run_blocks(1);

  // three failures of one block at the reset limit; nothing is accepted until the clear
  arm_injection(1'b0, 64, 3);
  blocks_limit += 1;
  wait_fatal();
  accepted = handshake_count;
  wait_clk(1200);
  if (handshake_count != accepted) fail("samples accepted in the fatal state");
  check_all_registers();
  write_reg(REG_FAULT, 32'h2);
  wait_idle(3000);
  check_all_registers();
  write_reg(REG_FAULT, 32'h1);

  // limit 1, and 0 acting as 1
  for (int limit = 1; limit >= 0; limit--) begin
    write_reg(REG_RETRY_LIMIT, limit);
    arm_injection(1'b1, 200, 1);
    blocks_limit += 1;
    wait_fatal();
    wait_clk(400);
    check_all_registers();
    write_reg(REG_FAULT, 32'h3);
    wait_idle(3000);
  end

  // a commit clears the retry count
  write_reg(REG_RETRY_LIMIT, 32'h2);
  mismatches = mismatch_count_model;
  arm_injection(1'b0, 30, 1);
  blocks_limit += 2;
  wait_mismatches(mismatches + 1);
  wait_resent(attempt_starts, 60);
  arm_injection(1'b0, 20, 1);
  wait_idle(6000);
  if (fatal_model) fail("model raised fatal after a commit");
  check_all_registers();

  // writing FATAL clears the retry count too
  write_reg(REG_RETRY_LIMIT, 32'h3);
  mismatches = mismatch_count_model;
  arm_injection(1'b0, 90, 2);
  blocks_limit += 1;
  wait_mismatches(mismatches + 2);
  hold_start = 1'b1;
  write_reg(REG_FAULT, 32'h2);
  arm_injection(1'b0, 90, 2);
  hold_start = 1'b0;
  wait_idle(6000);
  check_all_registers();

  // a limit lowered below the retry count raises nothing until the next failure
  mismatches = mismatch_count_model;
  arm_injection(1'b1, 5, 2);
  blocks_limit += 1;
  wait_mismatches(mismatches + 2);
  hold_start = 1'b1;
  write_reg(REG_RETRY_LIMIT, 32'h1);
  wait_clk(320);
  check_all_registers();
  arm_injection(1'b1, 5, 1);
  hold_start = 1'b0;
  wait_fatal();
  wait_clk(300);
  check_all_registers();
  write_reg(REG_FAULT, 32'h3);
  wait_idle(3000);
  write_reg(REG_RETRY_LIMIT, 32'h3);

  // an AXI reset keeps the fatal state and a core reset clears it
  write_reg(REG_RETRY_LIMIT, 32'h1);
  arm_injection(1'b0, 128, 1);
  blocks_limit += 1;
  wait_fatal();
  wait_clk(50);
  axi_reset(8);
  wait_clk(20);
  check_all_registers();
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  write_reg(REG_IRQ_EN, 32'h2);
  accepted = handshake_count;
  wait_clk(600);
  if (handshake_count != accepted) fail("samples accepted in the fatal state after an AXI reset");
  read_reg(REG_STATUS, status, response);
  if (status !== status_expected()) fail($sformatf("STATUS %h after an AXI reset in the fatal state", status));
  core_reset(8);
  wait_idle(4000);
  check_all_registers();
endtask

// register file

task automatic test_axi();
  logic [11:0] read_only [5];
  logic [11:0] unmapped [7];
  logic [31:0] data;
  logic [31:0] old;
  logic [1:0] response;
  bit done;
  int block;
  int index;
  cycle_budget = 40000;
  read_only = '{REG_STATUS, REG_MISMATCH_COUNT, REG_COMMIT_COUNT, REG_LAST_FAIL, REG_INFO};
  unmapped = '{12'h028, 12'h02c, 12'h100, 12'h3fc, 12'h800, 12'hc40, 12'hffc};

  repeat (12) @(negedge clk);
  rst_n = 1'b1;
  core_reset_rise();
  axi_aresetn = 1'b1;
  axi_reset_rise();
  wait_ready();
  read_info();

  // reset values
  check_all_registers();

  // RW registers: unused bits, byte strobes, unaligned addresses
  write_reg(REG_CTRL, 32'hffff_fffa);
  check_reg(REG_CTRL, 32'h0000_000a);
  write_reg(REG_CTRL, 32'h0000_0005, 4'b1110);
  check_reg(REG_CTRL, 32'h0000_000a);
  write_reg(REG_CTRL, 32'h0000_0004, 4'b0001);
  check_reg(REG_CTRL, 32'h0000_0004);
  write_reg(REG_CTRL, 32'h0000_0006, 4'b0001, SLVERR);
  write_reg(REG_CTRL, 32'h0000_000f, 4'hf, SLVERR);
  check_reg(REG_CTRL, 32'h0000_0004);
  write_reg(REG_CTRL + 12'h1, 32'h0000_0002, 4'hf, DECERR);
  check_reg(REG_CTRL + 12'h3, 32'h0, DECERR);
  write_reg(REG_COEF + 12'h2, 32'h0000_0002, 4'hf, DECERR);
  check_reg(REG_COEF + 12'h1, 32'h0, DECERR);
  check_reg(REG_CTRL, 32'h0000_0004);
  write_reg(REG_CTRL, 32'h0);
  write_reg(REG_IRQ_EN, 32'hffff_ffff);
  check_reg(REG_IRQ_EN, 32'h3);
  write_reg(REG_IRQ_EN, 32'h0, 4'b0000);
  check_reg(REG_IRQ_EN, 32'h3);
  write_reg(REG_IRQ_EN, 32'h2, 4'b0001);
  check_reg(REG_IRQ_EN, 32'h2);
  write_reg(REG_IRQ_EN, 32'h0);
  write_reg(REG_RETRY_LIMIT, 32'hffff_fff5);
  check_reg(REG_RETRY_LIMIT, 32'h5);
  write_reg(REG_RETRY_LIMIT, 32'h7, 4'b1110);
  check_reg(REG_RETRY_LIMIT, 32'h5);
  write_reg(REG_RETRY_LIMIT, 32'h3);
  write_reg(REG_INJECT, 32'hff00_5a01);
  check_reg(REG_INJECT, 32'h0000_5a01);
  write_reg(REG_INJECT, 32'h0000_7700, 4'b0010);
  check_reg(REG_INJECT, 32'h0000_7701);
  write_reg(REG_INJECT, 32'h0000_0000, 4'b0001);
  check_reg(REG_INJECT, 32'h0000_7700);
  write_reg(REG_FAULT, 32'hffff_ffff);
  check_all_registers();

  // read-only and unmapped addresses
  foreach (read_only[item]) begin
    write_reg(read_only[item], 32'hffff_ffff, 4'hf, SLVERR);
    check_model_reg(read_only[item]);
  end
  foreach (unmapped[item]) begin
    write_reg(unmapped[item], 32'hffff_ffff, 4'hf, DECERR);
    check_reg(unmapped[item], 32'h0, DECERR);
  end
  check_all_registers();

  // whole table, then read back
  load_table(32'h5eed_0001);
  for (index = 0; index < SLOTS; index++) check_model_reg(REG_COEF + 12'(4 * index));

  // refused coefficient writes: partial strobes, and RUN set with the engine idle
  write_reg(REG_COEF + 12'd20, 32'h1234_5678, 4'h7, SLVERR);
  write_reg(REG_COEF + 12'd20, 32'h1234_5678, 4'h0, SLVERR);
  set_ctrl(1'b1, OP_CMUL, 1'b0);
  write_reg(REG_COEF + 12'd24, 32'h1234_5678, 4'hf, SLVERR);
  set_ctrl(1'b0, OP_CMUL, 1'b0);
  check_model_reg(REG_COEF + 12'd20);
  check_model_reg(REG_COEF + 12'd24);

  // back-to-back writes, each acting once and in order
  burst_address = {REG_COEF + 12'd40, REG_COEF + 12'd44, REG_IRQ_EN, REG_IRQ_EN, REG_RETRY_LIMIT, REG_COEF + 12'd40,
                   REG_INJECT, REG_INJECT, REG_CTRL, REG_CTRL};
  burst_data = {32'h0102_0304, 32'hf0e0_d0c0, 32'h1, 32'h2, 32'h7, 32'h7fff_8000,
                 32'h0000_2101, 32'h0000_3300, 32'h4, 32'h0};
  axi_write_burst();
  foreach (burst_response[item]) begin
    if (burst_response[item] !== OKAY) fail($sformatf("back-to-back write %0d answered %0d", item, burst_response[item]));
    else model_write(burst_address[item], burst_data[item], 4'hf);
  end
  check_all_registers();
  check_model_reg(REG_COEF + 12'd40);
  check_model_reg(REG_COEF + 12'd44);
  write_reg(REG_IRQ_EN, 32'h0);
  write_reg(REG_RETRY_LIMIT, 32'h3);

  // writes while idle apply to the next block
  for (index = 0; index < 6; index++) write_reg(REG_COEF + 12'(4 * draw(SLOTS)), coef_word(32'h77, index));
  set_ctrl(1'b1, OP_CMUL, 1'b0);
  run_blocks(1);

  // reads while blocks stream at full rate
  block = blocks_limit;
  blocks_limit += 3;
  wait_sent(block, 10);
  for (int item = 0; item < 24; item++) begin
    index = draw(SLOTS);
    check_model_reg(REG_COEF + 12'(4 * index));
    check_model_reg(REG_CTRL);
    check_model_reg(REG_INFO);
  end
  wait_idle(4000);

  // writes during traffic are refused, and a resend under injection commits the same words
  arm_injection(1'b0, 150, 1);
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block, 20);
  for (int item = 0; item < 6; item++) write_reg(REG_COEF + 12'(4 * (item * 37)), 32'h5555_aaaa, 4'hf, SLVERR);
  wait_idle(5000);
  for (int item = 0; item < 6; item++) check_model_reg(REG_COEF + 12'(4 * (item * 37)));

  // RUN cleared in a block: refused until that block is released
  block = blocks_limit;
  blocks_limit += 1;
  wait_sent(block, 50);
  set_ctrl(1'b0, OP_CMUL, 1'b0);
  write_reg(REG_COEF + 12'd100, 32'h0bad_0bad, 4'hf, SLVERR);
  wait_idle(3000);
  write_reg(REG_COEF + 12'd100, 32'h0bad_0bad, 4'hf, OKAY);
  check_model_reg(REG_COEF + 12'd100);

  // read and write of one register offered together: a read handshaken with the write or before it
  // returns the old value, one handshaken while the write is served returns the new one
  for (int item = 0; item < 6; item++) begin
    logic [11:0] address;
    logic [31:0] value;
    address = item % 2 == 0 ? REG_COEF + 12'(4 * (33 + item)) : REG_RETRY_LIMIT;
    old = register_model(address);
    value = item % 2 == 0 ? ~old : 32'(item);
    axi_skew = item >= 2;
    fork
      write_reg(address, value);
      axi_read(address, data, response, done);
    join
    axi_skew = 1'b0;
    if (response !== OKAY) fail($sformatf("read of %h beside its write answered %0d", address, response));
    else if (last_read_edge <= write_accept_edge && data !== old)
      fail($sformatf("read of %h handshaken with or before its write returned %h, expected the old %h", address, data, old));
    else if (last_read_edge > write_accept_edge && data !== value)
      fail($sformatf("read of %h handshaken after its write returned %h, expected the new %h", address, data, value));
  end
  write_reg(REG_RETRY_LIMIT, 32'h3);

  // channels apart, responses held
  axi_skew = 1'b1;
  for (int item = 0; item < 12; item++) begin
    write_reg(REG_IRQ_EN, item % 4);
    check_model_reg(REG_IRQ_EN);
    write_reg_auto(REG_COEF + 12'(4 * draw(SLOTS)), coef_word(32'h99, item));
    check_model_reg(REG_STATUS);
  end
  axi_skew = 1'b0;
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  run_blocks(1);
  check_all_registers();
endtask

// core reset

// Starts a coefficient access as rst_n rises. It is handshaken in the first axi_clk cycle and reaches
// the core after its synchronizer has released it, so it is served normally.
task automatic first_cycle_access(input bit write, input int index, input logic [31:0] value);
  logic [31:0] data;
  logic [1:0] response;
  bit done;
  longint release_edge;
  longint accept_edge;
  logic [31:0] old;
  old = coef_model[index];
  sample_point();
  fork
    core_reset(8);
    begin
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      if (axi_clk === 1'b1) drive_time = $realtime;
      release_edge = axi_cycle;
      if (write) begin
        axi_write(REG_COEF + 12'(4 * index), value, 4'hf, response, done);
        accept_edge = write_accept_edge;
      end else begin
        axi_read(REG_COEF + 12'(4 * index), data, response, done);
        accept_edge = read_accept_edge;
      end
    end
  join
  if (accept_edge - release_edge + 1 != 1) fail($sformatf("COEF access handshaken in cycle %0d after the core reset", accept_edge - release_edge + 1));
  if (response !== OKAY) fail($sformatf("COEF access in the first cycle after the core reset answered %0d", response));
  if (write && response === OKAY) coef_model[index] = value;
  if (!write && response === OKAY && data !== old) fail($sformatf("COEF[%0d] read after the core reset returned %h", index, data));
  if (!write && response === SLVERR && data !== 32'd0) fail("COEF read refused after the core reset returned data");
  check_model_reg(REG_COEF + 12'(4 * index));
endtask

task automatic test_reset_core();
  int block;
  logic [31:0] mismatches;
  cycle_budget = 40000;
  bench_start(32'h4242_4242);
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  run_blocks(2);

  // mid-block at the minimum length; the resent block integrates onto cleared memories
  block = blocks_limit;
  blocks_limit += 3;
  wait_sent(block + 1, 77);
  core_reset(8);
  wait_idle(5000);
  check_all_registers();

  // READY stays low through the memory clear
  core_reset(8);
  wait_clk(60);
  check_reg(REG_STATUS, 32'h0);
  wait_idle(5000);

  // between the last sample of a block and its verdict
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block + 1, 0);
  wait_clk(6);
  core_reset(8);
  wait_idle(5000);

  // during a restore
  set_ctrl(1'b1, OP_MAGSQ, 1'b1);
  mismatches = mismatch_count_model;
  arm_injection(1'b0, 40, 1);
  blocks_limit += 2;
  wait_mismatches(mismatches + 1);
  wait_clk(100);
  core_reset(8);
  wait_idle(5000);

  // during the memory clear that follows a reset
  blocks_limit += 2;
  wait_clk(50);
  core_reset(8);
  wait_clk(120);
  core_reset(8);
  wait_idle(5000);

  // with the result FIFO full
  set_ctrl(1'b1, OP_CMUL, 1'b0);
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block, 50);
  rs_hold = 1'b1;
  wait_clk(100);
  fork
    core_reset(10);
    begin
      wait_clk(20);
      rs_hold = 1'b0;
    end
  join
  wait_idle(5000);

  // in the fatal state
  write_reg(REG_RETRY_LIMIT, 32'h1);
  arm_injection(1'b1, 3, 1);
  blocks_limit += 1;
  wait_fatal();
  wait_clk(300);
  core_reset(8);
  wait_idle(4000);
  write_reg(REG_RETRY_LIMIT, 32'h3);
  check_all_registers();

  // a longer reset: core registers read reset values, core-side writes are refused
  set_ctrl(1'b0, OP_CMUL, 1'b0);
  fork
    core_reset(200);
    begin
      wait_clk(12);
      check_reg(REG_STATUS, 32'h0);
      check_reg(REG_COEF + 12'd12, 32'h0, SLVERR);
      write_reg(REG_COEF + 12'd12, 32'h3333_4444, 4'hf, SLVERR);
      write_reg(REG_FAULT, 32'h3, 4'hf, SLVERR);
      write_reg(REG_INJECT, 32'h0001_0101, 4'hf, SLVERR);
      write_reg(REG_IRQ_EN, 32'h1);
      check_reg(REG_MISMATCH_COUNT, 32'h0);
      check_reg(REG_COMMIT_COUNT, 32'h0);
      check_reg(REG_INJECT, 32'h0);
    end
  join
  wait_ready();
  check_model_reg(REG_COEF + 12'd12);
  write_reg(REG_IRQ_EN, 32'h0);

  // accesses as the reset ends
  first_cycle_access(1'b1, 7, 32'h1234_8765);
  wait_ready();
  first_cycle_access(1'b0, 9, 32'h0);
  wait_ready();
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  run_blocks(1);
  check_all_registers();
endtask

// AXI reset

task automatic test_reset_axi();
  int block;
  logic [31:0] mismatches;
  logic [31:0] data;
  logic [31:0] inject;
  logic [1:0] response;
  bit done;
  cycle_budget = 40000;
  bench_start(32'h6666_1111);
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  write_reg(REG_IRQ_EN, 32'h3);
  arm_injection(1'b0, 60, 1);
  run_blocks(2);

  // mid-block at the minimum length: the started block finishes and the engine stops
  block = blocks_limit;
  blocks_limit += 4;
  wait_sent(block, 90);
  axi_reset(8);
  wait_clk(1200);
  if (send_block != block + 1 || send_slot != 0 || release_ptr != block + 1)
    fail($sformatf("engine did not stop after block %0d (sending %0d.%0d, released %0d)", block, send_block, send_slot, release_ptr));
  blocks_limit = block + 1;
  check_all_registers();

  // an access in the first cycle after the reset ends
  fork
    axi_reset(8);
    begin
      wait (axi_aresetn === 1'b0);
      wait (axi_aresetn === 1'b1);
      axi_read(REG_CTRL, data, response, done);
      if (!done || response !== OKAY || data !== 32'h0) fail($sformatf("CTRL read right after the AXI reset returned %h", data));
    end
  join
  fork
    axi_reset(8);
    begin
      wait (axi_aresetn === 1'b0);
      wait (axi_aresetn === 1'b1);
      write_reg(REG_CTRL, 32'h1);
    end
  join
  write_reg(REG_IRQ_EN, 32'h3);
  run_blocks(1);

  // transfers cut by the reset get no response, and act once or not at all
  for (int offset = 0; offset < 6; offset++) begin
    fork
      begin
        axi_write(REG_INJECT, 32'h0001_4001, 4'hf, response, done);
        if (done && response !== OKAY) fail("INJECT write answered an error");
      end
      begin
        axi_read(REG_COMMIT_COUNT, data, response, done);
      end
      begin
        repeat (offset) @(posedge clk);
        axi_reset(8);
      end
    join
    read_reg(REG_INJECT, inject, response);
    if (inject !== 32'h0001_4001 && inject !== register_model(REG_INJECT)) fail($sformatf("INJECT reads %h after a cut write", inject));
    if (inject === 32'h0001_4001) model_write(REG_INJECT, inject, 4'hf);
    write_reg(REG_INJECT, 32'h0);
  end
  check_all_registers();

  // reset around the first sample of a block: that block either starts and completes or waits
  for (int offset = 0; offset < 8; offset += 2) begin
    set_ctrl(1'b1, OP_CMAC, 1'b0);
    block = blocks_limit;
    blocks_limit += 2;
    wait_sent(block, 250);
    wait (send_block == block + 1);
    repeat (offset) @(posedge clk);
    axi_reset(8);
    wait_clk(700);
    if (send_slot != 0) fail("block cut short by an AXI reset");
    blocks_limit = send_block;
    wait_idle(3000);
  end

  // mismatch state survives, and the stream keeps flowing
  set_ctrl(1'b1, OP_MAGSQ, 1'b1);
  write_reg(REG_IRQ_EN, 32'h1);
  rs_stall_permille = 200;
  rs_stall_burst_max = 10;
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block, 30);
  axi_reset(12);
  wait_clk(800);
  rs_stall_permille = 0;
  blocks_limit = send_slot == 0 ? send_block : send_block + 1;
  wait_idle(3000);
  check_all_registers();
endtask

// both resets

task automatic test_reset_both();
  int block;
  cycle_budget = 30000;
  bench_start(32'h7777_2222);
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  write_reg(REG_IRQ_EN, 32'h1);
  write_reg(REG_RETRY_LIMIT, 32'h5);
  arm_injection(1'b1, 9, 1);
  run_blocks(2);

  // together at their minimum lengths in mid-block: everything returns to reset values
  block = blocks_limit;
  blocks_limit += 3;
  wait_sent(block, 140);
  both_resets(8, 8, 0);
  wait_ready();
  check_all_registers();
  set_ctrl(1'b1, OP_CMAC, 1'b1);
  wait_idle(5000);

  // staggered both ways
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  block = blocks_limit;
  blocks_limit += 3;
  wait_sent(block, 10);
  both_resets(12, 8, 3);
  wait_ready();
  check_all_registers();
  set_ctrl(1'b1, OP_CMUL, 1'b1);
  wait_idle(5000);
  block = blocks_limit;
  blocks_limit += 3;
  wait_sent(block + 1, 200);
  fork
    axi_reset(16);
    begin
      wait_clk(5);
      core_reset(8);
    end
  join
  wait_ready();
  check_all_registers();
  set_ctrl(1'b1, OP_MAGSQ, 1'b0);
  wait_idle(5000);

  // with the result FIFO full
  block = blocks_limit;
  blocks_limit += 2;
  wait_sent(block, 60);
  rs_hold = 1'b1;
  wait_clk(80);
  both_resets(8, 8, 0);
  rs_hold = 1'b0;
  wait_ready();
  set_ctrl(1'b1, OP_MAGSQ, 1'b0);
  wait_idle(5000);
  check_all_registers();
endtask

// resets swept over every cycle of a write between the clocks

task automatic timed_write(input logic [11:0] address, input logic [31:0] data, output int cycles);
  logic [1:0] response;
  bit done;
  longint start;
  start = cycle;
  axi_write(address, data, 4'hf, response, done);
  cycles = int'(cycle - start);
  if (!done || response !== OKAY) fail($sformatf("write to %h answered %0d", address, response));
  else model_write(address, data, 4'hf);
endtask

// kind 0 cuts with a core reset, 1 with an AXI reset, 2 with both
task automatic cut_write(input int kind, input int offset, input logic [11:0] address, input logic [31:0] data,
                         output logic [1:0] response, output bit done);
  fork
    axi_write(address, data, 4'hf, response, done);
    begin
      wait (axi_awvalid === 1'b1 || axi_wvalid === 1'b1);
      repeat (offset) @(posedge clk);
      case (kind)
        0: core_reset(8);
        1: axi_reset(8);
        default: both_resets(8, 8, 0);
      endcase
    end
  join
endtask

task automatic sweep_coef(input int kind, input int offset);
  int index;
  logic [31:0] old;
  logic [31:0] value;
  logic [31:0] data;
  logic [1:0] response;
  logic [1:0] read_response;
  bit done;
  index = draw(SLOTS);
  old = coef_model[index];
  value = ~old ^ (32'h0001_0001 << (offset % 16));
  cut_write(kind, offset, REG_COEF + 12'(4 * index), value, response, done);
  if (kind != 1) wait_ready();
  else wait_clk(8);
  read_reg(REG_COEF + 12'(4 * index), data, read_response);
  if (read_response !== OKAY) fail($sformatf("COEF[%0d] read after a cut write answered %0d", index, read_response));
  else if (done && response === OKAY && data !== value)
    fail($sformatf("COEF[%0d] write answered OKAY across a reset but reads %h", index, data));
  else if (done && response === SLVERR && data !== old)
    fail($sformatf("COEF[%0d] write answered SLVERR across a reset but reads %h", index, data));
  else if (done && response === SLVERR && kind == 1)
    fail($sformatf("COEF[%0d] write cut by an AXI reset answered SLVERR", index));
  else if (data !== old && data !== value)
    fail($sformatf("COEF[%0d] reads %h after a cut write of %h over %h", index, data, value, old));
  coef_model[index] = data;
  if (kind != 0) write_reg(REG_RETRY_LIMIT, 32'h1);
  set_ctrl(1'b1, OP_CMUL, 1'b0);
  run_blocks(1);
  set_ctrl(1'b0, OP_CMUL, 1'b0);
endtask

task automatic sweep_ctrl(input int kind, input int offset);
  logic [31:0] value;
  logic [31:0] data;
  logic [1:0] response;
  logic [1:0] read_response;
  bit done;
  value = {28'd0, 1'b1, OP_MAGSQ, 1'b1};
  hold_start = 1'b1;
  cut_write(kind, offset, REG_CTRL, value, response, done);
  if (kind != 1) wait_ready();
  else wait_clk(8);
  read_reg(REG_CTRL, data, read_response);
  if (kind == 0) begin
    if (!done || response !== OKAY || data !== value)
      fail($sformatf("CTRL write beside a core reset answered %0d and reads %h", response, data));
  end else if (data !== 32'd0) begin
    fail($sformatf("CTRL reads %h after an AXI reset cut its write", data));
  end
  ctrl_model = data[3:0];
  if (!ctrl_model[0]) begin
    write_reg(REG_RETRY_LIMIT, 32'h1);
    set_ctrl(1'b1, ctrl_model[2:1], ctrl_model[3]);
  end
  hold_start = 1'b0;
  run_blocks(1);
  set_ctrl(1'b0, OP_CMUL, 1'b0);
endtask

task automatic test_reset_sweep();
  int coef_cycles;
  int ctrl_cycles;
  cycle_budget = 90000;
  bench_start(32'h8888_3333);
  write_reg(REG_RETRY_LIMIT, 32'h1);

  // length of each transfer in clk cycles, from its first valid to its response
  timed_write(REG_COEF + 12'd200, 32'h7654_3210, coef_cycles);
  timed_write(REG_CTRL, 32'h0, ctrl_cycles);
  $display("sweeping %0d cycles of a coefficient write and %0d of a CTRL write", coef_cycles, ctrl_cycles);

  // a retry limit of 1 turns a table disagreement into a fatal stop at once
  for (int kind = 0; kind < 3; kind++) begin
    for (int offset = 0; offset <= coef_cycles + 1; offset++) sweep_coef(kind, offset);
    for (int offset = 0; offset <= ctrl_cycles + 1; offset++) sweep_ctrl(kind, offset);
  end
  check_all_registers();
endtask

// random mix

logic [31:0] commit_history [1024];
logic [31:0] mismatch_history [1024];
longint last_reset_cycle = 0;

always @(posedge clk) begin
  commit_history[cycle % 1024] <= commit_count_model;
  mismatch_history[cycle % 1024] <= mismatch_count_model;
  if (core_reset_low) last_reset_cycle <= cycle;
end

// Counters read while blocks run must fall between their values shortly before the read and
// shortly after its response.
task automatic check_counter_live(input logic [11:0] address);
  logic [31:0] data;
  logic [1:0] response;
  longint start;
  longint finish;
  logic [31:0] low;
  logic [31:0] high;
  start = cycle - 16;
  read_reg(address, data, response);
  wait_clk(16);
  finish = cycle;
  if (last_reset_cycle >= start - 4) return;
  low = address == REG_COMMIT_COUNT ? commit_history[start % 1024] : mismatch_history[start % 1024];
  high = address == REG_COMMIT_COUNT ? commit_history[(finish - 1) % 1024] : mismatch_history[(finish - 1) % 1024];
  if (response !== OKAY || data < low || data > high)
    fail($sformatf("counter %h read %h while it moved from %h to %h", address, data, low, high));
endtask

task automatic random_settle();
  int guard;
  guard = 0;
  while (!engine_idle() && guard < 12000) begin
    if (fatal_model && fault_writes_pending == 0) begin
      wait_clk(draw(100));
      write_reg(REG_FAULT, 32'h2);
    end
    @(posedge clk);
    guard++;
  end
  if (guard >= 12000) fail("random run did not settle");
  wait_clk(12);
endtask

// Lets the blocks already started finish, resends included, and starts no more.
task automatic stop_stream();
  blocks_limit = send_slot != 0 ? send_block + 1 : send_block;
  if (blocks_limit <= highest_started) blocks_limit = highest_started + 1;
  random_settle();
endtask

task automatic random_restore_config(input logic [3:0] ctrl_value);
  write_reg(REG_IRQ_EN, draw(4));
  write_reg(REG_RETRY_LIMIT, 2 + draw(3));
  write_reg(REG_CTRL, {28'd0, ctrl_value[3:1], 1'b1});
endtask

task automatic test_random();
  int action;
  int block;
  int length;
  logic [3:0] ctrl_value;
  logic [31:0] data;
  logic [1:0] response;
  cycle_budget = 80000;
  bench_start(mix32(32'h600d ^ seed));
  random_restore_config({draw(2) == 1, draw(3) == 1 ? OP_MAGSQ : (draw(2) == 1 ? OP_CMAC : OP_CMUL), 1'b1});
  axi_skew = 1'b1;

  while (cycle < cycle_budget - 12000) begin
    gap_permille = draw(3) == 0 ? 0 : draw(400);
    gap_burst_max = draw(12);
    rs_stall_permille = draw(3) == 0 ? 0 : draw(500);
    rs_stall_burst_max = draw(16);
    if (fatal_model) begin
      wait_clk(draw(200));
      write_reg(REG_FAULT, 32'h2);
    end
    action = draw(100);

    if (action < 30) begin
      blocks_limit += 1 + draw(3);
      wait_clk(draw(700));
    end else if (action < 40) begin
      arm_injection(draw(2), draw(SLOTS), 1 + draw(2));
      blocks_limit += 1 + draw(2);
      wait_clk(draw(900));
    end else if (action < 48) begin
      blocks_limit += 1;
      for (int item = 0; item < 4; item++) begin
        case (draw(5))
          0: check_counter_live(REG_COMMIT_COUNT);
          1: check_counter_live(REG_MISMATCH_COUNT);
          2: check_model_reg(REG_CTRL);
          3: check_model_reg(REG_RETRY_LIMIT);
          default: check_model_reg(REG_COEF + 12'(4 * draw(SLOTS)));
        endcase
      end
    end else if (action < 53) begin
      blocks_limit += 1;
      wait_clk(draw(300));
      write_reg_auto(REG_COEF + 12'(4 * draw(SLOTS)), mix32(cycle));
    end else if (action < 60) begin
      ctrl_value = {draw(2) == 1, draw(3) == 1 ? OP_MAGSQ : (draw(2) == 1 ? OP_CMAC : OP_CMUL), 1'b1};
      blocks_limit += 1 + draw(2);
      wait_clk(draw(500));
      write_reg(REG_CTRL, ctrl_value);
    end else if (action < 66) begin
      stop_stream();
      ctrl_value = ctrl_model;
      write_reg(REG_CTRL, {ctrl_value[3:1], 1'b0});
      for (int item = 0; item < 3; item++) write_reg_auto(REG_COEF + 12'(4 * draw(SLOTS)), mix32(cycle + item));
      write_reg(REG_FAULT, 32'h3);
      check_all_registers();
      random_restore_config(ctrl_value);
    end else if (action < 74) begin
      blocks_limit += 1 + draw(2);
      wait_clk(draw(600));
      core_reset(8 + draw(12));
    end else if (action < 80) begin
      ctrl_value = ctrl_model;
      blocks_limit += 1 + draw(2);
      wait_clk(draw(600));
      axi_reset(8 + draw(10));
      random_restore_config(ctrl_value);
    end else if (action < 84) begin
      ctrl_value = ctrl_model;
      blocks_limit += 1;
      wait_clk(draw(600));
      length = 8 + draw(6);
      both_resets(length, 8 + draw(6), draw(4));
      random_restore_config(ctrl_value);
    end else if (action < 92) begin
      blocks_limit += 1 + draw(2);
      wait_clk(draw(400));
      rs_hold = 1'b1;
      wait_clk(draw(300));
      if (draw(2) == 1) check_model_reg(REG_COEF + 12'(4 * draw(SLOTS)));
      rs_hold = 1'b0;
    end else begin
      stop_stream();
      check_all_registers();
    end
  end

  gap_permille = 0;
  rs_stall_permille = 0;
  axi_skew = 1'b0;
  if (!ctrl_model[0]) write_reg(REG_CTRL, {ctrl_model[3:1], 1'b1});
  stop_stream();
  check_all_registers();
  $display("random run: %0d attempts, %0d commits, %0d rollbacks, %0d beats", attempt_starts, release_pulses, replay_pulses, beats_received);
endtask

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "ops": test_ops();
    "backpressure": test_backpressure();
    "rollback": test_rollback();
    "fatal": test_fatal();
    "axi": test_axi();
    "reset_core": test_reset_core();
    "reset_axi": test_reset_axi();
    "reset_both": test_reset_both();
    "reset_sweep": test_reset_sweep();
    "random": test_random();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
endtask
