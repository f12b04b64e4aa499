VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1075680 1075680 ) ;
ROW ROW_1 CoreSite 6720 11340 FS DO 727 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 6720 460000 N DO 2213 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_lane_a.u_copy.u_scratchpad.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 365760 926100 ) N ;
    - u_lane_a.u_copy.u_checkpoint.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 508800 536760 ) N ;
    - u_lane_b.u_copy.u_checkpoint.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 508800 417980 ) N ;
    - u_lane_b.u_copy.u_scratchpad.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 365760 7560 ) E ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - flop_b sg13g2_dfrbpq_1 + PLACED ( 110000 100000 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 120000 100000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1100 -500000 ) ( 1100 500000 )
        + FIXED ( 100000 537840 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 600000 1075320 ) S ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 360 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - net_a ( flop_a Q ) ( flop_c D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_c Q ) + USE SIGNAL ;
END NETS
END DESIGN
