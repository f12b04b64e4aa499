// Four ports of vpu_top, for a view that lacks one of them
module vpu_top (clk, rst_n, sb_valid, sb_ready);
  input clk;
  input rst_n;
  input sb_valid;
  output sb_ready;
endmodule
