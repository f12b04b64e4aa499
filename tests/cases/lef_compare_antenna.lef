# The block of lef_compare_block.lef with antenna figures that differ on clk and are added on data_in[0] and
# data_out[0], with the same shapes. clk's gate area is written in another form and must compare equal.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_block
  FOREIGN lef_block 0 0 ;
  CLASS BLOCK ;
  SIZE 40.32 BY 30.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.2088 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  10.46 0 10.66 0.72 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.0272 LAYER Metal2 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  14.3 0 14.5 0.72 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  18.14 0 18.34 0.72 ;
    END
  END data_in[1]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  39.6 15.02 40.32 15.22 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  5.04 2.52 7.24 27.72 ;
        RECT  25.2 2.52 27.4 27.72 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  15.12 2.52 17.32 27.72 ;
        RECT  35.28 2.52 37.48 27.72 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal2 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal3 ;
     RECT  0 0 40.32 30.24 ;
  END
END lef_block
END LIBRARY
