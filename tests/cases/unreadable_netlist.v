// netlist cut off in the middle of an instance
module unreadable_netlist (input wire a, output wire y);
  sg13g2_inv_1 u_inv (.A(a) .Y(y)
  sg13g2_buf_1 u_buf .A(a);
endmodule
