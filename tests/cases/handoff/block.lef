VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO godollo_bhs
  FOREIGN godollo_bhs 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 110 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.7254 ;
    PORT
      LAYER Metal3 ;
        RECT  0 49.9 0.72 50.1 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal4 ;
        RECT  0 39.9 0.72 40.1 ;
    END
  END in_valid
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 29.9 0.72 30.1 ;
    END
  END in_data[0]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  199.28 49.9 200 50.1 ;
    END
  END out_valid
  PIN s_axi_aclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3 ;
    PORT
      LAYER Metal2 ;
        RECT  99.9 99.28 100.1 100 ;
    END
  END s_axi_aclk
  PIN s_axi_awprot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  109.9 99.28 110.1 100 ;
    END
  END s_axi_awprot[0]
  PIN s_axi_awprot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  119.9 99.28 120.1 100 ;
    END
  END s_axi_awprot[1]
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
     RECT  0 0 200 110 ;
    LAYER Metal2 ;
     RECT  0 0 200 110 ;
    LAYER Metal3 ;
     RECT  0 0 200 110 ;
    LAYER Metal4 ;
     RECT  0 0 200 110 ;
    LAYER TopMetal1 ;
     RECT  0 0 200 110 ;
  END
END godollo_bhs
END LIBRARY
