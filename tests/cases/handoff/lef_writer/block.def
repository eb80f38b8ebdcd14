VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN godollo_bhs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 4 ;
    - u_scan_buf_0 sg13g2_buf_1 + PLACED ( 20000 30240 ) N ;
    - u_scan_buf_1 sg13g2_buf_1 + PLACED ( 120000 30240 ) N ;
    - u_valid_q sg13g2_dfrbp_1 + PLACED ( 60000 49140 ) N ;
    - u_out_buf sg13g2_buf_1 + PLACED ( 180000 49140 ) N ;
END COMPONENTS
PINS 6 ;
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
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100000 360 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 199640 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3000 ( 50000 5000 ) ( 50000 95000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 3000 ( 150000 5000 ) ( 150000 95000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_valid_q CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_valid_q D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan_buf_0 A ) ( u_scan_buf_1 A ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_out_buf X ) + USE SIGNAL ;
END NETS
END DESIGN
