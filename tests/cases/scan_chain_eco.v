// Two short scan chains after an ECO that added one scan flop to each, as a netlist from the layout would show them.
// Chain 0 is chain0_q[0], skip_q[0], a hold buffer, chain0_q[1] and chain0_q[2]. Chain 1 is chain1_q[0], an
// inverter, chain1_q[1], skip_q[1] and chain1_q[2]. Both chains shift correctly.
module scan_chain_eco (clk,
    rst_n,
    scan_en,
    scan_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] data_in;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire reset_high;
 wire scan_en_buffered;
 wire \chain0_q[0] ;
 wire \skip_q[0] ;
 wire skip_0_held;
 wire \chain0_q[1] ;
 wire \chain0_q[2] ;
 wire \chain1_q[0] ;
 wire chain1_inverted;
 wire \chain1_q[1] ;
 wire \skip_q[1] ;
 wire \chain1_q[2] ;

 sg13g2_tiehi reset_tie (.L_HI(reset_high));
 sg13g2_buf_1 scan_en_buffer (.A(scan_en),
    .X(scan_en_buffered));

 sg13g2_sdfrbpq_1 \chain0_q[0]$_DFF_P_  (.Q(\chain0_q[0] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(scan_in[0]),
    .D(data_in[0]),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \skip_q[0]$_DFFE_PP_  (.Q(\skip_q[0] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(\chain0_q[0] ),
    .D(data_in[1]),
    .SCE(scan_en_buffered));
 sg13g2_dlygate4sd3_1 skip_0_hold (.A(\skip_q[0] ),
    .X(skip_0_held));
 sg13g2_sdfrbpq_1 \chain0_q[1]$_DFF_P_  (.Q(\chain0_q[1] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(skip_0_held),
    .D(\chain0_q[0] ),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \chain0_q[2]$_DFF_P_  (.Q(\chain0_q[2] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(\chain0_q[1] ),
    .D(\chain0_q[1] ),
    .SCE(scan_en_buffered));

 sg13g2_sdfrbpq_1 \chain1_q[0]$_DFF_P_  (.Q(\chain1_q[0] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(scan_in[1]),
    .D(data_in[1]),
    .SCE(scan_en_buffered));
 sg13g2_inv_1 chain1_inverter (.A(\chain1_q[0] ),
    .Y(chain1_inverted));
 sg13g2_sdfrbpq_1 \chain1_q[1]$_DFF_P_  (.Q(\chain1_q[1] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(chain1_inverted),
    .D(\chain1_q[0] ),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \skip_q[1]$_DFFE_PP_  (.Q(\skip_q[1] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(\chain1_q[1] ),
    .D(\skip_q[0] ),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \chain1_q[2]$_DFF_P_  (.Q(\chain1_q[2] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(\skip_q[1] ),
    .D(\chain1_q[1] ),
    .SCE(scan_en_buffered));

 assign scan_out[0] = \chain0_q[2] ;
 assign scan_out[1] = \chain1_q[2] ;
 assign data_out[0] = \chain0_q[2] ;
 assign data_out[1] = \chain1_q[2] ;
endmodule
