# the base floorplan, written in another order and with other row names
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 120000 90000 ) ( 0 0 ) ;
ROW ROW_3_1 CoreSite 6720 18900 FS DO 220 BY 1 STEP 480 0 ;
ROW ROW_1_1 CoreSite 6720 11340 FS DO 220 BY 1 STEP 480 0 ;
ROW ROW_0_1 CoreSite 6720 7560 N DO 220 BY 1 STEP 480 0 ;
ROW ROW_2_1 CoreSite 6720 15120 N DO 220 BY 1 STEP 480 0 ;
TRACKS Y 420 DO 214 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 250 STEP 480 LAYER Metal1 ;
VIAS 2 ;
    - via5_6_2200_2000_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 790 470 420 + ROWCOL 1 2 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 5 ;
END VIAS
COMPONENTS 4 ;
    - input12 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 31200 11340 ) FS ;
    - u_bank\[0\]/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist
      + FIXED ( 8000 40000 ) N ;
    - coef_a_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 16320 7560 ) N ;
    - u_lane_a.u_copy.u_checkpoint.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + SOURCE USER + FIXED ( 50880 40000 ) FS ;
END COMPONENTS
PINS 4 ;
    - result[0] + NET result_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 360 100 ) ( -360 -100 )
        + PLACED ( 119640 20580 ) W ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -40000 ) ( 1100 40000 )
        + FIXED ( 85000 45000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -31100 -40000 ) ( -28900 40000 )
        + LAYER TopMetal1 ( -1100 -40000 ) ( 1100 40000 )
        + FIXED ( 100000 45000 ) N ;
    - coef_a[0] + NET coef_a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 15840 360 ) N ;
END PINS
SPECIALNETS 3 ;
    - clk_core ( u_bank\[0\]/u_macro A_CLK ) + USE CLOCK
      + ROUTED Metal2 400 ( 8200 40000 ) ( 8200 36000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 85000 85000 ) ( 85000 5000 )
      NEW Metal5 620 + SHAPE DRCFILL ( 84035 15120 ) ( 85965 15120 )
      NEW Metal1 0 + SHAPE STRIPE ( 85000 7560 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 112320 15120 ) ( 6720 * )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 6720 7560 ) ( 112320 7560 ) ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 70000 5000 ) ( 70000 85000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 100000 5000 ) ( 100000 85000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 30000 ) via5_6_2200_2000_1_2_840_840
      NEW Metal5 2000 + SHAPE STRIPE ( 6720 30000 ) ( 112320 30000 )
      NEW Metal1 0 + SHAPE STRIPE ( 100000 18900 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 100000 11340 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 6720 18900 ) ( 112320 18900 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 6720 11340 ) ( 112320 11340 ) ;
END SPECIALNETS
NETS 1 ;
    - coef_a[0] ( PIN coef_a[0] ) ( coef_a_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
