// netlist with a delay cell, a weak NAND3 and a plain latch, none of them approved
module unapproved_cells (
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire enable,
  output wire y,
  output wire q
);

  wire late;
  wire sum;

  sg13g2_dlygate4sd3_1 u_delay (.A(a), .X(late));
  sg13g2_nand3_1 u_nand (.A(late), .B(b), .C(c), .Y(sum));
  sg13g2_inv_1 u_inv (.A(sum), .Y(y));
  sg13g2_dlhq_1 u_latch (.D(sum), .GATE(enable), .Q(q));

endmodule
