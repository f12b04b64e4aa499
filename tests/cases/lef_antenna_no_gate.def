# lef_antenna_block.def with the inverter on in_a replaced by a cell whose input has no gate area
# (lef_antenna_blind.lef)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 20000 ) ;
VIAS 1 ;
    - via2_pair + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - wide
      + LAYER Metal2 WIDTH 300 SPACING 300
      + LAYER Metal3 WIDTH 400 SPACING 400
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u_diode sg13g2_antennanp + PLACED ( 4480 3780 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 4480 7560 ) N ;
    - u_clamp sg13g2_antennanp + PLACED ( 14480 3780 ) FS ;
    - u_inv blind_cell + PLACED ( 14520 11340 ) N ;
    - u_drv sg13g2_buf_1 + PLACED ( 38500 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1000 -9000 ) ( 1000 9000 )
        + FIXED ( 11000 10000 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 5000 360 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40000 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 11000 1000 ) ( 11000 19000 ) ;
END SPECIALNETS
NETS 2 ;
    - in_a ( PIN in_a ) ( u_diode A ) ( u_buf A ) ( u_clamp A ) ( u_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 360 ) ( * 9660 ) Via1_XY
      NEW Metal2 ( 5000 8000 ) ( 6000 * 0 )
      NEW Metal2 ( 5000 6000 ) RECT ( -100 0 300 500 )
      NEW Metal1 ( 5000 4650 ) Via1_XY
      NEW Metal2 ( 5000 2000 ) Via2_YX
      NEW Metal3 ( 5000 2000 ) ( 15000 * )
      NEW Metal3 ( 15000 2000 ) via2_pair
      NEW Metal2 ( 15000 2000 ) ( * 13020 ) Via1_XY
      NEW Metal1 ( 15000 5180 ) Via1_XY ;
    - out_y ( PIN out_y ) ( u_drv X ) + USE SIGNAL + NONDEFAULTRULE wide
      + ROUTED Metal3 ( 40000 360 ) ( * 5000 )
      NEW Metal2 ( 40000 5000 ) Via2_YX
      NEW Metal2 ( 40000 5000 ) ( * 7000 )
      NEW Metal2 TAPER ( 40000 7000 ) ( * 9000 )
      NEW Metal1 TAPER ( 40000 9000 ) Via1_XY ;
END NETS
END DESIGN
