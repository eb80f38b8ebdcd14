VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN godollo_bhs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1500 -45000 ) ( 1500 45000 )
        + FIXED ( 50000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1500 -45000 ) ( 1500 45000 )
        + FIXED ( 150000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 50000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 40000 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 30000 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 20000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 199640 50000 ) N ;
    - s_axi_aclk + NET s_axi_aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100000 99640 ) N ;
    - s_axi_awprot[0] + NET s_axi_awprot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 110000 99640 ) N ;
    - s_axi_awprot[1] + NET s_axi_awprot[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 120000 99640 ) N ;
END PINS
END DESIGN
