// Sample distributor at the west edge of the spine.
// Samples land in flops straight from the port, are decoded into slots (index, first, last, accumulator, dump,
// operation, injection), paired with the prefetched coefficients and registered once more before they fan out to
// the four slices. sb_ready is computed a cycle ahead from the worst case of the handshake that may be under way,
// and it also enforces the idle gap after each block, the two-block limit, the result FIFO's space and the
// rollback protocol (per-slice ready flags set only on a rising st_ready).
module vpu_distributor (
  input  logic         clk,
  input  logic         reset_n,

  // sample buffer
  input  logic [127:0] sb_data,
  input  logic         sb_valid,
  output logic         sb_ready,
  output logic         sb_release,
  output logic         sb_replay,

  // configuration, as seen by the core
  input  logic         run,
  input  logic [1:0]   op_code,
  input  logic         op_integrate,

  // injection register
  input  logic         inject_write,
  input  logic [31:0]  inject_wdata,
  input  logic [3:0]   inject_wstrb,
  output logic         inject_lane,
  output logic [7:0]   inject_slot,
  output logic [7:0]   inject_count,

  // verdict and fault state
  input  logic         verdict_valid,
  input  logic         verdict_commit,
  input  logic         fatal,

  // slices and result stream
  input  logic [3:0]   slice_ready_rise,
  input  logic         result_space,

  // coefficient prefetch
  output logic         coef_flush,
  output logic         coef_pop,
  input  logic [31:0]  coef_head_a,
  input  logic [31:0]  coef_head_b,
  input  logic [2:0]   coef_available,

  // distribution bus
  output logic         bus_valid,
  output logic         bus_first,
  output logic         bus_last,
  output logic [7:0]   bus_slot,
  output logic [1:0]   bus_code,
  output logic         bus_integrate,
  output logic [2:0]   bus_acc,
  output logic         bus_dump,
  output logic         bus_inject_a,
  output logic         bus_inject_b,
  output logic [127:0] bus_sample,
  output logic [31:0]  bus_coef_a,
  output logic [31:0]  bus_coef_b,

  // status
  output logic [1:0]   unreleased,
  output logic         slices_ready,
  output logic         coef_write_ok
);

  localparam int NUM_ACC = vpu_pkg::NUM_ACC;
  localparam int GAP_CYCLES = 7;

  logic rollback;
  logic commit;

  assign rollback = verdict_valid & ~verdict_commit;
  assign commit = verdict_valid & verdict_commit;

  // west-edge input registers
  // No reset and no logic ahead of these: the sample buffer leaves about 2.5 ns inside the block. The handshake is
  // qualified by the registered copy of sb_ready, which is reset.
  logic [127:0] in_data_q;
  logic         in_valid_q;
  logic         in_ready_q;
  logic         ready_q;

  always_ff @(posedge clk) begin
    in_data_q <= sb_data;
    in_valid_q <= sb_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ready_q;
    end
  end

  assign sb_ready = ready_q;

  // per-slice ready flags
  // A flag is cleared at every rollback and set again only by a rising st_ready, because the captured st_ready
  // stays high for a few cycles after the verdict.
  logic [3:0] ready_flags_q;

  always_ff @(posedge clk) begin
    if (!reset_n || rollback) begin
      ready_flags_q <= 4'b0000;
    end else begin
      ready_flags_q <= ready_flags_q | slice_ready_rise;
    end
  end

  assign slices_ready = &ready_flags_q;

  // accepted slot
  logic       accept;
  logic [7:0] slot_q;
  logic [2:0] acc_q;
  logic [2:0] gap_q;
  logic       first;
  logic       last;

  assign accept = in_valid_q & in_ready_q & slices_ready & ~rollback;
  assign first = slot_q == 8'd0;
  assign last = slot_q == 8'd255;

  // block accounting
  // unreleased counts the blocks started and not yet committed, including a partly sent block that a rollback
  // discarded. started counts those of them that were started again since the last rewind, so a start with started
  // below unreleased is a resend and takes the operation stored at the block's first start.
  logic [1:0] unreleased_q;
  logic [1:0] started_q;
  logic [2:0] stored_op_q [2];
  logic       start;
  logic       replay;
  logic [2:0] start_op;
  logic [1:0] unreleased_next;
  logic [1:0] started_next;

  // A new block takes the operation from the cycle whose RUN opened its first handshake, two cycles before the
  // slot is decoded, so that RUN and the operation always come from one configuration.
  logic [2:0] decision_op_q;
  logic [2:0] handshake_op_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_op_q <= 3'd0;
      handshake_op_q <= 3'd0;
    end else begin
      decision_op_q <= {op_code, op_integrate};
      handshake_op_q <= decision_op_q;
    end
  end

  assign start = accept & first;
  assign replay = started_q < unreleased_q;
  assign start_op = replay ? stored_op_q[started_q[0]] : handshake_op_q;
  assign unreleased_next = unreleased_q + {1'b0, start & ~replay} - {1'b0, commit};
  assign started_next = rollback ? 2'd0 : started_q + {1'b0, start} - {1'b0, commit};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unreleased_q <= 2'd0;
      started_q <= 2'd0;
      stored_op_q[0] <= 3'd0;
      stored_op_q[1] <= 3'd0;
    end else begin
      unreleased_q <= unreleased_next;
      started_q <= started_next;
      if (commit) begin
        stored_op_q[0] <= stored_op_q[1];
      end
      if (start && !replay) begin
        stored_op_q[unreleased_q[0] ^ commit] <= start_op;
      end
    end
  end

  assign unreleased = unreleased_q;

  // injection
  // A block attempt is injected when it starts while the count exceeds the injected attempts still waiting for their
  // verdict, and it consumes one count at its verdict. An attempt discarded by the rollback of the block before it
  // consumes nothing.
  logic       lane_q;
  logic [7:0] inject_slot_q;
  logic [7:0] count_q;
  logic [1:0] injected_q;
  logic [7:0] waiting_injected;
  logic       start_inject;

  assign waiting_injected = {7'd0, started_q[0] & injected_q[0]};
  assign start_inject = count_q > waiting_injected;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_q <= 1'b0;
      inject_slot_q <= 8'd0;
      count_q <= 8'd0;
    end else begin
      if (inject_write && inject_wstrb[0]) begin
        lane_q <= inject_wdata[0];
      end
      if (inject_write && inject_wstrb[1]) begin
        inject_slot_q <= inject_wdata[15:8];
      end
      if (inject_write && inject_wstrb[2]) begin
        count_q <= inject_wdata[23:16];
      end else if (verdict_valid && injected_q[0] && count_q != 8'd0) begin
        count_q <= count_q - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || rollback) begin
      injected_q <= 2'b00;
    end else begin
      if (commit) begin
        injected_q <= {1'b0, injected_q[1]};
      end
      if (start) begin
        injected_q[started_q[0] ^ commit] <= start_inject;
      end
    end
  end

  assign inject_lane = lane_q;
  assign inject_slot = inject_slot_q;
  assign inject_count = count_q;

  // operation of the block being streamed
  logic [1:0] block_code_q;
  logic       block_integrate_q;
  logic       block_inject_q;
  logic       block_lane_q;
  logic [7:0] block_inject_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_code_q <= 2'd0;
      block_integrate_q <= 1'b0;
      block_inject_q <= 1'b0;
      block_lane_q <= 1'b0;
      block_inject_slot_q <= 8'd0;
    end else if (start) begin
      block_code_q <= start_op[2:1];
      block_integrate_q <= start_op[0];
      block_inject_q <= start_inject;
      block_lane_q <= lane_q;
      block_inject_slot_q <= inject_slot_q;
    end
  end

  // slot decode
  logic [1:0] slot_code;
  logic       slot_integrate;
  logic       slot_injected;
  logic       slot_lane;
  logic [2:0] slot_acc;
  logic [2:0] acc_next;
  logic       slot_dump;

  assign slot_code = first ? start_op[2:1] : block_code_q;
  assign slot_integrate = first ? start_op[0] : block_integrate_q;
  assign slot_injected = first ? start_inject & (inject_slot_q == 8'd0)
                               : block_inject_q & (block_inject_slot_q == slot_q);
  assign slot_lane = first ? lane_q : block_lane_q;
  assign slot_acc = first ? 3'd0 : acc_q;
  assign acc_next = (slot_acc == 3'(NUM_ACC - 1)) ? 3'd0 : slot_acc + 3'd1;
  assign slot_dump = slot_q >= 8'(256 - NUM_ACC);

  // stream position and idle gap
  logic last_seen;

  assign last_seen = accept & last;

  always_ff @(posedge clk) begin
    if (!reset_n || rollback) begin
      slot_q <= 8'd0;
      acc_q <= 3'd0;
      gap_q <= 3'd0;
    end else begin
      if (accept) begin
        slot_q <= slot_q + 8'd1;
        acc_q <= acc_next;
      end
      if (last_seen) begin
        gap_q <= 3'(GAP_CYCLES - 2);
      end else if (gap_q != 3'd0) begin
        gap_q <= gap_q - 3'd1;
      end
    end
  end

  // distribution registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    bus_first <= first;
    bus_last <= last;
    bus_slot <= slot_q;
    bus_code <= slot_code;
    bus_integrate <= slot_integrate;
    bus_acc <= slot_acc;
    bus_dump <= slot_dump;
    bus_inject_a <= slot_injected & ~slot_lane;
    bus_inject_b <= slot_injected & slot_lane;
    bus_sample <= in_data_q;
    bus_coef_a <= coef_head_a;
    bus_coef_b <= coef_head_b;
  end

  assign coef_pop = accept;
  assign coef_flush = rollback;

  // sb_ready, a cycle ahead
  // position is the slot of a handshake in this cycle. Because sb_valid is seen only a cycle late, we assume that
  // every cycle with sb_ready high may complete a handshake: sb_ready falls after a cycle that may have taken slot
  // 255, and a block start is opened only while a new block or a replay may begin.
  logic [7:0] position;
  logic       may_take_last;
  logic       permit_start;
  logic       coef_ready;
  logic       ready_next;

  assign position = slot_q + {7'd0, accept};
  assign may_take_last = ready_q & (position == 8'd255);
  assign permit_start = (started_next < unreleased_next) | (run & (unreleased_next < 2'd2));
  assign coef_ready = coef_available >= {2'b00, accept} + {2'b00, ready_q} + 3'd1;
  assign ready_next = slices_ready & ~rollback & ~fatal & ~last_seen & (gap_q == 3'd0) & ~may_take_last
                      & ((position != 8'd0) | permit_start) & result_space & coef_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // release and replay
  // After every core reset, sb_replay pulses once, so that the buffer rewinds to its oldest unreleased block.
  logic reset_replay_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_replay_q <= 1'b1;
      sb_release <= 1'b0;
      sb_replay <= 1'b0;
    end else begin
      reset_replay_q <= 1'b0;
      sb_release <= commit;
      sb_replay <= rollback | reset_replay_q;
    end
  end

  // Coefficient writes need a stopped engine with no block in progress, unreleased or about to be accepted.
  assign coef_write_ok = ~run & (unreleased_q == 2'd0) & first & ~ready_q & ~in_ready_q;

endmodule
