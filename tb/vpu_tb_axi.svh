// AXI4-Lite master, protocol monitor and register model

bit write_busy = 1'b0;
bit read_busy = 1'b0;
bit axi_skew = 1'b0;

// protocol monitor
int aw_handshakes = 0;
int w_handshakes = 0;
int b_handshakes = 0;
int ar_handshakes = 0;
int r_handshakes = 0;
bit bvalid_held = 1'b0;
logic [1:0] bresp_held = 2'd0;
bit rvalid_held = 1'b0;
logic [31:0] rdata_held = '0;
logic [1:0] rresp_held = 2'd0;
bit bresp_watch = 1'b0;
longint write_accept_edge = 0;
longint last_read_edge = 0;
bit rdata_watch = 1'b0;
longint read_accept_edge = 0;
int rdata_limit = RDATA_MAX_AXI;

function automatic int smaller(input int first, input int second);
  return first < second ? first : second;
endfunction

always @(posedge axi_clk) begin : axi_monitor
  bit aw_handshake;
  bit w_handshake;
  bit b_handshake;
  bit ar_handshake;
  bit r_handshake;
  int writes_before;
  bit register_file_idle;
  if (axi_reset_low) axi_reset_edges++;
  if (axi_reset_low && axi_reset_edges > RESET_EDGES) axi_trusted = 1'b1;
  if (!finishing && axi_trusted) begin
    if (axi_reset_low) begin
      if (axi_reset_edges > RESET_EDGES) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
          fail("AXI ready or valid output high during an AXI reset");
        if (fault_mismatch !== 1'b0 || fault_fatal !== 1'b0 || fault_irq !== 1'b0)
          fail("fault output high during an AXI reset");
      end
      aw_handshakes = 0;
      w_handshakes = 0;
      b_handshakes = 0;
      ar_handshakes = 0;
      r_handshakes = 0;
      bvalid_held = 1'b0;
      rvalid_held = 1'b0;
      bresp_watch = 1'b0;
      rdata_watch = 1'b0;
    end else begin
      aw_handshake = axi_awvalid && axi_awready === 1'b1;
      w_handshake = axi_wvalid && axi_wready === 1'b1;
      b_handshake = axi_bvalid === 1'b1 && axi_bready;
      ar_handshake = axi_arvalid && axi_arready === 1'b1;
      r_handshake = axi_rvalid === 1'b1 && axi_rready;

      if (axi_release_watch) begin
        axi_release_edges++;
        if (axi_release_edges <= 2 && (aw_handshake || w_handshake || ar_handshake))
          fail("AXI handshake in the first two cycles after axi_aresetn rose");
        if (axi_release_edges >= 8) axi_release_watch = 1'b0;
      end

      // responses hold until taken
      if (bvalid_held && (axi_bvalid !== 1'b1 || axi_bresp !== bresp_held)) fail("write response changed before axi_bready");
      if (rvalid_held && (axi_rvalid !== 1'b1 || axi_rdata !== rdata_held || axi_rresp !== rresp_held))
        fail("read response changed before axi_rready");
      writes_before = smaller(aw_handshakes, w_handshakes);
      if (axi_bvalid === 1'b1 && b_handshakes >= writes_before) fail("write response with no write outstanding");
      if (axi_rvalid === 1'b1 && r_handshakes >= ar_handshakes) fail("read response with no read outstanding");

      // response latency
      if (bresp_watch) begin
        if (axi_bvalid === 1'b1) bresp_watch = 1'b0;
        else if (axi_cycle - write_accept_edge > BRESP_MAX_AXI) begin
          fail($sformatf("no write response %0d axi_clk cycles after the write", BRESP_MAX_AXI));
          bresp_watch = 1'b0;
        end
      end
      if (rdata_watch) begin
        if (axi_rvalid === 1'b1) rdata_watch = 1'b0;
        else if (axi_cycle - read_accept_edge > rdata_limit) begin
          fail($sformatf("no read response %0d axi_clk cycles after the read", rdata_limit));
          rdata_watch = 1'b0;
        end
      end

      // The latency bounds hold for a transfer that finds the register file idle.
      register_file_idle = writes_before == b_handshakes && ar_handshakes == r_handshakes;
      if (aw_handshake) aw_handshakes++;
      if (w_handshake) w_handshakes++;
      if (b_handshake) b_handshakes++;
      if (ar_handshake) ar_handshakes++;
      if (r_handshake) r_handshakes++;
      if ((aw_handshake || w_handshake) && smaller(aw_handshakes, w_handshakes) > writes_before) begin
        bresp_watch = register_file_idle && !ar_handshake;
        write_accept_edge = axi_cycle;
      end
      if (ar_handshake) begin
        last_read_edge = axi_cycle;
        rdata_watch = register_file_idle;
        read_accept_edge = axi_cycle;
        rdata_limit = (axi_araddr >= REG_COEF && axi_araddr < 12'h800) ? RDATA_COEF_MAX_AXI : RDATA_MAX_AXI;
      end
      if (smaller(aw_handshakes, w_handshakes) - b_handshakes > 2) fail("a third write accepted while two are outstanding");
      if (ar_handshakes - r_handshakes > 2) fail("a third read accepted while two are outstanding");

      bvalid_held = axi_bvalid === 1'b1 && !axi_bready;
      bresp_held = axi_bresp;
      rvalid_held = axi_rvalid === 1'b1 && !axi_rready;
      rdata_held = axi_rdata;
      rresp_held = axi_rresp;
    end
  end
end

// master

// The master changes its outputs at the clk falling edge inside the high phase of axi_clk and reads the
// block's outputs at the clk falling edge just before the next axi_clk rise. Both points are half a clk
// period away from any edge, because the simulator turns delayed assignments in tasks into immediate ones.
realtime drive_time = -1.0;

task automatic drive_point();
  do @(negedge clk); while (axi_clk !== 1'b1);
  drive_time = $realtime;
endtask

task automatic enter_drive_point();
  if ($realtime != drive_time) drive_point();
endtask

task automatic sample_point();
  do @(negedge clk); while (axi_clk !== 1'b0);
endtask

task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] response, output bit done);
  int aw_wait;
  int w_wait;
  int b_wait;
  int guard;
  bit aw_done;
  bit w_done;

  while (write_busy || !axi_aresetn) drive_point();
  enter_drive_point();
  write_busy = 1'b1;
  done = 1'b0;
  response = 2'd0;
  aw_wait = axi_skew ? draw_axi(3) : 0;
  w_wait = axi_skew ? draw_axi(3) : 0;
  b_wait = axi_skew ? draw_axi(3) : 0;
  aw_done = 1'b0;
  w_done = 1'b0;
  guard = 0;

  while (!(aw_done && w_done) && axi_aresetn && guard < 400) begin
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = !aw_done && aw_wait == 0;
    axi_wvalid = !w_done && w_wait == 0;
    if (aw_wait > 0) aw_wait--;
    if (w_wait > 0) w_wait--;
    sample_point();
    if (axi_awvalid && axi_awready === 1'b1) aw_done = 1'b1;
    if (axi_wvalid && axi_wready === 1'b1) w_done = 1'b1;
    drive_point();
    guard++;
  end
  axi_awvalid = 1'b0;
  axi_wvalid = 1'b0;

  if (aw_done && w_done) begin
    guard = 0;
    while (axi_aresetn && guard < 400) begin
      axi_bready = b_wait == 0;
      if (b_wait > 0) b_wait--;
      sample_point();
      if (axi_bready && axi_bvalid === 1'b1) begin
        response = axi_bresp;
        done = 1'b1;
      end
      drive_point();
      if (done) break;
      guard++;
    end
    axi_bready = 1'b0;
  end
  if (!done && axi_aresetn) fail($sformatf("write of %h to %h did not complete", data, address));
  write_busy = 1'b0;
endtask

task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                        output bit done);
  int ar_wait;
  int r_wait;
  int guard;
  bit ar_done;

  while (read_busy || !axi_aresetn) drive_point();
  enter_drive_point();
  read_busy = 1'b1;
  done = 1'b0;
  data = '0;
  response = 2'd0;
  ar_wait = axi_skew ? draw_axi(3) : 0;
  r_wait = axi_skew ? draw_axi(3) : 0;
  ar_done = 1'b0;
  guard = 0;

  while (!ar_done && axi_aresetn && guard < 400) begin
    axi_araddr = address;
    axi_arvalid = ar_wait == 0;
    if (ar_wait > 0) ar_wait--;
    sample_point();
    if (axi_arvalid && axi_arready === 1'b1) ar_done = 1'b1;
    drive_point();
    guard++;
  end
  axi_arvalid = 1'b0;

  if (ar_done) begin
    guard = 0;
    while (axi_aresetn && guard < 400) begin
      axi_rready = r_wait == 0;
      if (r_wait > 0) r_wait--;
      sample_point();
      if (axi_rready && axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        done = 1'b1;
      end
      drive_point();
      if (done) break;
      guard++;
    end
    axi_rready = 1'b0;
  end
  if (!done && axi_aresetn) fail($sformatf("read of %h did not complete", address));
  read_busy = 1'b0;
endtask

// Offers a new write in every cycle: each channel moves to the next entry right after its handshake,
// and bready stays high, so the block sets the pace.
logic [11:0] burst_address [$];
logic [31:0] burst_data [$];
logic [1:0] burst_response [$];

task automatic axi_write_burst();
  int aw_index;
  int w_index;
  int guard;
  int count;

  count = burst_address.size();
  burst_response.delete();
  while (write_busy || !axi_aresetn) drive_point();
  enter_drive_point();
  write_busy = 1'b1;
  aw_index = 0;
  w_index = 0;
  guard = 0;
  axi_bready = 1'b1;
  while (burst_response.size() < count && axi_aresetn && guard < 400 * count) begin
    axi_awvalid = aw_index < count;
    axi_wvalid = w_index < count;
    if (aw_index < count) axi_awaddr = burst_address[aw_index];
    if (w_index < count) begin
      axi_wdata = burst_data[w_index];
      axi_wstrb = 4'hf;
    end
    sample_point();
    if (axi_awvalid && axi_awready === 1'b1) aw_index++;
    if (axi_wvalid && axi_wready === 1'b1) w_index++;
    if (axi_bready && axi_bvalid === 1'b1) burst_response.push_back(axi_bresp);
    drive_point();
    guard++;
  end
  axi_awvalid = 1'b0;
  axi_wvalid = 1'b0;
  axi_bready = 1'b0;
  if (burst_response.size() < count) fail($sformatf("%0d of %0d back-to-back writes completed", burst_response.size(), count));
  write_busy = 1'b0;
endtask

// register model

function automatic bit is_coef(input logic [11:0] address);
  return address >= REG_COEF && address < 12'h800;
endfunction

function automatic bit is_read_only(input logic [11:0] address);
  logic [11:0] word;
  word = {address[11:2], 2'b00};
  return word == REG_STATUS || word == REG_MISMATCH_COUNT || word == REG_COMMIT_COUNT || word == REG_LAST_FAIL || word == REG_INFO;
endfunction

function automatic bit is_mapped(input logic [11:0] address);
  return address[1:0] == 2'b00 && (address <= REG_INFO || is_coef(address));
endfunction

function automatic logic [31:0] status_expected();
  int unreleased;
  unreleased = latched_op.num();
  if (core_reset_low) return 32'd0;
  return {26'd0, unreleased[1:0], sticky_model, fatal_model, unreleased != 0, !fatal_model && !restoring && memory_ready};
endfunction

function automatic logic [31:0] register_model(input logic [11:0] address);
  logic [11:0] word;
  word = {address[11:2], 2'b00};
  if (is_coef(word)) return coef_model[(word - REG_COEF) >> 2];
  case (word)
    REG_CTRL: return {28'd0, ctrl_model};
    REG_STATUS: return status_expected();
    REG_FAULT: return {30'd0, fatal_model, sticky_model};
    REG_IRQ_EN: return {30'd0, irq_en_model};
    REG_RETRY_LIMIT: return {28'd0, retry_limit_model};
    REG_INJECT: return {8'd0, inject_count_model[7:0], inject_slot_model, 7'd0, inject_lane_model};
    REG_MISMATCH_COUNT: return mismatch_count_model;
    REG_COMMIT_COUNT: return commit_count_model;
    REG_LAST_FAIL: return {28'd0, last_fail_model};
    REG_INFO: return num_acc;
    default: return 32'd0;
  endcase
endfunction

function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
  logic [31:0] merged;
  for (int lane = 0; lane < 4; lane++) merged[8 * lane +: 8] = strobe[lane] ? data[8 * lane +: 8] : old[8 * lane +: 8];
  return merged;
endfunction

// The response that the register map gives a write in a settled state.
function automatic logic [1:0] write_response(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
  logic [11:0] word;
  logic [31:0] merged;
  word = {address[11:2], 2'b00};
  if (!is_mapped(word)) return DECERR;
  if (is_read_only(word)) return SLVERR;
  merged = merge_bytes(register_model(word), data, strobe);
  if (word == REG_CTRL && merged[2:1] == 2'd3) return SLVERR;
  if (is_coef(word)) begin
    if (strobe != 4'hf || ctrl_model[0] || latched_op.num() != 0 || core_reset_low) return SLVERR;
    return OKAY;
  end
  if ((word == REG_FAULT || word == REG_INJECT) && core_reset_low) return SLVERR;
  return OKAY;
endfunction

function automatic void model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
  logic [11:0] word;
  logic [31:0] merged;
  word = {address[11:2], 2'b00};
  merged = merge_bytes(register_model(word), data, strobe);
  if (is_coef(word)) begin
    coef_model[(word - REG_COEF) >> 2] = data;
    return;
  end
  case (word)
    REG_CTRL: ctrl_model = merged[3:0];
    REG_FAULT: begin
      if (strobe[0] && data[0]) sticky_model = 1'b0;
      if (strobe[0] && data[1]) begin
        fatal_model = 1'b0;
        retry_model = 0;
      end
    end
    REG_IRQ_EN: irq_en_model = merged[1:0];
    REG_RETRY_LIMIT: retry_limit_model = merged[3:0];
      REG_INJECT: begin
      inject_lane_model = merged[0];
      inject_slot_model = merged[15:8];
      inject_count_model = int'(merged[23:16]);
    end
    default: ;
  endcase
endfunction

// register access

function automatic bit holds_block_start(input logic [11:0] address);
  logic [11:0] word;
  word = {address[11:2], 2'b00};
  return word == REG_CTRL || word == REG_INJECT || word == REG_FAULT || word == REG_RETRY_LIMIT;
endfunction

function automatic bit moves_fault_outputs(input logic [11:0] address);
  logic [11:0] word;
  word = {address[11:2], 2'b00};
  return word == REG_FAULT || word == REG_IRQ_EN;
endfunction

// A write that changes what a block starts with holds back the next first sample until its
// response, because the bench cannot tell on which side of the write such a sample falls.
task automatic write_reg_response(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output bit done);
  bit holds;
  bit faults;
  holds = holds_block_start(address);
  faults = moves_fault_outputs(address);
  if (holds) hold_pending_writes++;
  if (faults) fault_writes_pending++;
  axi_write(address, data, strobe, response, done);
  if (verbose) $display("%0d: write %h to %h answered %0d", cycle, data, address, response);
  if (done && response === OKAY) model_write(address, data, strobe);
  if (holds) hold_pending_writes--;
  if (faults) fault_writes_pending--;
endtask

task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                         input logic [1:0] expected = OKAY);
  logic [1:0] response;
  bit done;
  write_reg_response(address, data, strobe, response, done);
  if (done && response !== expected)
    fail($sformatf("write of %h (strobe %h) to %h answered %0d, expected %0d", data, strobe, address, response, expected));
endtask

// Writes and expects the response that the model gives.
task automatic write_reg_auto(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
  write_reg(address, data, strobe, write_response(address, data, strobe));
endtask

task automatic read_reg(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
  bit done;
  axi_read(address, data, response, done);
endtask

task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response = OKAY);
  logic [31:0] data;
  logic [1:0] response;
  read_reg(address, data, response);
  if (response !== expected_response) fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected_response));
  else if (data !== expected) fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
endtask

task automatic check_model_reg(input logic [11:0] address);
  check_reg(address, register_model(address), is_mapped(address) ? OKAY : DECERR);
endtask

task automatic check_all_registers();
  check_model_reg(REG_CTRL);
  check_model_reg(REG_STATUS);
  check_model_reg(REG_FAULT);
  check_model_reg(REG_IRQ_EN);
  check_model_reg(REG_RETRY_LIMIT);
  check_model_reg(REG_INJECT);
  check_model_reg(REG_MISMATCH_COUNT);
  check_model_reg(REG_COMMIT_COUNT);
  check_model_reg(REG_LAST_FAIL);
  check_model_reg(REG_INFO);
endtask

task automatic set_ctrl(input bit run, input logic [1:0] op, input bit integrate);
  write_reg(REG_CTRL, {28'd0, integrate, op, run});
endtask

task automatic arm_injection(input bit lane, input int slot, input int count);
  write_reg(REG_INJECT, {8'd0, count[7:0], slot[7:0], 7'd0, lane});
endtask

// Writes all 256 coefficients back to back. RUN must be clear and the engine idle.
task automatic load_table(input logic [31:0] key, input bit units = 1'b0);
  burst_address.delete();
  burst_data.delete();
  for (int index = 0; index < SLOTS; index++) begin
    burst_address.push_back(REG_COEF + 12'(4 * index));
    burst_data.push_back(units ? unit_coef(key, index) : coef_word(key, index));
  end
  axi_write_burst();
  for (int index = 0; index < burst_response.size(); index++) begin
    if (burst_response[index] !== OKAY) fail($sformatf("coefficient %0d write answered %0d", index, burst_response[index]));
    else coef_model[index] = burst_data[index];
  end
endtask
