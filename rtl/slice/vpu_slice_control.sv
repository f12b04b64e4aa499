// Slice control admits slots while both lanes' memories are ready and acts on the verdict. A commit marks the
// scratchpad contents as committed, so that the copy engines move them into the checkpoints as the next block
// reads them; the mark falls again when a block writes its last slot. A rollback discards the slots in flight,
// restarts the signatures and accumulators and restores both scratchpads before the slice is ready again.
module vpu_slice_control (
  input  logic clk,
  input  logic reset_n,
  input  logic slot_valid,
  input  logic verdict_valid,
  input  logic verdict_commit,
  input  logic block_end,
  input  logic lane_a_busy,
  input  logic lane_b_busy,
  output logic slot_accept,
  output logic flush,
  output logic copy_permit,
  output logic signature_valid,
  output logic ready
);

  logic commit;
  logic lanes_busy;
  logic committed_q;

  assign commit = ready & verdict_valid & verdict_commit;
  assign flush = ready & verdict_valid & ~verdict_commit;
  assign slot_accept = ready & slot_valid & ~flush;
  assign copy_permit = committed_q | commit;
  assign lanes_busy = lane_a_busy | lane_b_busy;

  // ready after the clear or the restore
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      ready <= 1'b0;
    end else if (!lanes_busy) begin
      ready <= 1'b1;
    end
  end

  // The memories hold committed words after a clear or a restore, so the first block to read them may copy them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      committed_q <= 1'b1;
    end else if (commit || (!ready && !lanes_busy)) begin
      committed_q <= 1'b1;
    end else if (block_end) begin
      committed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      signature_valid <= 1'b0;
    end else begin
      signature_valid <= block_end;
    end
  end

endmodule
