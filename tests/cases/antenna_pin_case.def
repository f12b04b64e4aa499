# Macro antenna_probe and one kit buffer, joined by long hand-routed wires
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 360000 140000 ) ;

ROW row_0 CoreSite 10080 94500 FS DO 708 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 10080 98280 N DO 708 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 10080 102060 FS DO 708 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 10080 105840 N DO 708 BY 1 STEP 480 0 ;
ROW row_4 CoreSite 10080 109620 FS DO 708 BY 1 STEP 480 0 ;
ROW row_5 CoreSite 10080 113400 N DO 708 BY 1 STEP 480 0 ;
ROW row_6 CoreSite 10080 117180 FS DO 708 BY 1 STEP 480 0 ;
ROW row_7 CoreSite 10080 120960 N DO 708 BY 1 STEP 480 0 ;
ROW row_8 CoreSite 10080 124740 FS DO 708 BY 1 STEP 480 0 ;
ROW row_9 CoreSite 10080 128520 N DO 708 BY 1 STEP 480 0 ;

COMPONENTS 2 ;
  - u_probe antenna_probe + FIXED ( 290000 54500 ) N ;
  - u_load sg13g2_buf_1 + PLACED ( 19680 105840 ) N ;
END COMPONENTS

PINS 2 ;
  - probe_a + NET net_a + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal3 ( 0 -100 ) ( 200 100 ) + FIXED ( 0 120000 ) N ;
  - probe_b + NET net_b + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal3 ( 0 -100 ) ( 200 100 ) + FIXED ( 0 93500 ) N ;
END PINS

NETS 3 ;
  - net_a ( PIN probe_a ) ( u_probe A ) + USE SIGNAL
    + ROUTED Metal3 ( 100 120000 ) ( 300000 * ) Via2_XX
      NEW Metal2 ( 300000 120000 ) ( * 94370 ) ;
  - net_b ( PIN probe_b ) ( u_probe B ) + USE SIGNAL
    + ROUTED Metal3 ( 100 93500 ) ( 290130 * ) ;
  - net_z ( u_probe Z ) ( u_load A ) + USE SIGNAL
    + ROUTED Metal2 ( 310000 94370 ) ( * 110000 ) Via2_XX
      NEW Metal3 ( 310000 110000 ) ( 20160 * ) Via2_XX
      NEW Metal2 ( 20160 110000 ) ( * 107935 ) Via1_XX ;
END NETS

END DESIGN
