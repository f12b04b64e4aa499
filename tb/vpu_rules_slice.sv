// Rules of the slice's memories, signatures and verdicts, bound into each lane, copy engine and slice control
module vpu_rules_memories (
  input logic       clk,
  input logic       reset_n,
  input logic       slot_accept,
  input logic [7:0] slot_index,
  input logic       verdict_valid,
  input logic       verdict_commit,
  input logic       checkpoint_enable,
  input logic       checkpoint_write,
  input logic [7:0] checkpoint_address,
  input logic       scratchpad_write,
  input logic [7:0] scratchpad_address
);

  initial vpu_rules_pkg::slice_rtl = 1'b1;

  // enable once the slice's reset has acted
  logic armed = 1'b0;
  logic active;

  always @(posedge clk) begin
    if (!reset_n) armed <= 1'b1;
  end

  assign active = armed && reset_n && vpu_rules_pkg::both_levels();

  // verdict at the slice's input register
  logic commit;
  logic rollback;

  assign commit = verdict_valid && verdict_commit;
  assign rollback = verdict_valid && !verdict_commit;

  // slots in flight, written six cycles after they are accepted
  logic [6:1] valid_q;
  logic [7:0] index_q [1:6];
  logic block_end;

  always @(posedge clk) begin
    if (!reset_n || rollback) valid_q <= '0;
    else valid_q <= {valid_q[5:1], slot_accept};
    index_q[1] <= slot_index;
    for (int stage = 2; stage <= 6; stage++) index_q[stage] <= index_q[stage - 1];
  end

  assign block_end = valid_q[6] && index_q[6] == 8'd255;

  // phase since the last reset or rollback
  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] RESTORE = 2'd1;
  localparam logic [1:0] STREAM = 2'd2;

  logic [1:0] phase_q;
  logic copying_q;
  logic [255:0] copied_q;
  logic [255:0] cleared_q;
  logic [255:0] rewritten_q;
  logic checkpoint_written;
  logic copy_write;
  logic first_slot;

  assign checkpoint_written = checkpoint_enable && checkpoint_write;
  assign copy_write = checkpoint_written && phase_q != CLEAR;
  assign first_slot = slot_accept && phase_q != STREAM;

  // A committed state is copied while the next block reads it, from the cycle after its commit (or after the clear
  // or restore that made it) to that block's last write.
  always @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= CLEAR;
      copying_q <= 1'b0;
      copied_q <= '0;
      cleared_q <= '0;
      rewritten_q <= '0;
    end else begin
      if (copy_write) copied_q[checkpoint_address] <= 1'b1;
      if (checkpoint_written && phase_q == CLEAR) cleared_q[checkpoint_address] <= 1'b1;
      if (scratchpad_write) rewritten_q[scratchpad_address] <= 1'b1;

      if (rollback) begin
        phase_q <= RESTORE;
        copying_q <= 1'b0;
        rewritten_q <= '0;
      end else if (first_slot || commit) begin
        phase_q <= STREAM;
        copying_q <= 1'b1;
        copied_q <= '0;
      end else if (block_end) begin
        copying_q <= 1'b0;
      end
    end
  end

  function automatic int first_missing(input logic [255:0] mask);
    int missing;
    missing = -1;
    for (int address = 255; address >= 0; address--) begin
      if (mask[address] !== 1'b1) missing = address;
    end
    return missing;
  endfunction

  // checks
  always @(posedge clk) begin
    if (active && copy_write && !copying_q) begin
      $error("checkpoint address %0d written before a commit verdict allowed it", checkpoint_address);
    end else if (active && copy_write && copied_q[checkpoint_address]) begin
      $error("checkpoint address %0d copied twice for one committed block", checkpoint_address);
    end
    if (active && block_end && copying_q && copied_q != '1) begin
      $error("copy of a committed block ended without checkpoint address %0d", first_missing(copied_q));
    end
    if (active && first_slot && rewritten_q != '1) begin
      $error("first slot after the %s accepted before scratchpad address %0d was rewritten",
             phase_q == CLEAR ? "reset" : "rollback", first_missing(rewritten_q));
    end
    if (active && first_slot && phase_q == CLEAR && cleared_q != '1) begin
      $error("first slot after the reset accepted before checkpoint address %0d was cleared", first_missing(cleared_q));
    end
  end

endmodule

module vpu_rules_signature (
  input logic        clk,
  input logic        reset_n,
  input logic        slot_accept,
  input logic        slot_first,
  input logic        slot_inject,
  input logic        flush,
  input logic [31:0] output_word,
  input logic [31:0] scratchpad_word,
  input logic [63:0] signature
);

  initial vpu_rules_pkg::slice_rtl = 1'b1;

  // enable once the slice's reset has acted
  logic armed = 1'b0;
  logic active;

  always @(posedge clk) begin
    if (!reset_n) armed <= 1'b1;
  end

  assign active = armed && reset_n && vpu_rules_pkg::both_levels();

  // slots in flight, written and absorbed six cycles after they are accepted
  logic [6:1] valid_q;
  logic [6:1] first_q;
  logic [6:1] inject_q;

  always @(posedge clk) begin
    if (!reset_n || flush) valid_q <= '0;
    else valid_q <= {valid_q[5:1], slot_accept};
    first_q <= {first_q[5:1], slot_first};
    inject_q <= {inject_q[5:1], slot_inject};
  end

  // signature expected after each edge
  logic [63:0] base;
  logic [63:0] word_pair;
  logic [63:0] expected_q;
  logic checked_q = 1'b0;
  logic written_q;

  assign base = first_q[6] ? vpu_pkg::MISR_SEED : signature;
  assign word_pair = {output_word, scratchpad_word[31:1], scratchpad_word[0] ^ inject_q[6]};

  always @(posedge clk) begin
    if (checked_q && signature !== expected_q) begin
      if (written_q) $error("signature did not absorb exactly the word pair of the slot written");
      else $error("signature changed in a cycle with no slot written");
    end
    checked_q <= active;
    written_q <= valid_q[6];
    if (!reset_n || flush) expected_q <= vpu_pkg::MISR_SEED;
    else if (valid_q[6]) expected_q <= vpu_pkg::misr_step(base, word_pair);
    else expected_q <= signature;
  end

endmodule

module vpu_rules_verdict (
  input logic clk,
  input logic reset_n,
  input logic axi_reset_n,
  input logic verdict_valid,
  input logic verdict_commit,
  input logic ready
);

  initial vpu_rules_pkg::slice_rtl = 1'b1;

  // enable once the slice's reset and the AXI reset have acted
  logic slice_armed = 1'b0;
  logic axi_armed = 1'b0;
  logic active;

  always @(posedge clk) begin
    if (!reset_n) slice_armed <= 1'b1;
    if (!axi_reset_n) axi_armed <= 1'b1;
  end

  assign active = slice_armed && axi_armed && reset_n && vpu_rules_pkg::both_levels();

  // memories cleared after a reset or restored after a rollback
  logic restoring_q;

  always @(posedge clk) begin
    if (!reset_n) restoring_q <= 1'b0;
    else if (ready && verdict_valid && !verdict_commit) restoring_q <= 1'b1;
  end

  // checks
  always @(posedge clk) begin
    if (active && verdict_valid && !ready) begin
      $error("%s verdict reached the slice while its memories were %s", verdict_commit ? "commit" : "rollback",
             restoring_q ? "restored" : "cleared");
    end
  end

endmodule

// copy, clear and restore of each lane
// The verdict is taken from the slice control beside the lane, by an upward name.
bind vpu_copy_engine vpu_rules_memories u_memory_rules (
  .clk(clk),
  .reset_n(reset_n),
  .slot_accept(read_valid),
  .slot_index(read_address),
  .verdict_valid(u_control.verdict_valid),
  .verdict_commit(u_control.verdict_commit),
  .checkpoint_enable(checkpoint_enable_q),
  .checkpoint_write(checkpoint_write_q),
  .checkpoint_address(checkpoint_address_q),
  .scratchpad_write(port_a_enable_q),
  .scratchpad_address(port_a_address_q)
);

// signature of each lane
bind vpu_lane_a vpu_rules_signature u_signature_rules (
  .clk(clk),
  .reset_n(reset_n),
  .slot_accept(slot_valid),
  .slot_first(slot_first),
  .slot_inject(slot_inject),
  .flush(flush),
  .output_word(output_word),
  .scratchpad_word(write_word),
  .signature(signature)
);

bind vpu_lane_b vpu_rules_signature u_signature_rules (
  .clk(clk),
  .reset_n(reset_n),
  .slot_accept(slot_valid),
  .slot_first(slot_first),
  .slot_inject(slot_inject),
  .flush(flush),
  .output_word(output_word_q),
  .scratchpad_word(write_word_inverted),
  .signature(signature)
);

// no verdict while the memories are cleared or restored
// The AXI reset is taken from the top's register bridge, by an upward name.
bind vpu_slice_control vpu_rules_verdict u_verdict_rules (
  .clk(clk),
  .reset_n(reset_n),
  .axi_reset_n(u_bridge.axi_reset_n),
  .verdict_valid(verdict_valid),
  .verdict_commit(verdict_commit),
  .ready(ready)
);
