// Three cells of a slice: an inverter, a register and the tie of its reset pin
module vpu_slice(clk, op_valid, st_ready);
  input clk;
  input op_valid;
  output st_ready;
  wire _1_;
  wire _3_;
  sg13g2_inv_1 _2_ (
    .A(op_valid),
    .Y(_1_)
  );
  sg13g2_dfrbpq_1 \slot_valid_q$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .RESET_B(_3_),
    .Q(st_ready)
  );
  sg13g2_tiehi _4_ (
    .L_HI(_3_)
  );
endmodule
