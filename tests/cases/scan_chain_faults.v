// Four short scan chains with two faults, as a netlist from the layout would show them. Chains 0 and 1 are sound
// (chain 1 has one inverter). Chain 2 is cut: the second flop takes its scan data from a tie cell. Chain 3 traces
// through, but its second flop has SCE tied low, so in shift it captures its functional input instead.
module scan_chain_faults (clk,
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
 input [3:0] data_in;
 output [3:0] data_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire reset_high;
 wire scan_low;
 wire \chain0_q[0] ;
 wire \chain0_q[1] ;
 wire \chain0_q[2] ;
 wire \chain1_q[0] ;
 wire \chain1_q[1] ;
 wire \chain1_q[2] ;
 wire chain1_inverted;
 wire \chain2_q[0] ;
 wire \chain2_q[1] ;
 wire \chain2_q[2] ;
 wire \chain3_q[0] ;
 wire \chain3_q[1] ;
 wire \chain3_q[2] ;
 wire scan_in_0_buffered;
 wire scan_en_buffered;

 sg13g2_tiehi reset_tie (.L_HI(reset_high));
 sg13g2_tielo scan_tie (.L_LO(scan_low));
 sg13g2_buf_1 scan_en_buffer (.A(scan_en),
    .X(scan_en_buffered));
 sg13g2_buf_1 scan_in_0_buffer (.A(scan_in[0]),
    .X(scan_in_0_buffered));

 sg13g2_sdfrbpq_1 \chain0_q[0]$_DFF_P_  (.Q(\chain0_q[0] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(scan_in_0_buffered),
    .D(data_in[0]),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \chain0_q[1]$_DFF_P_  (.Q(\chain0_q[1] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(\chain0_q[0] ),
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
 sg13g2_sdfrbpq_1 \chain1_q[2]$_DFF_P_  (.Q(\chain1_q[2] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(\chain1_q[1] ),
    .D(\chain1_q[1] ),
    .SCE(scan_en_buffered));

 sg13g2_sdfrbpq_1 \chain2_q[0]$_DFF_P_  (.Q(\chain2_q[0] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(scan_in[2]),
    .D(data_in[2]),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \chain2_q[1]$_DFF_P_  (.Q(\chain2_q[1] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(scan_low),
    .D(\chain2_q[0] ),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \chain2_q[2]$_DFF_P_  (.Q(\chain2_q[2] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(\chain2_q[1] ),
    .D(\chain2_q[1] ),
    .SCE(scan_en_buffered));

 sg13g2_sdfrbpq_1 \chain3_q[0]$_DFF_P_  (.Q(\chain3_q[0] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(scan_in[3]),
    .D(data_in[3]),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \chain3_q[1]$_DFF_P_  (.Q(\chain3_q[1] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(\chain3_q[0] ),
    .D(data_in[3]),
    .SCE(scan_low));
 sg13g2_sdfrbpq_1 \chain3_q[2]$_DFF_P_  (.Q(\chain3_q[2] ),
    .CLK(clk),
    .RESET_B(reset_high),
    .SCD(\chain3_q[1] ),
    .D(\chain3_q[1] ),
    .SCE(scan_en_buffered));

 assign scan_out[0] = \chain0_q[2] ;
 assign scan_out[1] = \chain1_q[2] ;
 assign scan_out[2] = \chain2_q[2] ;
 assign scan_out[3] = \chain3_q[2] ;
 assign data_out[0] = \chain0_q[2] ;
 assign data_out[1] = \chain1_q[2] ;
 assign data_out[2] = \chain2_q[2] ;
 assign data_out[3] = \chain3_q[2] ;
endmodule
