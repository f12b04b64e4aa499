// Registers placed beside one slice: the slot and verdict it receives, the reset stage, and the capture and
// compare of what it returns.
module vpu_slice_port (
  input  logic        clk,
  input  logic        reset_n,

  // distribution bus
  input  logic        bus_valid,
  input  logic        bus_first,
  input  logic        bus_last,
  input  logic [7:0]  bus_slot,
  input  logic [1:0]  bus_code,
  input  logic        bus_integrate,
  input  logic [2:0]  bus_acc,
  input  logic        bus_dump,
  input  logic        bus_inject_a,
  input  logic        bus_inject_b,
  input  logic [31:0] bus_sample,
  input  logic [31:0] bus_coef_a,
  input  logic [31:0] bus_coef_b,

  // global verdict
  input  logic        verdict_valid,
  input  logic        verdict_commit,

  // slice side
  output logic        slice_reset_n,
  output logic        op_valid,
  output logic        op_first,
  output logic        op_last,
  output logic [7:0]  op_slot,
  output logic [1:0]  op_code,
  output logic        op_integrate,
  output logic [2:0]  op_acc,
  output logic        op_dump,
  output logic        op_inject_a,
  output logic        op_inject_b,
  output logic [31:0] op_sample,
  output logic [31:0] op_coef_a,
  output logic [31:0] op_coef_b,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [31:0] res_data,
  input  logic        sig_valid,
  input  logic [63:0] sig_a,
  input  logic [63:0] sig_b,
  output logic        vd_valid,
  output logic        vd_commit,
  input  logic        st_ready,

  // towards the spine
  output logic        result_valid,
  output logic        result_last,
  output logic [31:0] result_data,
  output logic        match_valid,
  output logic        match,
  output logic        ready_rise
);

  // reset stage
  always_ff @(posedge clk) begin
    slice_reset_n <= reset_n;
  end

  // slot registers
  // A slot still on the bus when a rollback verdict is issued belongs to the next block and is dropped here, so that
  // the slice sees no slot from its rollback verdict until st_ready rises.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
      vd_valid <= 1'b0;
      vd_commit <= 1'b0;
    end else begin
      op_valid <= bus_valid & ~(verdict_valid & ~verdict_commit);
      vd_valid <= verdict_valid;
      vd_commit <= verdict_commit;
    end
  end

  always_ff @(posedge clk) begin
    op_first <= bus_first;
    op_last <= bus_last;
    op_slot <= bus_slot;
    op_code <= bus_code;
    op_integrate <= bus_integrate;
    op_acc <= bus_acc;
    op_dump <= bus_dump;
    op_inject_a <= bus_inject_a;
    op_inject_b <= bus_inject_b;
    op_sample <= bus_sample;
    op_coef_a <= bus_coef_a;
    op_coef_b <= bus_coef_b;
  end

  // capture
  logic [63:0] sig_a_q;
  logic [63:0] sig_b_q;
  logic        sig_valid_q;
  logic        st_ready_q;
  logic        st_ready_prev_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      sig_valid_q <= 1'b0;
      st_ready_q <= 1'b0;
      st_ready_prev_q <= 1'b0;
    end else begin
      result_valid <= res_valid;
      result_last <= res_valid & res_last;
      sig_valid_q <= sig_valid;
      st_ready_q <= st_ready;
      st_ready_prev_q <= st_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= res_data;
    sig_a_q <= sig_a;
    sig_b_q <= sig_b;
  end

  assign ready_rise = st_ready_q & ~st_ready_prev_q;

  // Lane B's signature differs from lane A's by a known constant for a fault-free block.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
      match <= 1'b0;
    end else begin
      match_valid <= sig_valid_q;
      match <= sig_a_q == (sig_b_q ^ vpu_pkg::MISR_K);
    end
  end

endmodule
