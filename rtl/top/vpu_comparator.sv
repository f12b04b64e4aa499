// Global verdict and the fault state of the core domain.
// The per-slice compare results arrive registered from beside each slice; a block commits only if all four slices
// delivered a matching signature. Each failure counts towards the retry limit of the block, and the limit raises the
// fatal state, which stops the distributor until software clears it or a core reset occurs.
module vpu_comparator (
  input  logic        clk,
  input  logic        reset_n,

  // per-slice compare results
  input  logic [3:0]  match_valid,
  input  logic [3:0]  match,

  // register-file actions and configuration
  input  logic        clear_mismatch,
  input  logic        clear_fatal,
  input  logic [3:0]  retry_limit,

  // verdict
  output logic        verdict_valid,
  output logic        verdict_commit,

  // fault state
  output logic        mismatch,
  output logic        fatal,
  output logic [31:0] mismatch_count,
  output logic [31:0] commit_count,
  output logic [3:0]  last_fail
);

  // global verdict
  logic [3:0] failed_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid <= 1'b0;
      verdict_commit <= 1'b0;
      failed_q <= 4'b0000;
    end else begin
      verdict_valid <= |match_valid;
      verdict_commit <= &(match_valid & match);
      failed_q <= ~(match_valid & match);
    end
  end

  logic failure;
  logic success;

  assign failure = verdict_valid & ~verdict_commit;
  assign success = verdict_valid & verdict_commit;

  // retry count and fatal state
  // A limit of 0 acts as 1. The count cannot pass the limit, because the fatal state stops every block until the
  // clear resets the count. An event in the same cycle as a software clear wins, so no failure goes unseen.
  logic [3:0] retry_q;
  logic [3:0] retry_next;
  logic [3:0] limit;

  assign retry_next = retry_q + 4'd1;
  assign limit = (retry_limit == 4'd0) ? 4'd1 : retry_limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_q <= 4'd0;
      fatal <= 1'b0;
    end else if (failure) begin
      retry_q <= retry_next;
      if (retry_next >= limit) begin
        fatal <= 1'b1;
      end
    end else begin
      if (success || clear_fatal) begin
        retry_q <= 4'd0;
      end
      if (clear_fatal) begin
        fatal <= 1'b0;
      end
    end
  end

  // sticky flag and the last failing slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mismatch <= 1'b0;
      last_fail <= 4'b0000;
    end else if (failure) begin
      mismatch <= 1'b1;
      last_fail <= failed_q;
    end else if (clear_mismatch) begin
      mismatch <= 1'b0;
    end
  end

  // counters
  vpu_event_counter u_mismatch_count (
    .clk(clk),
    .reset_n(reset_n),
    .count(failure),
    .value(mismatch_count)
  );

  vpu_event_counter u_commit_count (
    .clk(clk),
    .reset_n(reset_n),
    .count(success),
    .value(commit_count)
  );

endmodule
