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

endmodule
