# small top: two flops and two blocks on chain 0, one flop on chain 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_chain_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;

COMPONENTS 9 ;
- clock_buffer sg13g2_buf_1 ;
- input_buffer sg13g2_buf_1 ;
- top_first sg13g2_sdfrbpq_1 ;
- top_second sg13g2_sdfrbpq_1 ;
- top_third sg13g2_sdfrbpq_1 ;
- u_block0 scan_chain_block ;
- u_block1 scan_chain_block ;
- link sg13g2_buf_1 ;
- high sg13g2_tiehi ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET block1_out + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET third_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 13 ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- buffered_clk ( clock_buffer X ) ( top_first CLK ) ( top_second CLK ) ( top_third CLK ) ( u_block0 clk ) ( u_block1 clk ) ;
- scan_en ( PIN scan_en ) ( top_first SCE ) ( top_second SCE ) ( top_third SCE ) ( u_block0 scan_en ) ( u_block1 scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ( input_buffer A ) ;
- scan_input ( input_buffer X ) ( top_first SCD ) ;
- first_q ( top_first Q ) ( top_second SCD ) ( top_third D ) ;
- second_q ( top_second Q ) ( u_block0 scan_in[0] ) ( top_first D ) ;
- block0_out ( u_block0 scan_out[0] ) ( link A ) ;
- linked ( link X ) ( u_block1 scan_in[0] ) ;
- block1_out ( u_block1 scan_out[0] ) ( PIN scan_out[0] ) ( top_second D ) ;
- scan_in[1] ( PIN scan_in[1] ) ( top_third SCD ) ;
- third_q ( top_third Q ) ( PIN scan_out[1] ) ;
- high ( high L_HI ) ( top_first RESET_B ) ( top_second RESET_B ) ( top_third RESET_B ) ;
END NETS

END DESIGN
