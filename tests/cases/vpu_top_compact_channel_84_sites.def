# compact vpu_top with the east column one site further east, so that both channels are 40.32 um (84 sites) wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2004000 2358720 ) ;
COMPONENTS 4 ;
    - u_slice0 vpu_slice + FIXED ( 20160 1370820 ) N ;
    - u_slice1 vpu_slice + FIXED ( 1021920 1370820 ) N ;
    - u_slice2 vpu_slice + FIXED ( 20160 26460 ) FS ;
    - u_slice3 vpu_slice + FIXED ( 1021920 26460 ) FS ;
END COMPONENTS
PINS 5 ;
    - sb_data[0] + NET sb_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1243620 ) N ;
    - rs_valid + NET rs_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2003640 1215060 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 998880 360 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 942240 360 ) N ;
    - fault_irq + NET fault_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1061280 360 ) N ;
END PINS
END DESIGN
