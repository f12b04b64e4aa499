# antenna probe macro with gate areas and 40 um2 of inner metal on every pin
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO antenna_probe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN antenna_probe 0 0 ;
  SIZE 40 BY 40 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 40 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.20085 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 9.9 39.74 10.1 40 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 40 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.20085 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0 38.9 0.26 39.1 ;
    END
  END B
  PIN Z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 40 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 19.9 39.74 20.1 40 ;
    END
  END Z
  OBS
    LAYER Metal1 ;
      RECT 0 0 40 38 ;
    LAYER Metal2 ;
      RECT 1 1 39 38 ;
  END
END antenna_probe

END LIBRARY
