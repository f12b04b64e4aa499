# lef_antenna_block.lef with an antenna figure already on in_a
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO antenna_block
  FOREIGN antenna_block 0 0 ;
  CLASS BLOCK ;
  SIZE 50 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 1 12 19 ;
    END
  END VDD
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.422500 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  4.9 0 5.1 0.72 ;
    END
  END in_a
  PIN out_y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39.9 0 40.1 0.72 ;
    END
  END out_y
  OBS
    LAYER Metal1 ;
      RECT  0 0 50 20 ;
    LAYER Metal2 ;
      RECT  0 0.8 50 20 ;
  END
END antenna_block

END LIBRARY
