VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO godollo_bhs
  FOREIGN godollo_bhs 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 49.9 0.72 50.1 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal3 ;
        RECT  0 39.9 0.72 40.1 ;
    END
  END in_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    ANTENNAGATEAREA 0.3614 LAYER Metal5 ;
    PORT
      LAYER Metal5 ;
        RECT  99.9 0 100.1 0.72 ;
    END
  END scan_en
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  199.28 49.9 200 50.1 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  48.5 5 51.5 95 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  148.5 5 151.5 95 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT  0 0 200 100 ;
    LAYER TopMetal1 ;
      RECT  48.5 5 51.5 95 ;
      RECT  148.5 5 151.5 95 ;
  END
END godollo_bhs

END LIBRARY
