# compact vpu_slice with its macros and four one-flop chains in place, and scan_in[1] one track from scan_in[0] on Metal2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 961440 961440 ) ;
ROW ROW_1 CoreSite 6720 200340 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_lane_a.u_copy.u_scratchpad.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 251520 812700 ) N ;
    - u_lane_a.u_copy.u_checkpoint.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 394560 480060 ) FS ;
    - u_lane_b.u_copy.u_checkpoint.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 394560 361280 ) N ;
    - u_lane_b.u_copy.u_scratchpad.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 251520 7560 ) FS ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 20160 200340 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 40320 200340 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 60480 200340 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 80640 200340 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -472720 ) ( 1100 472720 )
        + FIXED ( 100000 480720 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7200 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7680 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 8640 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 9600 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7200 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 8160 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 9120 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 10080 360 ) N ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop_2 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop_3 Q ) + USE SIGNAL ;
END NETS
END DESIGN
