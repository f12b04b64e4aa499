# The cells of size_table_stray.v as laid out, with a hold buffer in front of the register
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
COMPONENTS 5 ;
    - _2_ sg13g2_inv_1 + PLACED ( 960 3780 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 2880 3780 ) N ;
    - slot_valid_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - _4_ sg13g2_tiehi + PLACED ( 24000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 32640 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL ;
    - st_ready + NET st_ready + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( slot_valid_q$_DFF_P_ CLK ) + USE CLOCK ;
    - op_valid ( PIN op_valid ) ( _2_ A ) + USE SIGNAL ;
    - _1_ ( _2_ Y ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 X ) ( slot_valid_q$_DFF_P_ D ) + USE SIGNAL ;
    - _3_ ( _4_ L_HI ) ( slot_valid_q$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - st_ready ( slot_valid_q$_DFF_P_ Q ) ( PIN st_ready ) + USE SIGNAL ;
END NETS
END DESIGN
