// Rules of the top's core side: register writes, coefficient tables, distributor and result FIFO
module vpu_rules_register_write (
  input logic        clk,
  input logic        reset_n,
  input logic        axi_reset_n,
  input logic        req_toggle,
  input logic        req_write,
  input logic        req_fault,
  input logic        req_inject,
  input logic        req_coef,
  input logic [31:0] req_wdata,
  input logic [3:0]  req_wstrb,
  input logic        ack_toggle,
  input logic [1:0]  ack_resp,
  input logic        clear_mismatch,
  input logic        clear_fatal,
  input logic        inject_write,
  input logic        table_write
);

  localparam logic [1:0] OKAY = 2'b00;

  initial vpu_rules_pkg::top_rtl = 1'b1;

  // enable once both resets have acted
  logic core_armed = 1'b0;
  logic axi_armed = 1'b0;
  logic enabled;
  logic active;

  always @(posedge clk) begin
    if (!reset_n) core_armed <= 1'b1;
    if (!axi_reset_n) axi_armed <= 1'b1;
  end

  assign enabled = core_armed && axi_armed && vpu_rules_pkg::both_levels();
  assign active = enabled && axi_reset_n;

  // actions of a write in the core
  // During a core reset the pulses can still leave the bridge, but they reach only registers held in reset, and the
  // write is answered with SLVERR, so they do not count.
  logic action;
  logic acting_write;

  assign action = reset_n && (clear_mismatch || clear_fatal || inject_write || table_write);
  assign acting_write = req_write
                        && (req_inject || req_coef || (req_fault && req_wstrb[0] && (req_wdata[0] || req_wdata[1])));

  // each write, from its request toggle to its acknowledge
  // An action with no write pending comes from the fields that the last write left, so it counts as that write
  // acting again.
  logic request_seen_q;
  logic ack_seen_q;
  logic acted_q;
  logic new_request;
  logic acknowledged;

  assign new_request = req_toggle != request_seen_q;
  assign acknowledged = ack_toggle != ack_seen_q;

  always @(posedge clk) begin
    request_seen_q <= req_toggle;
    ack_seen_q <= ack_toggle;
    if (!axi_reset_n) acted_q <= 1'b0;
    else if (new_request) acted_q <= action;
    else if (action) acted_q <= 1'b1;
  end

  // checks
  always @(posedge clk) begin
    if (active && action && ((!new_request && acted_q) || req_toggle == ack_toggle)) begin
      $error("an AXI write acted more than once in the core");
    end
    if (active && acknowledged && ack_resp == OKAY && acting_write && !acted_q) begin
      $error("AXI write answered OKAY without acting in the core");
    end
    if (enabled && !axi_reset_n && action) $error("an AXI write acted during the AXI reset");
  end

endmodule

