// Self-checking top-level testbench of vpu_top
module vpu_tb;

  localparam int SLICES = 4;
  localparam int SLOTS = 256;
  localparam int RING = 32;
  localparam logic [63:0] MISR_SEED = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] MISR_K_DOCUMENTED = 64'h5555_5555_5552_7527;
  localparam int MAX_ERRORS = 20;

  // latency bounds, clk cycles unless named
  localparam int VERDICT_MAX = 24;
  localparam int LAST_BEAT_MAX = 4;
  localparam int RESTORE_MIN = 256;
  localparam int RESTORE_MAX = 300;
  localparam int CLEAR_MIN = 256;
  localparam int CLEAR_MAX = 320;
  localparam int RESET_REPLAY_MAX = 8;
  localparam int BLOCK_GAP = 7;
  localparam int BRESP_MAX_AXI = 8;
  localparam int RDATA_MAX_AXI = 4;
  localparam int RDATA_COEF_MAX_AXI = 140;
  localparam int FAULT_LAG = 9;
  localparam int RESET_EDGES = 3;
  localparam int AXI_RUN_LAG = 16;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_FAULT = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00c;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h010;
  localparam logic [11:0] REG_INJECT = 12'h014;
  localparam logic [11:0] REG_MISMATCH_COUNT = 12'h018;
  localparam logic [11:0] REG_COMMIT_COUNT = 12'h01c;
  localparam logic [11:0] REG_LAST_FAIL = 12'h020;
  localparam logic [11:0] REG_INFO = 12'h024;
  localparam logic [11:0] REG_COEF = 12'h400;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [1:0] OP_CMUL = 2'd0;
  localparam logic [1:0] OP_MAGSQ = 2'd1;
  localparam logic [1:0] OP_CMAC = 2'd2;

  // run options
  real period_ns = 7.142;
  real half_period_ns = 3.571;
  string test_name = "workload";
  int seed = 1;
  bit verbose = 1'b0;
  longint cycle_budget = 100000;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic [127:0] sb_data = '0;
  logic sb_valid = 1'b0;
  logic sb_ready;
  logic sb_release;
  logic sb_replay;
  logic [127:0] rs_data;
  logic rs_valid;
  logic rs_ready = 1'b0;
  logic rs_last;
  logic rs_ok;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic fault_mismatch;
  logic fault_fatal;
  logic fault_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  vpu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sb_data(sb_data),
    .sb_valid(sb_valid),
    .sb_ready(sb_ready),
    .sb_release(sb_release),
    .sb_replay(sb_replay),
    .rs_data(rs_data),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_last(rs_last),
    .rs_ok(rs_ok),
    .axi_clk(axi_clk),
    .axi_aresetn(axi_aresetn),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .fault_mismatch(fault_mismatch),
    .fault_fatal(fault_fatal),
    .fault_irq(fault_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  longint cycle = 0;
  longint axi_cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_period_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // errors and end of run
  int error_count = 0;
  bit finishing = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
  endfunction


  always @(posedge clk) begin
    if (!finishing && error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end
    if (!finishing && cycle > cycle_budget) begin
      fail($sformatf("watchdog: test %s exceeded %0d cycles", test_name, cycle_budget));
      finish_bench();
    end
  end

  // random streams
  logic [31:0] data_key = 32'h2545_f491;
  logic [31:0] sample_random = 32'h1;
  logic [31:0] result_random = 32'h2;
  logic [31:0] axi_random = 32'h3;
  logic [31:0] sequence_random = 32'h4;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned draw_sample(input int unsigned range);
    sample_random = xorshift(sample_random);
    return sample_random % range;
  endfunction

  function automatic int unsigned draw_result(input int unsigned range);
    result_random = xorshift(result_random);
    return result_random % range;
  endfunction

  function automatic int unsigned draw_axi(input int unsigned range);
    axi_random = xorshift(axi_random);
    return axi_random % range;
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    sequence_random = xorshift(sequence_random);
    return sequence_random % range;
  endfunction

  // model state
  int num_acc = 4;
  logic [63:0] misr_k;
  logic [31:0] coef_model [SLOTS];
  logic [31:0] committed [SLICES][SLOTS];
  logic [3:0] ctrl_model = 4'd0;
  logic [1:0] irq_en_model = 2'd0;
  logic [3:0] retry_limit_model = 4'd3;
  bit inject_lane_model = 1'b0;
  logic [7:0] inject_slot_model = 8'd0;
  int inject_count_model = 0;
  int injected_waiting = 0;
  bit sticky_model = 1'b0;
  bit fatal_model = 1'b0;
  int retry_model = 0;
  logic [31:0] commit_count_model = 0;
  logic [31:0] mismatch_count_model = 0;
  logic [3:0] last_fail_model = 4'd0;
  logic [2:0] latched_op [int];
  int data_mode [int];

  // block attempts, indexed by sequence number modulo RING
  int att_block [RING];
  logic [1:0] att_op [RING];
  bit att_integrate [RING];
  bit att_inject [RING];
  bit att_commit [RING];
  bit att_complete [RING];
  logic [3:0] att_fail_mask [RING];
  longint att_done_cycle [RING];
  logic [31:0] att_out [RING][SLICES][SLOTS];
  logic [31:0] att_scratch [RING][SLICES][SLOTS];
  int next_seq = 0;
  int judge_seq = 0;
  int result_seq = 0;
  int result_beat = 0;
  bit verdict_late_reported = 1'b0;

  // sample buffer
  int send_block = 0;
  int send_slot = 0;
  int send_seq = 0;
  int release_ptr = 0;
  int highest_started = -1;
  int blocks_limit = 0;
  bit hold_start = 1'b0;
  int hold_pending_writes = 0;
  int gap_permille = 0;
  int gap_burst_max = 0;
  int gap_left = 0;
  int replay_delay = 0;
  int replay_delay_left = 0;
  longint block_end_cycle = -100;
  int handshake_count = 0;
  int attempt_starts = 0;

  // block start intervals
  bit interval_open = 1'b0;
  longint interval_start = 0;
  int interval_max = 0;
  int interval_count = 0;

  // result sink
  bit rs_hold = 1'b0;
  int rs_stall_permille = 0;
  int rs_stall_burst_max = 0;
  int rs_stall_left = 0;
  bit rs_valid_held = 1'b0;
  logic [127:0] rs_data_held = '0;
  logic rs_last_held = 1'b0;
  logic rs_ok_held = 1'b0;
  int beats_received = 0;

  // verdict watches
  bit restore_watch = 1'b0;
  bit restoring = 1'b0;
  bit memory_ready = 1'b0;
  longint restore_start = 0;
  bit restore_flowing = 1'b0;
  bit last_beat_watch = 1'b0;
  longint last_beat_due = 0;
  int last_beat_seq = 0;
  bit previous_release = 1'b0;
  bit previous_replay = 1'b0;
  int replay_pulses = 0;
  int release_pulses = 0;
  bit replay_phase_seen [2] = '{1'b0, 1'b0};

  // resets
  bit core_trusted = 1'b0;
  bit axi_trusted = 1'b0;
  bit core_reset_low = 1'b1;
  int core_reset_edges = 0;
  bit core_clear_watch = 1'b0;
  longint core_release_cycle = 0;
  bit core_release_pending = 1'b0;
  int reset_replays = 0;
  int reset_replays_total = 0;
  bit replay_late_reported = 1'b0;
  bit axi_reset_low = 1'b1;
  int axi_reset_edges = 0;
  int axi_release_edges = 0;
  bit axi_release_watch = 1'b0;
  longint axi_reset_fall_cycle = 0;

  // fault outputs
  longint fault_settle_until = 0;
  int fault_writes_pending = 0;
  logic [2:0] fault_expected_previous = 3'd0;

  `include "vpu_tb_model.svh"

  task automatic finish_bench();
    finishing = 1'b1;
    $display("test %s: %0d attempts, %0d commits, %0d rollbacks, %0d result beats, %0d samples", test_name,
             attempt_starts, release_pulses, replay_pulses - reset_replays_total, beats_received, handshake_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // model reactions to the resets

  function automatic void clear_core_model();
    sticky_model = 1'b0;
    fatal_model = 1'b0;
    retry_model = 0;
    commit_count_model = 0;
    mismatch_count_model = 0;
    last_fail_model = 4'd0;
    inject_lane_model = 1'b0;
    inject_slot_model = 8'd0;
    inject_count_model = 0;
    injected_waiting = 0;
  endfunction

  function automatic void core_reset_fall();
    if (verbose) $display("%0d: rst_n falls", cycle);
    core_reset_low = 1'b1;
    core_reset_edges = 0;
    restoring = 1'b0;
    memory_ready = 1'b0;
    core_clear_watch = 1'b0;
    restore_watch = 1'b0;
    last_beat_watch = 1'b0;
    interval_open = 1'b0;
    clear_core_model();
  endfunction

  // The FIFO and every block in flight are gone, and the memories are cleared, so every later
  // attempt starts from zero and takes its operation afresh.
  function automatic void core_reset_rise();
    if (verbose) $display("%0d: rst_n rises", cycle);
    core_reset_low = 1'b0;
    core_release_pending = 1'b1;
    clear_core_model();
    next_seq = judge_seq > next_seq ? judge_seq : next_seq;
    judge_seq = next_seq;
    result_seq = next_seq;
    result_beat = 0;
    latched_op.delete();
    for (int channel = 0; channel < SLICES; channel++)
      for (int slot = 0; slot < SLOTS; slot++) committed[channel][slot] = 32'd0;
    reset_replays = 0;
    replay_late_reported = 1'b0;
    verdict_late_reported = 1'b0;
  endfunction

  function automatic void axi_reset_fall();
    if (verbose) $display("%0d: axi_aresetn falls", cycle);
    axi_reset_low = 1'b1;
    axi_reset_edges = 0;
    axi_reset_fall_cycle = cycle;
  endfunction

  function automatic void axi_reset_rise();
    if (verbose) $display("%0d: axi_aresetn rises", cycle);
    axi_reset_low = 1'b0;
    axi_release_edges = 0;
    axi_release_watch = 1'b1;
    ctrl_model = 4'd0;
    irq_en_model = 2'd0;
    retry_limit_model = 4'd3;
  endfunction

  // sample handshakes

  function automatic void start_attempt();
    int entry;
    int base_entry;
    int previous;
    bit is_new;
    bit inject;

    if (send_block - release_ptr >= 2) fail($sformatf("block %0d accepted while blocks %0d and %0d are unreleased", send_block, release_ptr, release_ptr + 1));
    is_new = !latched_op.exists(send_block);
    if (is_new) begin
      if (hold_pending_writes == 0 && (!ctrl_model[0] || (axi_reset_low && cycle > axi_reset_fall_cycle + AXI_RUN_LAG)))
        fail($sformatf("new block %0d started while RUN is clear", send_block));
      latched_op[send_block] = ctrl_model[3:1];
      if (interval_open && cycle - interval_start > interval_max) interval_max = int'(cycle - interval_start);
      if (interval_open) interval_count++;
      interval_start = cycle;
      interval_open = 1'b1;
    end

    inject = inject_count_model > injected_waiting;
    if (inject) injected_waiting++;

    base_entry = -1;
    if (judge_seq < next_seq) begin
      previous = (next_seq - 1) % RING;
      if (!att_complete[previous]) fail("block started before the previous block was complete");
      if (att_commit[previous]) base_entry = previous;
    end

    entry = next_seq % RING;
    compute_attempt(entry, send_block, latched_op[send_block][1:0], latched_op[send_block][2], inject,
                    inject_lane_model, int'(inject_slot_model), base_entry);
    if (verbose)
      $display("%0d: attempt %0d block %0d op %0d integrate %0d inject %0d (lane %0d slot %0d, %0d left) expect %s",
               cycle, next_seq, send_block, latched_op[send_block][1:0], latched_op[send_block][2], inject,
               inject_lane_model, inject_slot_model, inject_count_model - injected_waiting, att_commit[entry] ? "commit" : "rollback");
    send_seq = next_seq;
    next_seq++;
    attempt_starts++;
    if (send_block > highest_started) highest_started = send_block;
  endfunction

  function automatic void sample_handshake();
    if (fatal_model && fault_writes_pending == 0) fail("sample accepted in the fatal state");
    handshake_count++;
    if (send_slot == 0) start_attempt();
    if (send_slot == SLOTS - 1) begin
      block_end_cycle = cycle;
      att_complete[send_seq % RING] = 1'b1;
      att_done_cycle[send_seq % RING] = cycle;
      send_slot = 0;
      send_block++;
    end else begin
      send_slot++;
    end
  endfunction

  function automatic void rewind();
    send_block = release_ptr;
    send_slot = 0;
    replay_delay_left = replay_delay;
    interval_open = 1'b0;
  endfunction

  // verdicts

  // An injected attempt uses up one count at its verdict, and nothing when a rollback discards it.
  function automatic void settle_injection(input int entry, input bit judged);
    if (!att_inject[entry]) return;
    if (injected_waiting > 0) injected_waiting--;
    if (judged && inject_count_model > 0) inject_count_model--;
  endfunction

  function automatic void release_pulse();
    int entry;
    release_pulses++;
    if (verbose) $display("%0d: sb_release", cycle);
    if (judge_seq >= next_seq || !att_complete[judge_seq % RING]) begin
      fail("sb_release without a finished block");
      return;
    end
    entry = judge_seq % RING;
    if (!att_commit[entry]) fail($sformatf("block %0d committed, expected a mismatch", att_block[entry]));
    settle_injection(entry, 1'b1);
    for (int channel = 0; channel < SLICES; channel++)
      for (int slot = 0; slot < SLOTS; slot++) committed[channel][slot] = att_scratch[entry][channel][slot];
    commit_count_model++;
    retry_model = 0;
    latched_op.delete(release_ptr);
    release_ptr++;
    watch_last_beat(judge_seq);
    judge_seq++;
    verdict_late_reported = 1'b0;
  endfunction

  function automatic void replay_pulse();
    int entry;
    int limit;
    replay_pulses++;
    if (verbose) $display("%0d: sb_replay", cycle);
    if (core_release_pending) begin
      reset_replays++;
      reset_replays_total++;
      rewind();
      return;
    end
    if (judge_seq >= next_seq || !att_complete[judge_seq % RING]) begin
      fail("sb_replay without a finished block");
      rewind();
      return;
    end
    entry = judge_seq % RING;
    if (att_commit[entry]) fail($sformatf("block %0d rolled back, expected a commit", att_block[entry]));
    settle_injection(entry, 1'b1);
    for (int seq = judge_seq + 1; seq < next_seq; seq++) settle_injection(seq % RING, 1'b0);
    mismatch_count_model++;
    sticky_model = 1'b1;
    last_fail_model = att_fail_mask[entry];
    retry_model++;
    limit = retry_limit_model == 0 ? 1 : int'(retry_limit_model);
    if (retry_model >= limit) fatal_model = 1'b1;
    watch_last_beat(judge_seq);
    judge_seq++;
    next_seq = judge_seq;
    verdict_late_reported = 1'b0;
    replay_phase_seen[cycle % 2] = 1'b1;
    restoring = 1'b1;
    rewind();
    restore_watch = 1'b1;
    restore_start = cycle;
    restore_flowing = 1'b1;
  endfunction

  // With every earlier beat gone and rs_ready high, the last beat must follow its verdict quickly.
  function automatic void watch_last_beat(input int seq);
    int beats;
    beats = att_op[seq % RING] == OP_CMAC ? num_acc : SLOTS;
    if (result_seq == seq && result_beat == beats - 1 && rs_ready && rs_stall_left == 0) begin
      last_beat_watch = 1'b1;
      last_beat_due = cycle + LAST_BEAT_MAX + 1;
      last_beat_seq = seq;
    end
  endfunction

  // result beats

  function automatic void result_beat_check();
    int entry;
    int beats;
    int slot;
    logic [127:0] expected;
    bit last;

    beats_received++;
    if (result_seq >= next_seq) begin
      fail($sformatf("result beat %h with no block computed", rs_data));
      return;
    end
    entry = result_seq % RING;
    beats = att_op[entry] == OP_CMAC ? num_acc : SLOTS;
    slot = att_op[entry] == OP_CMAC ? SLOTS - num_acc + result_beat : result_beat;
    expected = {att_out[entry][3][slot], att_out[entry][2][slot], att_out[entry][1][slot], att_out[entry][0][slot]};
    if (rs_data !== expected)
      fail($sformatf("block %0d slot %0d: result %h, expected %h", att_block[entry], slot, rs_data, expected));
    last = result_beat == beats - 1;
    if (rs_last !== last) fail($sformatf("block %0d slot %0d: rs_last %b, expected %b", att_block[entry], slot, rs_last, last));
    if (last) begin
      if (rs_ok !== att_commit[entry]) fail($sformatf("block %0d: rs_ok %b, expected %b", att_block[entry], rs_ok, att_commit[entry]));
      if (last_beat_watch && last_beat_seq == result_seq) last_beat_watch = 1'b0;
      result_seq++;
      result_beat = 0;
    end else begin
      if (rs_ok !== 1'b0) fail($sformatf("block %0d slot %0d: rs_ok high on a beat that is not the last", att_block[entry], slot));
      result_beat++;
    end
  endfunction

  // core clock monitor

  always @(posedge clk) begin
    if (core_reset_low) core_reset_edges++;
    if (core_reset_low && core_reset_edges > RESET_EDGES) core_trusted = 1'b1;
    if (!finishing && core_trusted) begin

      // core reset window
      if (core_reset_low) begin
        if (core_reset_edges > RESET_EDGES) begin
          if (sb_ready !== 1'b0) fail("sb_ready high during a core reset");
          if (rs_valid !== 1'b0) fail("rs_valid high during a core reset");
          if (sb_release !== 1'b0 || sb_replay !== 1'b0) fail("sb_release or sb_replay pulsed during a core reset");
        end
      end else if (core_release_pending) begin
        if (!core_clear_watch) begin
          core_clear_watch = 1'b1;
          core_release_cycle = cycle;
        end
        if (rs_valid !== 1'b0) fail("rs_valid high before the first block after a core reset");
        if (reset_replays == 0 && cycle - core_release_cycle > RESET_REPLAY_MAX + 1 && !replay_late_reported) begin
          fail($sformatf("no sb_replay %0d cycles after rst_n rose", RESET_REPLAY_MAX));
          replay_late_reported = 1'b1;
        end
        if (cycle - core_release_cycle > CLEAR_MAX) memory_ready = 1'b1;
        if (sb_ready === 1'b1) begin
          memory_ready = 1'b1;
          if (reset_replays != 1) fail($sformatf("%0d sb_replay pulses between the core reset and sb_ready", reset_replays));
          if (cycle - core_release_cycle < CLEAR_MIN)
            fail($sformatf("sb_ready rose %0d cycles after the core reset", cycle - core_release_cycle));
          core_release_pending = 1'b0;
          core_clear_watch = 1'b0;
        end else if (ctrl_model[0] && cycle - core_release_cycle == CLEAR_MAX + 1) begin
          fail($sformatf("sb_ready still low %0d cycles after the core reset with RUN set", CLEAR_MAX));
        end
      end

      // pulses
      if (sb_release === 1'b1 && sb_replay === 1'b1) fail("sb_release and sb_replay in the same cycle");
      if (sb_release === 1'b1 && previous_release) fail("sb_release high for two cycles");
      if (sb_replay === 1'b1 && previous_replay) fail("sb_replay high for two cycles");
      if (sb_replay === 1'b1 && sb_ready === 1'b1) fail("sb_ready high in the cycle of sb_replay");
      if (sb_ready === 1'b1 && cycle - block_end_cycle <= BLOCK_GAP)
        fail($sformatf("sb_ready high %0d cycles after the last sample of a block", cycle - block_end_cycle));
      previous_release = sb_release === 1'b1;
      previous_replay = sb_replay === 1'b1;

      // restore window
      if (restore_watch) begin
        if (!rs_ready) restore_flowing = 1'b0;
        if (sb_ready === 1'b1) begin
          if (cycle - restore_start < RESTORE_MIN)
            fail($sformatf("sb_ready rose %0d cycles after sb_replay, during the restore", cycle - restore_start));
          else if (cycle - restore_start > RESTORE_MAX && restore_flowing && !fatal_model)
            fail($sformatf("sb_ready rose %0d cycles after sb_replay", cycle - restore_start));
          restore_watch = 1'b0;
        end else if (cycle - restore_start > RESTORE_MAX && restore_flowing && !fatal_model && !core_reset_low) begin
          fail($sformatf("sb_ready still low %0d cycles after sb_replay", RESTORE_MAX));
          restore_watch = 1'b0;
        end
      end

      // sample buffer
      if (sb_ready === 1'b1) restoring = 1'b0;
      if (sb_valid && sb_ready === 1'b1) sample_handshake();
      if (sb_release === 1'b1 && !(core_reset_low && core_reset_edges > RESET_EDGES)) release_pulse();
      if (sb_replay === 1'b1 && !(core_reset_low && core_reset_edges > RESET_EDGES)) replay_pulse();

      // verdict latency
      if (!core_reset_low && judge_seq < next_seq && att_complete[judge_seq % RING] && !verdict_late_reported
          && cycle - att_done_cycle[judge_seq % RING] > VERDICT_MAX) begin
        fail($sformatf("no verdict %0d cycles after the last sample of block %0d", VERDICT_MAX, att_block[judge_seq % RING]));
        verdict_late_reported = 1'b1;
      end

      // result stream
      if (rs_valid_held && !core_reset_low) begin
        if (rs_valid !== 1'b1) fail("rs_valid dropped before rs_ready");
        else if (rs_data !== rs_data_held || rs_last !== rs_last_held || rs_ok !== rs_ok_held)
          fail("result beat changed while rs_ready was low");
      end
      if (rs_valid === 1'b1 && rs_ready) result_beat_check();
      rs_valid_held = rs_valid === 1'b1 && !rs_ready;
      rs_data_held = rs_data;
      rs_last_held = rs_last;
      rs_ok_held = rs_ok;
      if (last_beat_watch) begin
        if (!rs_ready || core_reset_low) last_beat_watch = 1'b0;
        else if (cycle > last_beat_due) begin
          fail($sformatf("last beat of attempt %0d not offered %0d cycles after its verdict", last_beat_seq, LAST_BEAT_MAX));
          last_beat_watch = 1'b0;
        end
      end

      sb_valid <= offer_sample();
      sb_data <= {sample_word(send_block, send_slot, 3), sample_word(send_block, send_slot, 2),
                  sample_word(send_block, send_slot, 1), sample_word(send_block, send_slot, 0)};
      rs_ready <= accept_result();
    end
  end

  function automatic bit offer_sample();
    bit offer;
    offer = 1'b1;
    if (replay_delay_left > 0) begin
      replay_delay_left--;
      offer = 1'b0;
    end
    if (send_slot == 0 && (hold_start || hold_pending_writes > 0 || send_block >= blocks_limit)) offer = 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      offer = 1'b0;
    end else if (gap_permille > 0 && draw_sample(1000) < gap_permille) begin
      gap_left = gap_burst_max > 0 ? draw_sample(gap_burst_max) : 0;
      offer = 1'b0;
    end
    return offer;
  endfunction

  function automatic bit accept_result();
    bit ready;
    ready = 1'b1;
    if (rs_stall_left > 0) begin
      rs_stall_left--;
      ready = 1'b0;
    end else if (rs_stall_permille > 0 && draw_result(1000) < rs_stall_permille) begin
      rs_stall_left = rs_stall_burst_max > 0 ? draw_result(rs_stall_burst_max) : 0;
      ready = 1'b0;
    end
    if (rs_hold) ready = 1'b0;
    return ready;
  endfunction

  // fault outputs follow the model within FAULT_LAG cycles of every change

  always @(posedge clk) begin : fault_monitor
    logic [2:0] expected;
    logic [2:0] seen;
    if (!finishing) begin
      expected = {(sticky_model & irq_en_model[0]) | (fatal_model & irq_en_model[1]), fatal_model, sticky_model};
      seen = {fault_irq, fault_fatal, fault_mismatch};
      if (!axi_trusted || !core_trusted) fault_settle_until = cycle + 2 * FAULT_LAG;
      if (expected != fault_expected_previous && fault_settle_until < cycle + FAULT_LAG) fault_settle_until = cycle + FAULT_LAG;
      if (fault_writes_pending > 0 || axi_reset_low || core_reset_low || axi_release_watch)
        fault_settle_until = cycle + 2 * FAULT_LAG;
      fault_expected_previous = expected;
      if (cycle > fault_settle_until && seen !== expected) begin
        fail($sformatf("fault_irq, fault_fatal, fault_mismatch = %b, expected %b", seen, expected));
        fault_settle_until = cycle + 1000;
      end
    end
  end

  `include "vpu_tb_axi.svh"
  `include "vpu_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    data_key = mix32(32'h2545_f491 ^ seed);
    sample_random = mix32(32'h1111 + seed) | 32'd1;
    result_random = mix32(32'h2222 + seed) | 32'd1;
    axi_random = mix32(32'h3333 + seed) | 32'd1;
    sequence_random = mix32(32'h4444 + seed) | 32'd1;
    misr_k = signature_constant();
    if (misr_k != MISR_K_DOCUMENTED) fail($sformatf("model constant K %h differs from the documented value", misr_k));
    for (int slot = 0; slot < SLOTS; slot++) coef_model[slot] = 32'd0;
    for (int channel = 0; channel < SLICES; channel++)
      for (int slot = 0; slot < SLOTS; slot++) committed[channel][slot] = 32'd0;
    core_reset_fall();
    axi_reset_fall();
    run_test();
    finish_bench();
  end

endmodule
