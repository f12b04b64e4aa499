# sb_valid passes an inverter on its way to its flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 200340 ) ;
COMPONENTS 8 ;
    - input1 sg13g2_buf_1 + PLACED ( 37440 98280 ) N ;
    - u_distributor.in_data_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 98280 ) N ;
    - u_distributor.in_valid_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 102060 ) FS ;
    - u_distributor.ready_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 105840 ) N ;
    - output2 sg13g2_buf_1 + PLACED ( 37440 105840 ) N ;
    - u_distributor.sb_release$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 109620 ) FS ;
    - _102_ sg13g2_inv_1 + PLACED ( 38400 102060 ) FS ;
    - _101_ sg13g2_inv_1 + PLACED ( 120000 105840 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100080 360 ) N ;
    - sb_data[0] + NET sb_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 99540 ) N ;
    - sb_valid + NET sb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 102900 ) N ;
    - sb_ready + NET sb_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 106260 ) N ;
    - sb_release + NET sb_release + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 110460 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_distributor.in_data_q\[0\]$_DFF_P_ CLK ) ( u_distributor.in_valid_q$_DFF_P_ CLK )
      ( u_distributor.ready_q$_DFF_P_ CLK ) ( u_distributor.sb_release$_DFF_P_ CLK ) + USE CLOCK ;
    - sb_data[0] ( PIN sb_data[0] ) ( input1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 360 99540 ) ( 37900 * ) ;
    - net1 ( input1 X ) ( u_distributor.in_data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - sb_valid ( PIN sb_valid ) ( _102_ A ) + USE SIGNAL ;
    - valid_n ( _102_ Y ) ( u_distributor.in_valid_q$_DFF_P_ D ) + USE SIGNAL ;
    - ready_q ( u_distributor.ready_q$_DFF_P_ Q ) ( output2 A ) ( _101_ A ) + USE SIGNAL ;
    - sb_ready ( output2 X ) ( PIN sb_ready ) + USE SIGNAL ;
    - sb_release ( u_distributor.sb_release$_DFF_P_ Q ) ( PIN sb_release ) + USE SIGNAL ;
    - ready_n ( _101_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