module vpu_rules_coefficient (
  input logic clk,
  input logic reset_n,
  input logic run,
  input logic accept,
  input logic first,
  input logic verdict_valid,
  input logic verdict_commit,
  input logic table_write
);

  initial vpu_rules_pkg::top_rtl = 1'b1;

  // enable once the core reset has acted
  logic armed = 1'b0;
  logic active;

  always @(posedge clk) begin
    if (!reset_n) armed <= 1'b1;
  end

  assign active = armed && reset_n && vpu_rules_pkg::both_levels();

  // blocks started and not yet committed, and how many of them were started again since the last rollback
  logic [1:0] unreleased_q;
  logic [1:0] restarted_q;
  logic start;
  logic resend;
  logic commit;
  logic rollback;

  assign start = accept && first;
  assign resend = restarted_q < unreleased_q;
  assign commit = verdict_valid && verdict_commit;
  assign rollback = verdict_valid && !verdict_commit;

  always @(posedge clk) begin
    if (!reset_n) begin
      unreleased_q <= 2'd0;
      restarted_q <= 2'd0;
    end else begin
      unreleased_q <= unreleased_q + {1'b0, start && !resend} - {1'b0, commit};
      restarted_q <= rollback ? 2'd0 : restarted_q + {1'b0, start} - {1'b0, commit};
    end
  end

  // checks
  always @(posedge clk) begin
    if (active && table_write && (unreleased_q != 2'd0 || start)) begin
      $error("coefficient write landed while UNRELEASED was %0d", unreleased_q + {1'b0, start && !resend});
    end
    if (active && table_write && run) $error("coefficient write landed while RUN was set");
  end

endmodule

module vpu_rules_result_fifo #(
  parameter int BANK = 15
) (
  input logic       clk,
  input logic       reset_n,
  input logic       axi_reset_n,
  input logic       write_valid,
  input logic       load,
  input logic [3:0] count,
  input logic       verdict_valid,
  input logic       awaiting
);

  initial vpu_rules_pkg::top_rtl = 1'b1;

  // enable once both resets have acted
  logic core_armed = 1'b0;
  logic axi_armed = 1'b0;
  logic active;

  always @(posedge clk) begin
    if (!reset_n) core_armed <= 1'b1;
    if (!axi_reset_n) axi_armed <= 1'b1;
  end

  assign active = core_armed && axi_armed && reset_n && vpu_rules_pkg::both_levels();

  // checks
  always @(posedge clk) begin
    if (active && write_valid && !load && count == 4'(BANK)) begin
      $error("result beat written into a full bank of %0d beats with none leaving", BANK);
    end
    if (active && verdict_valid && !awaiting) $error("verdict reached the result FIFO with no block awaiting it");
  end

endmodule

module vpu_rules_coefficient_queue (
  input logic       clk,
  input logic       reset_n,
  input logic       axi_reset_n,
  input logic       pop,
  input logic [2:0] count
);

  initial vpu_rules_pkg::top_rtl = 1'b1;

  // enable once both resets have acted
  logic core_armed = 1'b0;
  logic axi_armed = 1'b0;
  logic active;

  always @(posedge clk) begin
    if (!reset_n) core_armed <= 1'b1;
    if (!axi_reset_n) axi_armed <= 1'b1;
  end

  assign active = core_armed && axi_armed && reset_n && vpu_rules_pkg::both_levels();

  // checks
  always @(posedge clk) begin
    if (active && pop && count == 3'd0) $error("coefficient queue popped while empty");
  end

endmodule

module vpu_rules_block_limit (
  input logic       clk,
  input logic       reset_n,
  input logic       axi_reset_n,
  input logic       start,
  input logic       replay,
  input logic [1:0] unreleased
);

  initial vpu_rules_pkg::top_rtl = 1'b1;

  // enable once both resets have acted
  logic core_armed = 1'b0;
  logic axi_armed = 1'b0;
  logic active;

  always @(posedge clk) begin
    if (!reset_n) core_armed <= 1'b1;
    if (!axi_reset_n) axi_armed <= 1'b1;
  end

  assign active = core_armed && axi_armed && reset_n && vpu_rules_pkg::both_levels();

  // checks
  always @(posedge clk) begin
    if (active && start && !replay && unreleased == 2'd2) $error("new block started with two blocks unreleased");
  end

endmodule

// each write acts once
bind vpu_reg_bridge vpu_rules_register_write u_write_rules (
  .clk(clk),
  .reset_n(reset_n),
  .axi_reset_n(axi_reset_n),
  .req_toggle(req_toggle),
  .req_write(req_write),
  .req_fault(req_fault),
  .req_inject(req_inject),
  .req_coef(req_coef),
  .req_wdata(req_wdata),
  .req_wstrb(req_wstrb),
  .ack_toggle(ack_toggle),
  .ack_resp(ack_resp),
  .clear_mismatch(clear_mismatch),
  .clear_fatal(clear_fatal),
  .inject_write(inject_write),
  .table_write(host_grant & host_write)
);

// no coefficient write unless the engine is stopped
// The tables' write pins are taken from the coefficient tables beside the distributor, by an upward name.
bind vpu_distributor vpu_rules_coefficient u_coefficient_rules (
  .clk(clk),
  .reset_n(reset_n),
  .run(run),
  .accept(accept),
  .first(first),
  .verdict_valid(verdict_valid),
  .verdict_commit(verdict_commit),
  .table_write(u_coef.enable_q & u_coef.write_q)
);

// bank count and verdicts of the result FIFO
// The AXI reset is taken from the register bridge beside the FIFO, by an upward name.
bind vpu_result_fifo vpu_rules_result_fifo #(.BANK(BANK)) u_fifo_rules (
  .clk(clk),
  .reset_n(reset_n),
  .axi_reset_n(u_bridge.axi_reset_n),
  .write_valid(write_valid),
  .load(load),
  .count(count_q),
  .verdict_valid(verdict_valid),
  .awaiting(awaiting_q)
);

// no pop from an empty coefficient queue
bind vpu_coef_tables vpu_rules_coefficient_queue u_queue_rules (
  .clk(clk),
  .reset_n(reset_n),
  .axi_reset_n(u_bridge.axi_reset_n),
  .pop(pop),
  .count(count_q)
);

// at most two blocks unreleased
bind vpu_distributor vpu_rules_block_limit u_block_rules (
  .clk(clk),
  .reset_n(reset_n),
  .axi_reset_n(u_bridge.axi_reset_n),
  .start(start),
  .replay(replay),
  .unreleased(unreleased_q)
);
