# small block with one scan chain through a clock gate and an inverter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_chain_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 5 ;
- gate sg13g2_slgcp_1 ;
- first sg13g2_sdfrbpq_1 ;
- flip sg13g2_inv_1 ;
- second sg13g2_sdfrbpq_1 ;
- high sg13g2_tiehi ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET second_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 8 ;
- clk ( PIN clk ) ( gate CLK ) ;
- gated_clk ( gate GCLK ) ( first CLK ) ( second CLK ) ;
- scan_en ( PIN scan_en ) ( gate SCE ) ( first SCE ) ( second SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first SCD ) ;
- first_q ( first Q ) ( flip A ) ( second D ) ;
- flipped ( flip Y ) ( second SCD ) ;
- second_q ( PIN scan_out[0] ) ( second Q ) ( first D ) ;
- high ( high L_HI ) ( gate GATE ) ( first RESET_B ) ( second RESET_B ) ;
END NETS

END DESIGN
