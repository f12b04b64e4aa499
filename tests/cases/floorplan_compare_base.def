VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 90000 ) ;
ROW ROW_0 CoreSite 6720 7560 N DO 220 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 6720 11340 FS DO 220 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 6720 15120 N DO 220 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 6720 18900 FS DO 220 BY 1 STEP 480 0 ;
TRACKS X 480 DO 250 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 214 STEP 420 LAYER Metal1 ;
GCELLGRID X 0 DO 8 STEP 15000 ;
VIAS 2 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via5_6_2200_2000_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 470 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 5 ;
    - u_lane_a.u_copy.u_checkpoint.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 50880 40000 ) FS ;
    - u_bank\[0\].u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + SOURCE NETLIST + FIXED ( 8000 40000 ) N ;
    - coef_a_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 15840 7560 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 6720 7560 ) N ;
    - input12 sg13g2_buf_1 + SOURCE TIMING
      + PLACED ( 30240 11340 ) FS ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -40000 ) ( 1100 40000 )
        + LAYER TopMetal1 ( -31100 -40000 ) ( -28900 40000 )
        + FIXED ( 100000 45000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -40000 ) ( 1100 40000 )
        + FIXED ( 85000 45000 ) N ;
    - coef_a[0] + NET coef_a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 15840 360 ) N ;
    - result[0] + NET result[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 119640 20580 ) W ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 6720 11340 ) ( 112320 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 6720 18900 ) ( 112320 18900 )
      NEW Metal1 0 + SHAPE STRIPE ( 100000 11340 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 100000 18900 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 2000 + SHAPE STRIPE ( 6720 30000 ) ( 112320 30000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 30000 ) via5_6_2200_2000_1_2_840_840
      NEW TopMetal1 2200 + SHAPE STRIPE ( 100000 5000 ) ( 100000 85000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 70000 5000 ) ( 70000 85000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 6720 7560 ) ( 112320 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 6720 15120 ) ( 112320 * )
      NEW Metal1 0 + SHAPE STRIPE ( 85000 7560 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 620 + SHAPE DRCFILL ( 84035 15120 ) ( 85965 15120 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 85000 5000 ) ( 85000 85000 ) ;
    - clk_core ( u_bank\[0\].u_macro A_CLK ) + USE CLOCK
      + ROUTED Metal2 400 ( 8200 40000 ) ( 8200 38000 ) ;
END SPECIALNETS
NETS 2 ;
    - coef_a[0] ( PIN coef_a[0] ) ( coef_a_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 15840 360 ) ( * 8000 ) via1_2_2200_440_1_5_410_410 ;
    - result[0] ( PIN result[0] ) ( input12 X ) + USE SIGNAL ;
END NETS
END DESIGN
