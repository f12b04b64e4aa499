// One receive channel of the vector unit. Both lanes compute every slot in unlike hardware and write their own
// scratchpads and signatures, while the slice control clears the memories after reset and answers the verdict with
// a commit or a rollback. Every input is registered on entry and every output leaves from a register.
module vpu_slice (
  input  logic        clk,
  input  logic        rst_n,

  // decoded slot
  input  logic        op_valid,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [7:0]  op_slot,
  input  logic [1:0]  op_code,
  input  logic        op_integrate,
  input  logic [2:0]  op_acc,
  input  logic        op_dump,
  input  logic        op_inject_a,
  input  logic        op_inject_b,
  input  logic [31:0] op_sample,
  input  logic [31:0] op_coef_a,
  input  logic [31:0] op_coef_b,

  // lane A output words
  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data,

  // signatures
  output logic        sig_valid,
  output logic [63:0] sig_a,
  output logic [63:0] sig_b,

  // verdict
  input  logic        vd_valid,
  input  logic        vd_commit,

  output logic        st_ready,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // internal reset
  // The reset is registered on entry like every other input and acts synchronously everywhere. The shift mode holds
  // it inactive.
  logic rst_n_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = rst_n_q | scan_mode;

  // port registers
  logic slot_valid_q;
  logic slot_first_q;
  logic slot_last_q;
  logic [7:0] slot_index_q;
  logic [1:0] slot_code_q;
  logic slot_integrate_q;
  logic [2:0] slot_acc_q;
  logic slot_dump_q;
  logic inject_a_q;
  logic inject_b_q;
  logic [31:0] sample_a_q;
  logic [31:0] sample_b_q;
  logic [31:0] coef_a_q;
  logic [31:0] coef_b_q;
  logic verdict_valid_q;
  logic verdict_commit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q <= 1'b0;
      verdict_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= op_valid;
      verdict_valid_q <= vd_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_first_q <= op_first;
    slot_last_q <= op_last;
    slot_index_q <= op_slot;
    slot_code_q <= op_code;
    slot_integrate_q <= op_integrate;
    slot_acc_q <= op_acc;
    slot_dump_q <= op_dump;
    inject_a_q <= op_inject_a;
    inject_b_q <= op_inject_b;
    sample_a_q <= op_sample;
    sample_b_q <= ~op_sample;
    coef_a_q <= op_coef_a;
    coef_b_q <= op_coef_b;
    verdict_commit_q <= vd_commit;
  end

  // slice control
  logic slot_accept;
  logic flush;
  logic copy_permit;
  logic block_end;
  logic lane_a_busy;
  logic lane_b_busy;

  vpu_slice_control u_control (
    .clk(clk),
    .reset_n(reset_n),
    .slot_valid(slot_valid_q),
    .verdict_valid(verdict_valid_q),
    .verdict_commit(verdict_commit_q),
    .block_end(block_end),
    .lane_a_busy(lane_a_busy),
    .lane_b_busy(lane_b_busy),
    .slot_accept(slot_accept),
    .flush(flush),
    .copy_permit(copy_permit),
    .signature_valid(sig_valid),
    .ready(st_ready)
  );

  // lanes
  vpu_lane_a u_lane_a (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot_valid(slot_accept),
    .slot_first(slot_first_q),
    .slot_last(slot_last_q),
    .slot_index(slot_index_q),
    .slot_code(slot_code_q),
    .slot_integrate(slot_integrate_q),
    .slot_acc(slot_acc_q),
    .slot_dump(slot_dump_q),
    .slot_inject(inject_a_q),
    .sample(sample_a_q),
    .coef(coef_a_q),
    .flush(flush),
    .restore_start(flush),
    .copy_permit(copy_permit),
    .busy(lane_a_busy),
    .block_end(block_end),
    .output_valid(res_valid),
    .output_last(res_last),
    .output_word(res_data),
    .signature(sig_a)
  );

  vpu_lane_b u_lane_b (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot_valid(slot_accept),
    .slot_first(slot_first_q),
    .slot_index(slot_index_q),
    .slot_code(slot_code_q),
    .slot_integrate(slot_integrate_q),
    .slot_acc(slot_acc_q),
    .slot_dump(slot_dump_q),
    .slot_inject(inject_b_q),
    .sample_inverted(sample_b_q),
    .coef_inverted(coef_b_q),
    .flush(flush),
    .restore_start(flush),
    .copy_permit(copy_permit),
    .busy(lane_b_busy),
    .signature(sig_b)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 4'b0000;

endmodule
