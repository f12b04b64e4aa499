// 64-bit signature register of one lane. It absorbs one 64-bit word per written slot, starts each block from the
// seed at the block's first slot, and returns to the seed on a rollback. The state is the lane's signature output.
module vpu_misr (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        absorb,
  input  logic        first,
  input  logic        restart,
  input  logic [63:0] data,
  output logic [63:0] signature
);

  logic gated_clk;

  vpu_clock_gate u_gate (
    .clk(clk),
    .enable(absorb | restart | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  logic [63:0] base;

  assign base = first ? vpu_pkg::MISR_SEED : signature;

  always_ff @(posedge gated_clk) begin
    if (!reset_n || restart) begin
      signature <= vpu_pkg::MISR_SEED;
    end else begin
      signature <= vpu_pkg::misr_step(base, data);
    end
  end

endmodule
